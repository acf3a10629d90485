// ----------------------------------------------------------------------------
// drw_distributor_tb.sv  West end against models of the slices' input
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module drw_distributor_tb;

  parameter int NUM_SLICES = 8;

  localparam int WINDOW_LIMIT = 4096 * NUM_SLICES;
  localparam int BUFFER_ROWS  = 10;
  localparam int DRAIN_WAIT   = 6;
  localparam int LANE_EDGES   = 3;

  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Decoder pins, job registers and slice feedback
  // --------------------------------------------------------------------------

  logic         lz_valid [2];
  logic         lz_ready [2];
  logic [255:0] lz_data  [2];
  logic [39:0]  lz_addr  [2];
  logic [5:0]   lz_count [2];
  logic         lz_last  [2];

  logic                  start_pulse = 1'b0;
  logic                  clear_errors = 1'b0;
  logic                  bist_busy = 1'b0;
  logic [39:8]           surf_base = '0;
  logic [15:0]           window = '0;
  logic [NUM_SLICES-1:0] slice_hold = '0;
  logic [NUM_SLICES-1:0] slice_done = '0;
  logic [NUM_SLICES-1:0] slice_done_stage = '0;
  logic                  write_empty = 1'b1;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      lz_valid[lane] = 1'b0;
      lz_data[lane]  = '0;
      lz_addr[lane]  = '0;
      lz_count[lane] = '0;
      lz_last[lane]  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // West end
  // --------------------------------------------------------------------------

  logic [39:8] job_base;
  logic [15:0] job_window;
  logic [39:6] job_md_base;
  logic        job_open;
  logic        job_start;
  logic        job_end;
  logic [1:0]  last_sent;
  logic [1:0]  end_sent;
  logic        job_busy;
  logic        job_done;
  logic        start_refused;
  logic        window_err;
  logic        beat_err;
  logic [1:0]  beat_error;
  logic [1:0]  window_error;
  logic        advance [2];

  logic         beat_valid [2];
  logic [255:0] beat_data  [2];
  logic [39:0]  beat_addr  [2];
  logic [5:0]   beat_count [2];
  logic         beat_last  [2];

  logic         head_valid  [2];
  logic [255:0] head_data   [2];
  logic [4:0]   head_offset [2];
  logic [31:0]  head_mask0  [2];
  logic [31:0]  head_mask1  [2];
  logic         head_any0   [2];
  logic         head_any1   [2];
  logic         head_full0  [2];
  logic         head_full1  [2];
  logic [2:0]   head_row    [2];
  logic [2:0]   head_slice0 [2];
  logic [11:0]  head_tile0  [2];
  logic [2:0]   head_slice1 [2];
  logic [11:0]  head_tile1  [2];
  logic         head_last   [2];
  logic         ahead_valid  [2];
  logic [31:0]  ahead_mask0  [2];
  logic [31:0]  ahead_mask1  [2];
  logic         ahead_any0   [2];
  logic         ahead_any1   [2];
  logic [2:0]   ahead_row    [2];
  logic [2:0]   ahead_slice0 [2];
  logic [11:0]  ahead_tile0  [2];
  logic [2:0]   ahead_slice1 [2];
  logic [11:0]  ahead_tile1  [2];

  // Lane slots by stage: stage 1 is the distributor's output register and
  // the input of slice 0, and slice s passes the lane on to stage s + 2
  logic         lane_valid  [2][1:NUM_SLICES];
  logic [1:0]   lane_kind   [2][1:NUM_SLICES];
  logic [255:0] lane_data   [2][1:NUM_SLICES];
  logic [4:0]   lane_offset [2][1:NUM_SLICES];
  logic [31:0]  lane_mask0  [2][1:NUM_SLICES];
  logic [31:0]  lane_mask1  [2][1:NUM_SLICES];
  logic [2:0]   lane_row    [2][1:NUM_SLICES];
  logic [2:0]   lane_slice0 [2][1:NUM_SLICES];
  logic [11:0]  lane_tile0  [2][1:NUM_SLICES];
  logic [2:0]   lane_slice1 [2][1:NUM_SLICES];
  logic [11:0]  lane_tile1  [2][1:NUM_SLICES];

  drw_job_control #(
    .NUM_SLICES (NUM_SLICES),
    .DRAIN_WAIT (DRAIN_WAIT)
  ) u_job_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_pulse   (start_pulse),
    .clear_errors  (clear_errors),
    .bist_busy     (bist_busy),
    .surf_base     (surf_base),
    .window        (window),
    .md_base       (34'd0),
    .job_base      (job_base),
    .job_window    (job_window),
    .job_md_base   (job_md_base),
    .job_open      (job_open),
    .job_start     (job_start),
    .job_end       (job_end),
    .last_sent     (last_sent),
    .end_sent      (end_sent),
    .slice_done    (slice_done_stage),
    .write_empty   (write_empty),
    .beat_error    (beat_error),
    .window_error  (window_error),
    .job_busy      (job_busy),
    .job_done      (job_done),
    .start_refused (start_refused),
    .window_err    (window_err),
    .beat_err      (beat_err)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    drw_lz_port u_port (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .job_open   (job_open),
      .advance    (advance[lane]),
      .lz_valid   (lz_valid[lane]),
      .lz_ready   (lz_ready[lane]),
      .lz_data    (lz_data[lane]),
      .lz_addr    (lz_addr[lane]),
      .lz_count   (lz_count[lane]),
      .lz_last    (lz_last[lane]),
      .beat_valid (beat_valid[lane]),
      .beat_data  (beat_data[lane]),
      .beat_addr  (beat_addr[lane]),
      .beat_count (beat_count[lane]),
      .beat_last  (beat_last[lane]),
      .beat_error (beat_error[lane])
    );

    drw_tile_mapper #(
      .NUM_SLICES (NUM_SLICES)
    ) u_mapper (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .advance      (advance[lane]),
      .job_base     (job_base),
      .job_window   (job_window),
      .in_valid     (beat_valid[lane]),
      .in_data      (beat_data[lane]),
      .in_addr      (beat_addr[lane]),
      .in_count     (beat_count[lane]),
      .in_last      (beat_last[lane]),
      .out_valid    (head_valid[lane]),
      .out_data     (head_data[lane]),
      .out_offset   (head_offset[lane]),
      .out_mask0    (head_mask0[lane]),
      .out_mask1    (head_mask1[lane]),
      .out_any0     (head_any0[lane]),
      .out_any1     (head_any1[lane]),
      .out_full0    (head_full0[lane]),
      .out_full1    (head_full1[lane]),
      .out_row      (head_row[lane]),
      .out_slice0   (head_slice0[lane]),
      .out_tile0    (head_tile0[lane]),
      .out_slice1   (head_slice1[lane]),
      .out_tile1    (head_tile1[lane]),
      .out_last     (head_last[lane]),
      .window_error (window_error[lane]),
      .ahead_valid  (ahead_valid[lane]),
      .ahead_mask0  (ahead_mask0[lane]),
      .ahead_mask1  (ahead_mask1[lane]),
      .ahead_any0   (ahead_any0[lane]),
      .ahead_any1   (ahead_any1[lane]),
      .ahead_row    (ahead_row[lane]),
      .ahead_slice0 (ahead_slice0[lane]),
      .ahead_tile0  (ahead_tile0[lane]),
      .ahead_slice1 (ahead_slice1[lane]),
      .ahead_tile1  (ahead_tile1[lane])
    );

    // Each slice's slot registers: no enable, valid cleared by reset
    for (genvar stage = 2; stage <= NUM_SLICES; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        lane_valid[lane][stage]  <= rst_n && lane_valid[lane][stage - 1];
        lane_kind[lane][stage]   <= lane_kind[lane][stage - 1];
        lane_data[lane][stage]   <= lane_data[lane][stage - 1];
        lane_offset[lane][stage] <= lane_offset[lane][stage - 1];
        lane_mask0[lane][stage]  <= lane_mask0[lane][stage - 1];
        lane_mask1[lane][stage]  <= lane_mask1[lane][stage - 1];
        lane_row[lane][stage]    <= lane_row[lane][stage - 1];
        lane_slice0[lane][stage] <= lane_slice0[lane][stage - 1];
        lane_tile0[lane][stage]  <= lane_tile0[lane][stage - 1];
        lane_slice1[lane][stage] <= lane_slice1[lane][stage - 1];
        lane_tile1[lane][stage]  <= lane_tile1[lane][stage - 1];
      end
    end
  end

  drw_distributor #(
    .NUM_SLICES (NUM_SLICES)
  ) u_distributor (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head0_valid   (head_valid[0]),
    .head0_data    (head_data[0]),
    .head0_offset  (head_offset[0]),
    .head0_mask0   (head_mask0[0]),
    .head0_mask1   (head_mask1[0]),
    .head0_any0    (head_any0[0]),
    .head0_any1    (head_any1[0]),
    .head0_full0   (head_full0[0]),
    .head0_full1   (head_full1[0]),
    .head0_row     (head_row[0]),
    .head0_slice0  (head_slice0[0]),
    .head0_tile0   (head_tile0[0]),
    .head0_slice1  (head_slice1[0]),
    .head0_tile1   (head_tile1[0]),
    .head0_last    (head_last[0]),
    .head1_valid   (head_valid[1]),
    .head1_data    (head_data[1]),
    .head1_offset  (head_offset[1]),
    .head1_mask0   (head_mask0[1]),
    .head1_mask1   (head_mask1[1]),
    .head1_any0    (head_any0[1]),
    .head1_any1    (head_any1[1]),
    .head1_full0   (head_full0[1]),
    .head1_full1   (head_full1[1]),
    .head1_row     (head_row[1]),
    .head1_slice0  (head_slice0[1]),
    .head1_tile0   (head_tile0[1]),
    .head1_slice1  (head_slice1[1]),
    .head1_tile1   (head_tile1[1]),
    .head1_last    (head_last[1]),
    .ahead0_valid  (ahead_valid[0]),
    .ahead0_mask0  (ahead_mask0[0]),
    .ahead0_mask1  (ahead_mask1[0]),
    .ahead0_any0   (ahead_any0[0]),
    .ahead0_any1   (ahead_any1[0]),
    .ahead0_row    (ahead_row[0]),
    .ahead0_slice0 (ahead_slice0[0]),
    .ahead0_tile0  (ahead_tile0[0]),
    .ahead0_slice1 (ahead_slice1[0]),
    .ahead0_tile1  (ahead_tile1[0]),
    .ahead1_valid  (ahead_valid[1]),
    .ahead1_mask0  (ahead_mask0[1]),
    .ahead1_mask1  (ahead_mask1[1]),
    .ahead1_any0   (ahead_any0[1]),
    .ahead1_any1   (ahead_any1[1]),
    .ahead1_row    (ahead_row[1]),
    .ahead1_slice0 (ahead_slice0[1]),
    .ahead1_tile0  (ahead_tile0[1]),
    .ahead1_slice1 (ahead_slice1[1]),
    .ahead1_tile1  (ahead_tile1[1]),
    .advance0      (advance[0]),
    .advance1      (advance[1]),
    .slice_hold    (slice_hold),
    .job_start     (job_start),
    .job_end       (job_end),
    .last_sent     (last_sent),
    .end_sent      (end_sent),
    .port_ready    ({lz_ready[1], lz_ready[0]}),
    .lane0_valid   (lane_valid[0][1]),
    .lane0_kind    (lane_kind[0][1]),
    .lane0_data    (lane_data[0][1]),
    .lane0_offset  (lane_offset[0][1]),
    .lane0_mask0   (lane_mask0[0][1]),
    .lane0_mask1   (lane_mask1[0][1]),
    .lane0_row     (lane_row[0][1]),
    .lane0_slice0  (lane_slice0[0][1]),
    .lane0_tile0   (lane_tile0[0][1]),
    .lane0_slice1  (lane_slice1[0][1]),
    .lane0_tile1   (lane_tile1[0][1]),
    .lane1_valid   (lane_valid[1][1]),
    .lane1_kind    (lane_kind[1][1]),
    .lane1_data    (lane_data[1][1]),
    .lane1_offset  (lane_offset[1][1]),
    .lane1_mask0   (lane_mask0[1][1]),
    .lane1_mask1   (lane_mask1[1][1]),
    .lane1_row     (lane_row[1][1]),
    .lane1_slice0  (lane_slice0[1][1]),
    .lane1_tile0   (lane_tile0[1][1]),
    .lane1_slice1  (lane_slice1[1][1]),
    .lane1_tile1   (lane_tile1[1][1])
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic [39:0]  addr;
    logic [5:0]   count;
    logic         last;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  mask;
  } image_row_t;

  typedef struct {
    bit           valid;
    int           tile;
    int           row;
    logic [255:0] data;
    logic [31:0]  mask;
  } open_row_t;

  typedef struct {
    int           tile;
    int           row;
    logic [255:0] data;
    logic [31:0]  mask;
    int           units;
  } buffer_row_t;

  logic [39:8] job_base_next;
  int          window_next;

  beat_t       send_queue [2][$];
  image_row_t  expected   [int];
  image_row_t  written    [int];
  open_row_t   open_row   [NUM_SLICES][2];
  buffer_row_t buffer     [NUM_SLICES][64];
  int          buffer_head  [NUM_SLICES];
  int          buffer_count [NUM_SLICES];
  bit          end_seen   [NUM_SLICES][2];
  int          done_delay [NUM_SLICES];

  int errors = 0;
  int valid_percent [2] = '{100, 100};
  int hold_percent = 0;
  int write_empty_percent = 100;
  int peak_rows [NUM_SLICES];
  int four_row_cycles = 0;
  int hold_blocks = 0;
  int rows_total = 0;
  logic [NUM_SLICES-1:0] hold_history [4];

  typedef struct {
    longint       taken_edge;
    logic [255:0] data;
  } handshake_t;

  longint     clock_edges = 0;
  handshake_t handshakes [2][$];
  bit         exact_latency = 1'b0;
  int         latency_exact = 0;

  always @(posedge clk) clock_edges <= clock_edges + 1;

  function automatic int image_key(int slice, int tile, int row);
    return (slice << 16) | (tile << 3) | row;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  // Bytes are recorded in the expected image at queue time; every byte of a
  // job is written by exactly one beat, so lane order does not matter.
  function automatic void queue_beat(int lane, longint relative, int count, bit last);
    beat_t  beat;
    longint byte_rel;
    longint tile;
    int     key;
    for (int i = 0; i < 8; i++) begin
      beat.data[32 * i +: 32] = $urandom;
    end
    beat.addr  = 40'(longint'({job_base_next, 8'h00}) + relative);
    beat.count = 6'(count);
    beat.last  = last;
    send_queue[lane].push_back(beat);
    for (int i = 0; i < count; i++) begin
      byte_rel = relative + i;
      tile     = byte_rel >>> 8;
      if ((byte_rel >= 0) && (tile < longint'(window_next))) begin
        key = image_key(int'(tile % NUM_SLICES), int'(tile / NUM_SLICES), int'((byte_rel >> 5) & 7));
        if (!expected.exists(key)) begin
          expected[key].mask = '0;
          expected[key].data = '0;
        end
        if (expected[key].mask[byte_rel & 31]) begin
          $display("stimulus writes byte %0d twice", byte_rel);
        end
        expected[key].mask[byte_rel & 31] = 1'b1;
        expected[key].data[8 * (byte_rel & 31) +: 8] = beat.data[8 * i +: 8];
      end
    end
  endfunction

  function automatic void queue_chunk(int lane, longint relative, int length, bit full_beats);
    int count;
    while (length > 0) begin
      count = full_beats ? 32 : (1 + ($urandom % 32));
      if (($urandom % 4) != 0) begin
        count = 32;
      end
      if (count > length) begin
        count = length;
      end
      queue_beat(lane, relative, count, 1'b0);
      relative = relative + count;
      length   = length - count;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Decoders
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 2; lane++) begin : g_decoder
    always @(posedge clk) begin
      if (lz_valid[lane] && lz_ready[lane]) begin
        void'(send_queue[lane].pop_front());
        handshakes[lane].push_back('{clock_edges, lz_data[lane]});
      end

      if (lz_valid[lane] && !lz_ready[lane] && (send_queue[lane].size() != 0)) begin
        lz_valid[lane] <= 1'b1;
      end else if ((send_queue[lane].size() != 0) && (($urandom % 100) < valid_percent[lane])) begin
        lz_valid[lane] <= 1'b1;
        lz_data[lane]  <= send_queue[lane][0].data;
        lz_addr[lane]  <= send_queue[lane][0].addr;
        lz_count[lane] <= send_queue[lane][0].count;
        lz_last[lane]  <= send_queue[lane][0].last;
      end else begin
        lz_valid[lane] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice input models
  // --------------------------------------------------------------------------

  function automatic void emit_row(int slice, open_row_t row, ref buffer_row_t arrivals[$]);
    buffer_row_t entry;
    entry.tile  = row.tile;
    entry.row   = row.row;
    entry.data  = row.data;
    entry.mask  = row.mask;
    entry.units = (row.mask == 32'hFFFF_FFFF) ? 1 : 2;
    arrivals.push_back(entry);
  endfunction

  // The lane carries the beat in its own byte order; byte i goes to row
  // byte lane (offset + i) mod 32
  function automatic logic [255:0] row_lanes(logic [255:0] beat, logic [4:0] offset);
    logic [255:0] lanes;
    for (int i = 0; i < 32; i++) lanes[8 * ((i + int'(offset)) % 32) +: 8] = beat[8 * i +: 8];
    return lanes;
  endfunction

  function automatic void take_slot(int slice, int lane, int stage, ref buffer_row_t arrivals[$]);
    open_row_t pieces[$];
    open_row_t piece;
    bit        matched;

    if (!lane_valid[lane][stage]) begin
      return;
    end

    if (lane_kind[lane][stage] == KIND_START) begin
      if (open_row[slice][lane].valid) begin
        fail($sformatf("slice %0d lane %0d has an open row at START", slice, lane));
      end
      open_row[slice][lane].valid = 1'b0;
      end_seen[slice][lane] = 1'b0;
      return;
    end

    if (lane_kind[lane][stage] == KIND_END) begin
      if (open_row[slice][lane].valid) begin
        emit_row(slice, open_row[slice][lane], arrivals);
      end
      open_row[slice][lane].valid = 1'b0;
      end_seen[slice][lane] = 1'b1;
      return;
    end

    if ((int'(lane_slice0[lane][stage]) == slice) && (lane_mask0[lane][stage] != 0)) begin
      piece.valid = 1'b1;
      piece.tile  = int'(lane_tile0[lane][stage]);
      piece.row   = int'(lane_row[lane][stage]);
      piece.data  = row_lanes(lane_data[lane][stage], lane_offset[lane][stage]);
      piece.mask  = lane_mask0[lane][stage];
      pieces.push_back(piece);
    end
    if ((int'(lane_slice1[lane][stage]) == slice) && (lane_mask1[lane][stage] != 0)) begin
      piece.valid = 1'b1;
      piece.tile  = int'(lane_tile1[lane][stage]);
      piece.row   = (int'(lane_row[lane][stage]) + 1) % 8;
      piece.data  = row_lanes(lane_data[lane][stage], lane_offset[lane][stage]);
      piece.mask  = lane_mask1[lane][stage];
      pieces.push_back(piece);
    end

    matched = 1'b0;
    foreach (pieces[i]) begin
      if (open_row[slice][lane].valid && (open_row[slice][lane].tile == pieces[i].tile) && (open_row[slice][lane].row == pieces[i].row)) begin
        matched = 1'b1;
      end
    end
    if (open_row[slice][lane].valid && !matched) begin
      emit_row(slice, open_row[slice][lane], arrivals);
      open_row[slice][lane].valid = 1'b0;
    end

    foreach (pieces[i]) begin
      piece = pieces[i];
      if (open_row[slice][lane].valid && (open_row[slice][lane].tile == piece.tile) && (open_row[slice][lane].row == piece.row)) begin
        for (int j = 0; j < 32; j++) begin
          if (!piece.mask[j] && open_row[slice][lane].mask[j]) begin
            piece.data[8 * j +: 8] = open_row[slice][lane].data[8 * j +: 8];
          end
        end
        piece.mask = piece.mask | open_row[slice][lane].mask;
        open_row[slice][lane].valid = 1'b0;
      end
      if ((i != pieces.size() - 1) || (piece.mask == 32'hFFFF_FFFF)) begin
        emit_row(slice, piece, arrivals);
      end else begin
        open_row[slice][lane] = piece;
      end
    end
  endfunction

  function automatic void drain_row(int slice, buffer_row_t entry);
    int key;
    key = image_key(slice, entry.tile, entry.row);
    if (!written.exists(key)) begin
      written[key].mask = '0;
      written[key].data = '0;
    end
    for (int j = 0; j < 32; j++) begin
      if (entry.mask[j]) begin
        written[key].data[8 * j +: 8] = entry.data[8 * j +: 8];
      end
    end
    written[key].mask = written[key].mask | entry.mask;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        buffer_head[s] = 0;
        buffer_count[s] = 0;
        open_row[s][0].valid = 1'b0;
        open_row[s][1].valid = 1'b0;
        end_seen[s][0] = 1'b0;
        end_seen[s][1] = 1'b0;
        done_delay[s] = 0;
      end
      slice_done <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        buffer_row_t arrivals[$];
        buffer_row_t head_entry;
        int          stage;
        stage = 1 + s;
        arrivals.delete();

        if ((lane_valid[0][stage] && (lane_kind[0][stage] == KIND_START)) || (lane_valid[1][stage] && (lane_kind[1][stage] == KIND_START))) begin
          slice_done[s] <= 1'b0;
          done_delay[s] = 0;
        end

        take_slot(s, 0, stage, arrivals);
        take_slot(s, 1, stage, arrivals);

        if (arrivals.size() == 4) begin
          four_row_cycles++;
        end
        rows_total += arrivals.size();

        // rows held now plus rows arriving, before the drain frees one
        if (buffer_count[s] + arrivals.size() > BUFFER_ROWS) begin
          fail($sformatf("slice %0d input buffer overrun: %0d rows held, %0d arriving", s, buffer_count[s], arrivals.size()));
        end
        if (buffer_count[s] + arrivals.size() > peak_rows[s]) begin
          peak_rows[s] = buffer_count[s] + arrivals.size();
        end

        // drain: one cycle per full row, two per partial row
        if (buffer_count[s] != 0) begin
          head_entry = buffer[s][buffer_head[s]];
          head_entry.units = head_entry.units - 1;
          if (head_entry.units == 0) begin
            drain_row(s, head_entry);
            buffer_head[s] = (buffer_head[s] + 1) % 64;
            buffer_count[s] = buffer_count[s] - 1;
          end else begin
            buffer[s][buffer_head[s]] = head_entry;
          end
        end
        foreach (arrivals[i]) begin
          if (buffer_count[s] < 64) begin
            buffer[s][(buffer_head[s] + buffer_count[s]) % 64] = arrivals[i];
            buffer_count[s] = buffer_count[s] + 1;
          end
        end

        if (end_seen[s][0] && end_seen[s][1] && (buffer_count[s] == 0) && !open_row[s][0].valid && !open_row[s][1].valid) begin
          done_delay[s]++;
          if (done_delay[s] == 5 + s) begin
            slice_done[s] <= 1'b1;
          end
        end
      end
    end
  end

  // hold is a registered slice output; the top adds no stage of its own
  always @(posedge clk) begin
    slice_done_stage <= slice_done;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (hold_percent == 0) begin
        slice_hold[s] <= 1'b0;
      end else if (($urandom % 100) < 5) begin
        slice_hold[s] <= ($urandom % 100) < hold_percent;
      end
    end
    write_empty <= ($urandom % 100) < write_empty_percent;
  end

  // --------------------------------------------------------------------------
  // Hold and ready checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    hold_history[0] <= slice_hold;
    for (int k = 1; k < 4; k++) begin
      hold_history[k] <= hold_history[k - 1];
    end

    // a data slot leaving stage 1 now was chosen against the hold sampled three edges earlier
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && lane_valid[lane][1] && (lane_kind[lane][1] == KIND_DATA)) begin
        if ((lane_mask0[lane][1] != 0) && hold_history[2][lane_slice0[lane][1]]) begin
          fail($sformatf("lane %0d sent row 0 to held slice %0d", lane, lane_slice0[lane][1]));
        end
        if ((lane_mask1[lane][1] != 0) && hold_history[2][lane_slice1[lane][1]]) begin
          fail($sformatf("lane %0d sent row 1 to held slice %0d", lane, lane_slice1[lane][1]));
        end
      end
      if (rst_n && head_valid[lane] && !advance[lane]) begin
        hold_blocks++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Handshake to the lane stage
  // --------------------------------------------------------------------------

  // A data slot carries its beat's bytes in their own order, which finds its
  // handshake. Beats ahead of it that sent no data slot are passed over.
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && lane_valid[lane][1] && (lane_kind[lane][1] == KIND_DATA)) begin
        handshake_t entry;
        bit         found;
        int         latency;
        found = 1'b0;
        while ((handshakes[lane].size() != 0) && !found) begin
          entry = handshakes[lane].pop_front();
          found = entry.data === lane_data[lane][1];
        end
        if (!found) begin
          fail($sformatf("lane %0d sent a data slot that matches no beat taken", lane));
        end else begin
          latency = int'(clock_edges - 1 - entry.taken_edge);
          if (latency < LANE_EDGES) begin
            fail($sformatf("lane %0d slot in the lane stage %0d edges after its handshake, the least is %0d", lane,
                           latency, LANE_EDGES));
          end else if (exact_latency) begin
            latency_exact++;
            if (latency != LANE_EDGES) begin
              fail($sformatf("lane %0d slot in the lane stage %0d edges after its handshake, expected %0d", lane,
                             latency, LANE_EDGES));
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  task automatic start_job(logic [39:8] base, int window_tiles);
    job_base_next = base;
    window_next   = window_tiles;
    expected.delete();
    written.delete();
    @(posedge clk);
    surf_base   <= base;
    window      <= 16'(window_tiles);
    @(posedge clk);
    start_pulse <= 1'b1;
    @(posedge clk);
    start_pulse <= 1'b0;
    repeat (3) @(negedge clk);
    if (!job_busy || job_done) begin
      fail("the job did not start");
    end
  endtask

  task automatic finish_job(string name);
    int cycles;
    int missing;
    queue_beat(0, longint'($urandom % 64), 0, 1'b1);
    queue_beat(1, longint'($urandom % 64), 0, 1'b1);
    cycles = 0;
    while (!job_done && (cycles < 400000)) begin
      @(negedge clk);
      cycles++;
    end
    if (!job_done) begin
      fail($sformatf("job %s never reported done", name));
    end
    missing = 0;
    foreach (expected[key]) begin
      if (!written.exists(key)) begin
        missing++;
      end else if (written[key].mask != expected[key].mask) begin
        fail($sformatf("job %s row %h written bytes %h, expected %h", name, key, written[key].mask, expected[key].mask));
      end else begin
        for (int j = 0; j < 32; j++) begin
          if (expected[key].mask[j] && (written[key].data[8 * j +: 8] !== expected[key].data[8 * j +: 8])) begin
            fail($sformatf("job %s row %h byte %0d differs", name, key, j));
          end
        end
      end
    end
    foreach (written[key]) begin
      if (!expected.exists(key)) begin
        fail($sformatf("job %s wrote row %h outside the stimulus", name, key));
      end
    end
    if (missing != 0) begin
      fail($sformatf("job %s lost %0d rows", name, missing));
    end
    $display("job %-14s %6d cycles, %5d rows expected, four-row cycles %0d, blocked head cycles %0d",
             name, cycles, expected.size(), four_row_cycles, hold_blocks);
    repeat (5) @(posedge clk);
  endtask

  task automatic random_chunks(int bytes_total, int window_tiles, bit beyond);
    longint cursor;
    int     length;
    int     lane;
    cursor = longint'($urandom % 64);
    while (cursor < longint'(bytes_total)) begin
      length = 1 + ($urandom % 700);
      lane   = $urandom % 2;
      if (beyond && (($urandom % 8) == 0)) begin
        queue_chunk(lane, longint'(window_tiles) * 256 + longint'($urandom % 4096), 1 + ($urandom % 100), 1'b0);
      end
      queue_chunk(lane, cursor, length, 1'b0);
      cursor = cursor + length + longint'($urandom % 200);
    end
  endtask

  initial begin
    int base_tile;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // four rows in one cycle: each lane closes a half row and passes a row in slice 0.
    // Every beat finds both lanes and the buffers empty, so it also times the
    // ingress.
    start_job(32'($urandom), WINDOW_LIMIT);
    exact_latency = 1'b1;
    for (int k = 0; k < 40; k++) begin
      base_tile = 2 * k * NUM_SLICES;
      queue_beat(0, longint'(base_tile) * 256, 16, 1'b0);
      queue_beat(1, longint'(base_tile + NUM_SLICES) * 256, 16, 1'b0);
      while ((send_queue[0].size() != 0) || (send_queue[1].size() != 0)) begin
        @(posedge clk);
      end
      repeat (12) @(posedge clk);
      queue_beat(0, longint'(base_tile) * 256 + 4 * 32 + 16, 32, 1'b0);
      queue_beat(1, longint'(base_tile + NUM_SLICES) * 256 + 4 * 32 + 16, 32, 1'b0);
      while ((send_queue[0].size() != 0) || (send_queue[1].size() != 0)) begin
        @(posedge clk);
      end
      repeat (12) @(posedge clk);
    end
    finish_job("four rows");
    exact_latency = 1'b0;
    if (four_row_cycles < 40) begin
      fail("no cycle delivered four rows to one slice");
    end
    if (latency_exact < 160) begin
      fail($sformatf("only %0d of 160 slots timed from their handshake", latency_exact));
    end
    $display("ingress: %0d slots in the lane stage %0d edges after their handshake", latency_exact, LANE_EDGES);

    // both decoders on one slice for whole tiles, aligned and unaligned
    start_job(32'($urandom), WINDOW_LIMIT);
    for (int k = 0; k < 64; k++) begin
      queue_chunk(0, longint'(k * NUM_SLICES) * 256, 128, 1'b1);
      queue_chunk(1, longint'(k * NUM_SLICES) * 256 + 128, 128, 1'b1);
    end
    for (int k = 64; k < 128; k++) begin
      queue_chunk(0, longint'(k * NUM_SLICES) * 256, 133, 1'b1);
      queue_chunk(1, longint'(k * NUM_SLICES) * 256 + 133, 123, 1'b1);
    end
    finish_job("one slice");

    // random chunks, no hold
    start_job(32'($urandom), WINDOW_LIMIT);
    random_chunks(200000, WINDOW_LIMIT, 1'b0);
    finish_job("random");

    // random chunks with holds, stalls, window drops and a busy write port
    hold_percent        = 30;
    write_empty_percent = 80;
    valid_percent       = '{80, 90};
    start_job(32'($urandom), 600);
    random_chunks(160000, 600, 1'b1);
    finish_job("random hold");

    // a job where decoder 1 has no bytes, with a refused start in the middle
    hold_percent  = 10;
    valid_percent = '{100, 100};
    start_job(32'($urandom), 0);
    window_next = WINDOW_LIMIT;
    queue_chunk(0, 77, 3000, 1'b0);
    repeat (20) @(posedge clk);
    start_pulse <= 1'b1;
    @(posedge clk);
    start_pulse <= 1'b0;
    repeat (3) @(posedge clk);
    if (!start_refused) begin
      fail("a start during a job was not refused");
    end
    finish_job("one decoder");

    clear_errors <= 1'b1;
    @(posedge clk);
    clear_errors <= 1'b0;
    bist_busy <= 1'b1;
    start_pulse <= 1'b1;
    @(posedge clk);
    start_pulse <= 1'b0;
    bist_busy <= 1'b0;
    repeat (3) @(posedge clk);
    if (!start_refused || job_busy) begin
      fail("a start during BIST was not refused");
    end

    for (int s = 0; s < NUM_SLICES; s++) begin
      $display("slice %0d peak rows %0d", s, peak_rows[s]);
    end
    $display("rows %0d, four-row cycles %0d", rows_total, four_row_cycles);
    if (errors != 0) begin
      $error("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS drw_distributor_tb NUM_SLICES=%0d", NUM_SLICES);
    $finish;
  end

endmodule
