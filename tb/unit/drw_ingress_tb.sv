// ----------------------------------------------------------------------------
// drw_ingress_tb.sv  LZ port, tile mapper and lane stage testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module drw_ingress_tb;

  parameter int NUM_SLICES = 8;

  localparam int WINDOW_LIMIT = 4096 * NUM_SLICES;

  // Edges from the handshake with nothing queued ahead
  localparam int MAPPER_EDGES = 2;
  localparam int LANE_EDGES   = 3;

  // --------------------------------------------------------------------------
  // Clock, reset and job settings
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  logic        job_open = 1'b0;
  logic [39:8] job_base = '0;
  logic [15:0] job_window = 16'd1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         lz_valid = 1'b0;
  logic         lz_ready;
  logic [255:0] lz_data = '0;
  logic [39:0]  lz_addr = '0;
  logic [5:0]   lz_count = '0;
  logic         lz_last = 1'b0;

  logic         advance;
  logic         take = 1'b1;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [39:0]  beat_addr;
  logic [5:0]   beat_count;
  logic         beat_last;
  logic         beat_error;

  logic         out_valid;
  logic [255:0] out_data;
  logic [4:0]   out_offset;
  logic [31:0]  out_mask0;
  logic [31:0]  out_mask1;
  logic         out_any0;
  logic         out_any1;
  logic         out_full0;
  logic         out_full1;
  logic [2:0]   out_row;
  logic [2:0]   out_slice0;
  logic [11:0]  out_tile0;
  logic [2:0]   out_slice1;
  logic [11:0]  out_tile1;
  logic         out_last;
  logic         window_error;

  assign advance = !out_valid || take;

  drw_lz_port u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .job_open   (job_open),
    .advance    (advance),
    .lz_valid   (lz_valid),
    .lz_ready   (lz_ready),
    .lz_data    (lz_data),
    .lz_addr    (lz_addr),
    .lz_count   (lz_count),
    .lz_last    (lz_last),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_addr  (beat_addr),
    .beat_count (beat_count),
    .beat_last  (beat_last),
    .beat_error (beat_error)
  );

  drw_tile_mapper #(
    .NUM_SLICES (NUM_SLICES)
  ) u_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .job_base     (job_base),
    .job_window   (job_window),
    .in_valid     (beat_valid),
    .in_data      (beat_data),
    .in_addr      (beat_addr),
    .in_count     (beat_count),
    .in_last      (beat_last),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_offset   (out_offset),
    .out_mask0    (out_mask0),
    .out_mask1    (out_mask1),
    .out_any0     (out_any0),
    .out_any1     (out_any1),
    .out_full0    (out_full0),
    .out_full1    (out_full1),
    .out_row      (out_row),
    .out_slice0   (out_slice0),
    .out_tile0    (out_tile0),
    .out_slice1   (out_slice1),
    .out_tile1    (out_tile1),
    .out_last     (out_last),
    .window_error (window_error),
    .ahead_valid  (),
    .ahead_mask0  (),
    .ahead_mask1  (),
    .ahead_any0   (),
    .ahead_any1   (),
    .ahead_row    (),
    .ahead_slice0 (),
    .ahead_tile0  (),
    .ahead_slice1 (),
    .ahead_tile1  ()
  );

  // The distributor's output register, loaded when the distributor takes
  // the mapper's slot
  logic         lane_valid;
  logic [1:0]   lane_kind;
  logic [255:0] lane_data;
  logic [4:0]   lane_offset;
  logic [31:0]  lane_mask0;
  logic [31:0]  lane_mask1;
  logic [2:0]   lane_row;
  logic [2:0]   lane_slice0;
  logic [11:0]  lane_tile0;
  logic [2:0]   lane_slice1;
  logic [11:0]  lane_tile1;

  drw_lane_stage u_lane_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (out_valid && take),
    .in_kind    (2'd1),
    .in_data    (out_data),
    .in_offset  (out_offset),
    .in_mask0   (out_mask0),
    .in_mask1   (out_mask1),
    .in_row     (out_row),
    .in_slice0  (out_slice0),
    .in_tile0   (out_tile0),
    .in_slice1  (out_slice1),
    .in_tile1   (out_tile1),
    .out_valid  (lane_valid),
    .out_kind   (lane_kind),
    .out_data   (lane_data),
    .out_offset (lane_offset),
    .out_mask0  (lane_mask0),
    .out_mask1  (lane_mask1),
    .out_row    (lane_row),
    .out_slice0 (lane_slice0),
    .out_tile0  (lane_tile0),
    .out_slice1 (lane_slice1),
    .out_tile1  (lane_tile1)
  );

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic [39:0]  addr;
    logic [5:0]   count;
    logic         last;
  } beat_t;

  // data in row byte lanes, which the slices make from the beat and its
  // offset
  typedef struct {
    logic [255:0] data;
    logic [4:0]   offset;
    logic [31:0]  mask0;
    logic [31:0]  mask1;
    logic [2:0]   row;
    bit           inside0;
    bit           inside1;
    int           slice0;
    int           tile0;
    int           slice1;
    int           tile1;
    logic         last;
    longint       taken_edge;
    bit           clear;
  } slot_t;

  beat_t send_queue[$];
  slot_t expect_queue[$];

  int errors = 0;
  int beat_errors_expected = 0;
  int beat_errors_seen = 0;
  int window_errors_expected = 0;
  int window_errors_seen = 0;
  int slots_checked = 0;
  int valid_percent = 100;
  int take_percent = 100;

  longint clock_edges = 0;
  int     good_in_flight = 0;
  int     bad_in_flight = 0;
  int     mapper_exact = 0;
  int     lane_exact = 0;
  int     mapper_worst = 0;

  always @(posedge clk) clock_edges <= clock_edges + 1;

  function automatic void model_beat(beat_t beat, longint taken_edge, bit clear);
    bit          bad;
    int          count;
    int          offset;
    int          end_lane;
    longint      relative;
    longint      row_addr0;
    longint      tile0;
    longint      tile1;
    slot_t       slot;

    bad = (beat.count > 6'd32) || ((beat.count == 6'd0) && !beat.last);
    if (bad) begin
      beat_errors_expected++;
    end
    if (bad && !beat.last) begin
      bad_in_flight++;
      return;
    end

    count    = (beat.count > 6'd32) ? 0 : int'(beat.count);
    offset   = int'(beat.addr[4:0]);
    end_lane = offset + count;
    for (int i = 0; i < 32; i++) begin
      slot.data[8 * ((offset + i) % 32) +: 8] = beat.data[8 * i +: 8];
    end
    slot.offset = 5'(offset);
    for (int j = 0; j < 32; j++) begin
      slot.mask0[j] = (j >= offset) && (j < end_lane);
      slot.mask1[j] = (j + 32) < end_lane;
    end

    relative     = longint'(beat.addr) - longint'({job_base, 8'h00});
    row_addr0    = relative >>> 5;
    tile0        = row_addr0 >>> 3;
    tile1        = (row_addr0 + 1) >>> 3;
    slot.row     = 3'(row_addr0 & 7);
    slot.inside0 = (row_addr0 >= 0) && (tile0 < longint'(job_window));
    slot.inside1 = (row_addr0 + 1 >= 0) && (tile1 < longint'(job_window));
    if (((slot.mask0 != 0) && !slot.inside0) || ((slot.mask1 != 0) && !slot.inside1)) begin
      window_errors_expected++;
    end
    if (!slot.inside0) begin
      slot.mask0 = '0;
    end
    if (!slot.inside1) begin
      slot.mask1 = '0;
    end
    slot.slice0 = int'(tile0 % NUM_SLICES);
    slot.tile0  = int'(tile0 / NUM_SLICES);
    slot.slice1 = int'(tile1 % NUM_SLICES);
    slot.tile1  = int'(tile1 / NUM_SLICES);
    slot.last   = beat.last;
    slot.taken_edge = taken_edge;
    slot.clear      = clear;
    expect_queue.push_back(slot);
    good_in_flight++;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // --------------------------------------------------------------------------
  // Decoder side
  // --------------------------------------------------------------------------

  bit last_accepted = 1'b0;
  bit job_open_before = 1'b0;

  // A beat is clear when no earlier beat is left in the port or the mapper.
  // A dropped beat counts until its BEAT_ERR pulse, one edge after it left,
  // which only makes fewer beats clear. An oversized last pulses too, but
  // no dropped beat can be behind it.
  always @(posedge clk) begin
    bit clear;
    job_open_before <= job_open;

    if (rst_n && out_valid && take) begin
      good_in_flight--;
    end
    if (beat_error && (bad_in_flight > 0)) begin
      bad_in_flight--;
    end
    clear = (good_in_flight == 0) && (bad_in_flight == 0);

    if (rst_n && lz_ready && !job_open_before) begin
      fail("ready high while no job is open");
    end
    if (rst_n && lz_ready && last_accepted) begin
      fail("ready high after the last beat");
    end

    if (!job_open) begin
      last_accepted <= 1'b0;
    end

    if (lz_valid && lz_ready) begin
      model_beat(send_queue.pop_front(), clock_edges, clear);
      if (lz_last) begin
        last_accepted <= 1'b1;
      end
    end

    if (lz_valid && !lz_ready && (send_queue.size() != 0)) begin
      lz_valid <= 1'b1;
    end else if ((send_queue.size() != 0) && (($urandom % 100) < valid_percent)) begin
      lz_valid <= 1'b1;
      lz_data  <= send_queue[0].data;
      lz_addr  <= send_queue[0].addr;
      lz_count <= send_queue[0].count;
      lz_last  <= send_queue[0].last;
    end else begin
      lz_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Distributor side
  // --------------------------------------------------------------------------

  bit    advance_before = 1'b0;
  bit    lane_expected = 1'b0;
  slot_t lane_slot;

  always @(posedge clk) begin
    take <= ($urandom % 100) < take_percent;
    advance_before <= rst_n && advance;

    if (beat_error) begin
      beat_errors_seen++;
    end
    if (window_error) begin
      window_errors_seen++;
    end

    // Lane stage against the slot that the distributor took at the last edge
    if (rst_n && (lane_valid !== lane_expected)) begin
      fail($sformatf("lane stage valid %b, expected %b", lane_valid, lane_expected));
    end else if (rst_n && lane_expected) begin
      if ((lane_kind !== 2'd1) || (lane_mask0 !== lane_slot.mask0) || (lane_mask1 !== lane_slot.mask1)
          || (lane_offset !== lane_slot.offset) || (lane_row !== lane_slot.row)) begin
        fail("lane stage kind, masks, offset or row differ from the slot taken");
      end
      if (lane_slot.inside0 && ((int'(lane_slice0) != lane_slot.slice0) || (int'(lane_tile0) != lane_slot.tile0))) begin
        fail("lane stage row 0 slice or tile differs from the slot taken");
      end
      if (lane_slot.inside1 && ((int'(lane_slice1) != lane_slot.slice1) || (int'(lane_tile1) != lane_slot.tile1))) begin
        fail("lane stage row 1 slice or tile differs from the slot taken");
      end
      for (int i = 0; i < 32; i++) begin
        int j;
        j = (i + int'(lane_slot.offset)) % 32;
        if ((lane_slot.mask0[j] || lane_slot.mask1[j]) && (lane_data[8 * i +: 8] !== lane_slot.data[8 * j +: 8])) begin
          fail($sformatf("lane stage byte lane %0d differs from the slot taken", j));
        end
      end
    end
    lane_expected = 1'b0;

    // The output register took a new slot at the last edge
    if (rst_n && out_valid && advance_before && (expect_queue.size() != 0)) begin
      int latency;
      latency = int'(clock_edges - 1 - expect_queue[0].taken_edge);
      if (latency > mapper_worst) begin
        mapper_worst = latency;
      end
      if (latency < MAPPER_EDGES) begin
        fail($sformatf("slot at the mapper output %0d edges after its handshake, the least is %0d", latency,
                       MAPPER_EDGES));
      end else if (expect_queue[0].clear) begin
        mapper_exact++;
        if (latency != MAPPER_EDGES) begin
          fail($sformatf("slot with nothing ahead at the mapper output %0d edges after its handshake, expected %0d",
                         latency, MAPPER_EDGES));
        end
      end
    end

    if (rst_n && out_valid && take) begin
      if (expect_queue.size() == 0) begin
        fail("slot without a beat");
      end else begin
        slot_t slot;
        logic [31:0] lanes;
        int latency;
        slot = expect_queue.pop_front();
        lane_expected = 1'b1;
        lane_slot = slot;

        // Exact only for a slot taken at its first edge at the mapper output
        latency = int'(clock_edges - slot.taken_edge);
        if (latency < LANE_EDGES) begin
          fail($sformatf("slot in the lane stage %0d edges after its handshake, the least is %0d", latency,
                         LANE_EDGES));
        end else if (slot.clear && advance_before) begin
          lane_exact++;
          if (latency != LANE_EDGES) begin
            fail($sformatf("slot with nothing ahead in the lane stage %0d edges after its handshake, expected %0d",
                           latency, LANE_EDGES));
          end
        end
        lanes = slot.mask0 | slot.mask1;
        slots_checked++;
        if ((out_mask0 !== slot.mask0) || (out_mask1 !== slot.mask1)) begin
          fail($sformatf("masks %h %h, expected %h %h", out_mask0, out_mask1, slot.mask0, slot.mask1));
        end
        if ((out_any0 !== (slot.mask0 != 0)) || (out_any1 !== (slot.mask1 != 0)) || (out_full0 !== (&slot.mask0)) || (out_full1 !== (&slot.mask1))) begin
          fail("mask summary flags differ from the masks");
        end
        if (out_offset !== slot.offset) begin
          fail($sformatf("offset %0d, expected %0d", out_offset, slot.offset));
        end
        for (int i = 0; i < 32; i++) begin
          int j;
          j = (i + int'(slot.offset)) % 32;
          if (lanes[j] && (out_data[8 * i +: 8] !== slot.data[8 * j +: 8])) begin
            fail($sformatf("byte lane %0d is %h, expected %h", j, out_data[8 * i +: 8], slot.data[8 * j +: 8]));
          end
        end
        if (out_row !== slot.row) begin
          fail($sformatf("row %0d, expected %0d", out_row, slot.row));
        end
        if (slot.inside0 && ((int'(out_slice0) != slot.slice0) || (int'(out_tile0) != slot.tile0))) begin
          fail($sformatf("row 0 slice %0d tile %0d, expected %0d %0d", out_slice0, out_tile0, slot.slice0, slot.tile0));
        end
        if (slot.inside1 && ((int'(out_slice1) != slot.slice1) || (int'(out_tile1) != slot.tile1))) begin
          fail($sformatf("row 1 slice %0d tile %0d, expected %0d %0d", out_slice1, out_tile1, slot.slice1, slot.tile1));
        end
        if (out_last !== slot.last) begin
          fail("last flag differs");
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic logic [39:0] address_of(longint relative);
    return 40'(longint'({job_base, 8'h00}) + relative);
  endfunction

  function automatic void queue_beat(longint relative, int count, bit last);
    beat_t beat;
    beat.data  = random_data();
    beat.addr  = address_of(relative);
    beat.count = 6'(count);
    beat.last  = last;
    send_queue.push_back(beat);
  endfunction

  task automatic run_job(string name);
    int wait_cycles;
    @(posedge clk);
    job_open <= 1'b1;
    wait_cycles = 0;
    while (((send_queue.size() != 0) || (expect_queue.size() != 0) || out_valid) && (wait_cycles < 200000)) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (wait_cycles >= 200000) begin
      fail($sformatf("job %s did not drain", name));
    end
    repeat (4) @(posedge clk);
    job_open <= 1'b0;
    repeat (3) @(posedge clk);
    $display("job %-12s slots %0d", name, slots_checked);
  endtask

  task automatic set_job(logic [39:8] base, int window);
    @(posedge clk);
    job_base   <= base;
    job_window <= 16'(window);
    repeat (2) @(posedge clk);
  endtask

  initial begin
    longint tile;
    int     window;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // every alignment and count, one job per tile range
    set_job(32'($urandom), WINDOW_LIMIT);
    for (int offset = 0; offset < 32; offset++) begin
      for (int count = 0; count <= 32; count++) begin
        tile = longint'($urandom % WINDOW_LIMIT);
        queue_beat(tile * 256 + longint'($urandom % 8) * 32 + offset, count, 1'b0);
      end
    end
    queue_beat(0, 0, 1'b1);
    valid_percent = 100;
    take_percent  = 100;
    run_job("alignments");

    // sparse beats, each with nothing ahead of it, for the latencies
    set_job(32'($urandom), WINDOW_LIMIT);
    for (int i = 0; i < 1000; i++) begin
      tile = longint'($urandom % WINDOW_LIMIT);
      queue_beat(tile * 256 + longint'($urandom % 256), 1 + ($urandom % 32), 1'b0);
    end
    queue_beat(0, 0, 1'b1);
    valid_percent = 15;
    take_percent  = 100;
    run_job("latency");

    // random beats with stalls on both sides
    set_job(32'(($urandom % 4096) + 1), WINDOW_LIMIT);
    for (int i = 0; i < 2000; i++) begin
      tile = longint'($urandom % WINDOW_LIMIT);
      queue_beat(tile * 256 + longint'($urandom % 256), $urandom % 33, 1'b0);
    end
    queue_beat(8 * 256 + 7 * 32 + 20, 30, 1'b1);
    valid_percent = 70;
    take_percent  = 60;
    run_job("stalls");

    // beats across two tiles, at the window end and before the base
    window = 1 + ($urandom % 100);
    set_job(32'($urandom), window);
    valid_percent = 90;
    take_percent  = 80;
    for (int count = 1; count <= 32; count++) begin
      for (int offset = 0; offset < 32; offset++) begin
        queue_beat(longint'($urandom % window) * 256 + 7 * 32 + offset, count, 1'b0);
        queue_beat(longint'(window - 1) * 256 + 7 * 32 + offset, count, 1'b0);
        queue_beat(longint'(window) * 256 + offset, count, 1'b0);
        queue_beat(-32 + offset, count, 1'b0);
        queue_beat(-64 + offset, count, 1'b0);
        queue_beat(-longint'($urandom % 100000), count, 1'b0);
        queue_beat(longint'(window + ($urandom % 100000)) * 256 + offset, count, 1'b0);
      end
    end
    queue_beat(window * 256 - 8, 16, 1'b1);
    run_job("window");

    // bad beats, then an empty last
    set_job(32'($urandom), 1000);
    for (int i = 0; i < 300; i++) begin
      queue_beat(longint'($urandom % 1000) * 256 + ($urandom % 256), 33 + ($urandom % 31), 1'b0);
      queue_beat(longint'($urandom % 1000) * 256 + ($urandom % 256), 0, 1'b0);
      queue_beat(longint'($urandom % 1000) * 256 + ($urandom % 256), 1 + ($urandom % 32), 1'b0);
    end
    queue_beat(100, 0, 1'b1);
    run_job("bad beats");

    // an oversized last still ends the decoder's share
    set_job(32'($urandom), WINDOW_LIMIT);
    queue_beat(300, 12, 1'b0);
    queue_beat(400, 40, 1'b1);
    run_job("long last");

    // beats offered while no job is open are not taken
    send_queue.delete();
    queue_beat(0, 32, 1'b1);
    repeat (20) @(posedge clk);
    if (send_queue.size() != 1) begin
      fail("a beat was taken between jobs");
    end
    send_queue.delete();
    repeat (4) @(posedge clk);

    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d slots never came out", expect_queue.size()));
    end
    if (beat_errors_seen != beat_errors_expected) begin
      fail($sformatf("BEAT_ERR pulses %0d, expected %0d", beat_errors_seen, beat_errors_expected));
    end
    if (window_errors_seen != window_errors_expected) begin
      fail($sformatf("WINDOW_ERR pulses %0d, expected %0d", window_errors_seen, window_errors_expected));
    end
    if (slots_checked < 10000) begin
      fail($sformatf("only %0d slots checked", slots_checked));
    end
    if ((mapper_exact < 500) || (lane_exact < 500)) begin
      fail($sformatf("only %0d and %0d slots with nothing ahead timed", mapper_exact, lane_exact));
    end

    $display("slots %0d, beat errors %0d, window errors %0d", slots_checked, beat_errors_seen, window_errors_seen);
    $display("latency: %0d slots timed at the mapper output (%0d edges), %0d at the lane stage (%0d edges), worst %0d",
             mapper_exact, MAPPER_EDGES, lane_exact, LANE_EDGES, mapper_worst);
    if (errors != 0) begin
      $error("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS drw_ingress_tb NUM_SLICES=%0d", NUM_SLICES);
    $finish;
  end

endmodule
