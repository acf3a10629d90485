// ----------------------------------------------------------------------------
// slice_stage_tb.sv  Unit testbench for tile staging and hand-over
// ----------------------------------------------------------------------------

module tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int N       = 8;
  localparam int SLICE   = 5;
  localparam int LIMIT   = 10;
  localparam int SLOTS   = 32;
  localparam int RESERVE = 16 + SLICE;
  localparam int WINDOW  = 14 + SLICE;

  localparam bit [1:0] KIND_DATA  = 2'd1;
  localparam bit [1:0] KIND_START = 2'd2;
  localparam bit [1:0] KIND_END   = 2'd3;

  // data holds the bytes in row byte lanes, as the open-row rules use them,
  // and beat the same bytes in the beat's own order, as the lane carries
  // them with the row offset
  typedef struct {
    bit         valid;
    bit [1:0]   kind;
    bit [255:0] data;
    bit [255:0] beat;
    bit [4:0]   offset;
    bit [31:0]  mask0;
    bit [31:0]  mask1;
    bit [2:0]   row;
    bit [2:0]   slice0;
    bit [11:0]  tile0;
    bit [2:0]   slice1;
    bit [11:0]  tile1;
  } slot_t;

  typedef struct {
    bit         valid;
    bit [11:0]  q;
    bit [2:0]   row;
    bit [31:0]  mask;
    bit [255:0] data;
  } row_t;

  typedef struct packed {
    bit [11:0]        q;
    bit               rewritten;
    bit               merged;
    bit [63:0]        arrived;
    bit [7:0]         written;
    bit [7:0][31:0]   validity;
    bit [7:0][255:0]  data;
  } record_t;

  // --------------------------------------------------------------------------
  // Clock, reset and the units
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = !clk;

  slot_t        lane [2];
  logic         row_valid;
  logic         row_ready;
  logic [11:0]  row_q;
  logic [2:0]   row_index;
  logic [255:0] row_data;
  logic [31:0]  row_mask;
  logic         job_start;
  logic         end_seen;
  logic         input_empty;

  logic         stage_a_ce;
  logic         stage_a_we;
  logic [7:0]   stage_a_addr;
  logic [127:0] stage_a_wdata;
  logic [127:0] stage_a_rdata;
  logic         stage_b_ce;
  logic         stage_b_we;
  logic [7:0]   stage_b_addr;
  logic [127:0] stage_b_wdata;
  logic [127:0] stage_b_rdata;
  logic         valid_ce;
  logic         valid_we;
  logic [7:0]   valid_addr;
  logic [31:0]  valid_wdata;
  logic [31:0]  valid_rdata;

  logic         alloc_valid;
  logic [7:0]   alloc_word;
  logic         tile_valid;
  logic         tile_ready;
  logic [4:0]   tile_slot;
  logic [11:0]  tile_q;
  logic         tile_partial;
  logic [7:0]   tile_written;
  logic [31:0]  tile_min;
  logic [31:0]  tile_max;
  logic         tile_release;
  logic [4:0]   release_slot;
  logic         rd_req;
  logic [4:0]   rd_slot;
  logic [2:0]   rd_row;
  logic         rd_validity;
  logic         rd_gnt;
  logic [255:0] rd_data;
  logic [31:0]  rd_valid_bits;
  logic         rd_data_valid;
  logic         pack_idle;
  logic         hold;
  logic         stage_empty;

  slice_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slice_id     (3'(SLICE)),
    .lane0_valid  (lane[0].valid),
    .lane0_kind   (lane[0].kind),
    .lane0_data   (lane[0].beat),
    .lane0_offset (lane[0].offset),
    .lane0_mask0  (lane[0].mask0),
    .lane0_mask1  (lane[0].mask1),
    .lane0_row    (lane[0].row),
    .lane0_slice0 (lane[0].slice0),
    .lane0_tile0  (lane[0].tile0),
    .lane0_slice1 (lane[0].slice1),
    .lane0_tile1  (lane[0].tile1),
    .lane1_valid  (lane[1].valid),
    .lane1_kind   (lane[1].kind),
    .lane1_data   (lane[1].beat),
    .lane1_offset (lane[1].offset),
    .lane1_mask0  (lane[1].mask0),
    .lane1_mask1  (lane[1].mask1),
    .lane1_row    (lane[1].row),
    .lane1_slice0 (lane[1].slice0),
    .lane1_tile0  (lane[1].tile0),
    .lane1_slice1 (lane[1].slice1),
    .lane1_tile1  (lane[1].tile1),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_q        (row_q),
    .row_index    (row_index),
    .row_data     (row_data),
    .row_mask     (row_mask),
    .job_start    (job_start),
    .end_seen     (end_seen),
    .input_empty  (input_empty)
  );

  slice_stage dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .slice_id      (3'(SLICE)),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_q         (row_q),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_mask      (row_mask),
    .end_seen      (end_seen),
    .input_empty   (input_empty),
    .stage_a_ce    (stage_a_ce),
    .stage_a_we    (stage_a_we),
    .stage_a_addr  (stage_a_addr),
    .stage_a_wdata (stage_a_wdata),
    .stage_a_rdata (stage_a_rdata),
    .stage_b_ce    (stage_b_ce),
    .stage_b_we    (stage_b_we),
    .stage_b_addr  (stage_b_addr),
    .stage_b_wdata (stage_b_wdata),
    .stage_b_rdata (stage_b_rdata),
    .valid_ce      (valid_ce),
    .valid_we      (valid_we),
    .valid_addr    (valid_addr),
    .valid_wdata   (valid_wdata),
    .valid_rdata   (valid_rdata),
    .alloc_valid   (alloc_valid),
    .alloc_word    (alloc_word),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_slot     (tile_slot),
    .tile_q        (tile_q),
    .tile_partial  (tile_partial),
    .tile_written  (tile_written),
    .tile_min      (tile_min),
    .tile_max      (tile_max),
    .tile_release  (tile_release),
    .release_slot  (release_slot),
    .rd_req        (rd_req),
    .rd_slot       (rd_slot),
    .rd_row        (rd_row),
    .rd_validity   (rd_validity),
    .rd_gnt        (rd_gnt),
    .rd_data       (rd_data),
    .rd_valid_bits (rd_valid_bits),
    .rd_data_valid (rd_data_valid),
    .pack_idle     (pack_idle),
    .hold          (hold),
    .stage_empty   (stage_empty)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // One generator for each process, so both simulators see the same stimulus
  bit [63:0] rng_state [3] = '{64'h9E37_79B9_7F4A_7C15, 64'hD1B5_4A32_D192_ED03, 64'h8CB9_2BA7_2F3D_8DD7};

  localparam int STREAM_STIMULUS = 0;
  localparam int STREAM_DRIVER   = 1;
  localparam int STREAM_PACKER   = 2;

  function automatic int unsigned random32(int stream);
    rng_state[stream] = rng_state[stream] ^ (rng_state[stream] << 13);
    rng_state[stream] = rng_state[stream] ^ (rng_state[stream] >> 7);
    rng_state[stream] = rng_state[stream] ^ (rng_state[stream] << 17);
    return rng_state[stream][31:0];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random32(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic bit [255:0] random256(int stream);
    bit [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random32(stream);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // SRAM models
  // --------------------------------------------------------------------------

  // Contents start random, so a read of a row that was never written shows
  logic [127:0] memory_a [256];
  logic [127:0] memory_b [256];
  logic [31:0]  memory_v [256];

  always @(posedge clk) begin
    if (stage_a_ce) begin
      stage_a_rdata <= memory_a[stage_a_addr];
      if (stage_a_we) begin
        memory_a[stage_a_addr] <= stage_a_wdata;
      end
    end
    if (stage_b_ce) begin
      stage_b_rdata <= memory_b[stage_b_addr];
      if (stage_b_we) begin
        memory_b[stage_b_addr] <= stage_b_wdata;
      end
    end
    if (valid_ce) begin
      valid_rdata <= memory_v[valid_addr];
      if (valid_we) begin
        memory_v[valid_addr] <= valid_wdata;
      end
    end
  end

  task automatic scramble_memories();
    bit [255:0] value;
    for (int i = 0; i < 256; i++) begin
      value       = random256(STREAM_STIMULUS);
      memory_a[i] = value[127:0];
      memory_b[i] = value[255:128];
      memory_v[i] = random32(STREAM_STIMULUS);
    end
  endtask

  // --------------------------------------------------------------------------
  // Ingress and the open-row rules
  // --------------------------------------------------------------------------

  function automatic slot_t make_slot(bit [1:0] kind, int address, int count, bit [255:0] bytes);
    slot_t slot;
    int    offset;
    int    tile0;
    int    tile1;
    slot       = '{default: '0};
    slot.valid = 1'b1;
    slot.kind  = kind;
    slot.data  = random256(STREAM_STIMULUS);
    if (kind == KIND_DATA) begin
      offset      = address % 32;
      tile0       = address / 256;
      tile1       = (address / 32 + 1) / 8;
      slot.row    = 3'((address / 32) % 8);
      slot.slice0 = 3'(tile0 % N);
      slot.tile0  = 12'(tile0 / N);
      slot.slice1 = 3'(tile1 % N);
      slot.tile1  = 12'(tile1 / N);
      for (int i = 0; i < count; i++) begin
        slot.data[8*((offset + i) % 32) +: 8] = bytes[8*i +: 8];
        if (offset + i < 32) begin
          slot.mask0[offset + i] = 1'b1;
        end else begin
          slot.mask1[offset + i - 32] = 1'b1;
        end
      end
      slot.offset = 5'(offset);
    end
    for (int i = 0; i < 32; i++) begin
      slot.beat[8*i +: 8] = slot.data[8*((i + int'(slot.offset)) % 32) +: 8];
    end
    return slot;
  endfunction

  function automatic bit has_piece(slot_t slot);
    return slot.valid && slot.kind == KIND_DATA
           && ((slot.slice0 == 3'(SLICE) && slot.mask0 != 0) || (slot.slice1 == 3'(SLICE) && slot.mask1 != 0));
  endfunction

  // Rows a slot completes in this slice, in stream order
  function automatic int apply_rules(input slot_t slot, inout row_t open, output row_t first, output row_t second);
    row_t      rows [$];
    bit        take [2];
    bit        hit  [2];
    bit [11:0] key_q [2];
    bit [2:0]  key_row [2];
    bit [31:0] mask [2];
    int        last;
    row_t      piece;
    first  = '{default: '0};
    second = '{default: '0};
    if (!slot.valid || slot.kind == KIND_START || slot.kind == 2'd0) begin
      return 0;
    end
    if (slot.kind == KIND_END) begin
      if (open.valid) begin
        rows.push_back(open);
        open.valid = 1'b0;
      end
    end else begin
      take[0]    = slot.slice0 == 3'(SLICE) && slot.mask0 != 0;
      take[1]    = slot.slice1 == 3'(SLICE) && slot.mask1 != 0;
      key_q[0]   = slot.tile0;
      key_q[1]   = slot.tile1;
      key_row[0] = slot.row;
      key_row[1] = slot.row + 3'd1;
      mask[0]    = slot.mask0;
      mask[1]    = slot.mask1;
      for (int p = 0; p < 2; p++) begin
        hit[p] = take[p] && open.valid && open.q == key_q[p] && open.row == key_row[p];
      end
      if (open.valid && !hit[0] && !hit[1]) begin
        rows.push_back(open);
        open.valid = 1'b0;
      end
      last = take[1] ? 1 : 0;
      for (int p = 0; p < 2; p++) begin
        if (take[p]) begin
          piece.valid = 1'b1;
          piece.q     = key_q[p];
          piece.row   = key_row[p];
          piece.mask  = mask[p];
          piece.data  = slot.data;
          if (hit[p]) begin
            piece.mask = piece.mask | open.mask;
            for (int i = 0; i < 32; i++) begin
              if (!mask[p][i]) begin
                piece.data[8*i +: 8] = open.data[8*i +: 8];
              end
            end
            open.valid = 1'b0;
          end
          if (p != last || piece.mask == '1) begin
            rows.push_back(piece);
          end else begin
            open = piece;
          end
        end
      end
    end
    if (rows.size() > 0) begin
      first = rows[0];
    end
    if (rows.size() > 1) begin
      second = rows[1];
    end
    return rows.size();
  endfunction

  function automatic int row_cost(row_t row);
    return (row.mask == '1) ? 1 : 2;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  slot_t    queue0 [$];
  slot_t    queue1 [$];
  row_t     mirror [2];
  bit [7:0] image_sent [int];
  bit [7:0] image_out  [int];

  int       credit;
  int       idle_percent;
  int       errors;

  task automatic push_slot(int lane_index, slot_t slot);
    if (lane_index == 0) begin
      queue0.push_back(slot);
    end else begin
      queue1.push_back(slot);
    end
  endtask

  task automatic push_beat(int lane_index, int address, int count);
    push_bytes(lane_index, address, count, random256(STREAM_STIMULUS));
  endtask

  task automatic push_bytes(int lane_index, int address, int count, bit [255:0] bytes);
    for (int i = 0; i < count; i++) begin
      if (((address + i) / 256) % N == SLICE) begin
        image_sent[address + i] = bytes[8*i +: 8];
      end
    end
    push_slot(lane_index, make_slot(KIND_DATA, address, count, bytes));
  endtask

  task automatic push_chunk(int lane_index, int address, int length, int beat_low, int beat_high);
    int count;
    while (length > 0) begin
      count = random_range(STREAM_STIMULUS, beat_low, beat_high);
      if (count > length) begin
        count = length;
      end
      push_beat(lane_index, address, count);
      address = address + count;
      length  = length - count;
    end
  endtask

  task automatic push_start();
    slot_t slot;
    slot = make_slot(KIND_START, 0, 0, '0);
    push_slot(0, slot);
    push_slot(1, slot);
  endtask

  function automatic int clip(int address, int length, int limit);
    return (address + length > limit) ? limit - address : length;
  endfunction

  function automatic int tile_address(int q);
    return (q * N + SLICE) * 256;
  endfunction

  // --------------------------------------------------------------------------
  // Distributor model and driver
  // --------------------------------------------------------------------------

  // Hold reaches the distributor through two register stages
  logic hold_delay1;
  logic hold_delay2;

  always @(posedge clk) begin
    slot_t head [2];
    bit    present [2];
    bit    send [2];
    int    cost [2];
    row_t  scratch;
    row_t  first;
    row_t  second;
    int    made;

    hold_delay1 <= rst_n && hold;
    hold_delay2 <= rst_n && hold_delay1;

    if (rst_n) begin
      present[0] = queue0.size() > 0 && random_range(STREAM_DRIVER, 0, 99) >= idle_percent;
      present[1] = queue1.size() > 0 && random_range(STREAM_DRIVER, 0, 99) >= idle_percent;
      if (present[0]) begin
        head[0] = queue0[0];
      end
      if (present[1]) begin
        head[1] = queue1[0];
      end

      send[0] = 1'b0;
      send[1] = 1'b0;
      cost[0] = 0;
      cost[1] = 0;

      if (present[0] && present[1] && head[0].kind == KIND_START && head[1].kind == KIND_START) begin
        send[0] = 1'b1;
        send[1] = 1'b1;
      end else begin
        for (int l = 0; l < 2; l++) begin
          if (present[l] && head[l].kind == KIND_START) begin
            present[l] = 1'b0;
          end
          if (present[l] && hold_delay2 && has_piece(head[l])) begin
            present[l] = 1'b0;
          end
          if (present[l]) begin
            scratch = mirror[l];
            made    = apply_rules(head[l], scratch, first, second);
            if (made > 0) begin
              cost[l] = cost[l] + row_cost(first);
            end
            if (made > 1) begin
              cost[l] = cost[l] + row_cost(second);
            end
          end
        end
        if (present[0] && present[1] && credit + cost[0] + cost[1] <= LIMIT) begin
          send[0] = 1'b1;
          send[1] = 1'b1;
        end else if (present[0] && credit + cost[0] <= LIMIT) begin
          send[0] = 1'b1;
        end else if (present[1] && credit + cost[1] <= LIMIT) begin
          send[1] = 1'b1;
        end
      end

      credit = credit - ((credit != 0) ? 1 : 0) + (send[0] ? cost[0] : 0) + (send[1] ? cost[1] : 0);

      for (int l = 0; l < 2; l++) begin
        if (send[l]) begin
          made = apply_rules(head[l], mirror[l], first, second);
          if (l == 0) begin
            void'(queue0.pop_front());
          end else begin
            void'(queue1.pop_front());
          end
          lane[l] <= head[l];
        end else begin
          lane[l] <= '{default: '0};
        end
      end
    end else begin
      lane[0] <= '{default: '0};
      lane[1] <= '{default: '0};
    end
  end

  // --------------------------------------------------------------------------
  // Reference tiles
  // --------------------------------------------------------------------------

  // A row joins the tile that is live for its q when it enters the stage. A
  // hand-over in the same cycle closes that tile first.
  record_t  records [int];
  int       live [int];
  int       next_record;
  int       expected_words [$];
  int       stall_credit;
  int       ready_low_cycles;
  int       rmw_rows;
  int       allocations;
  int       releases;
  int       hold_run;
  int       hold_cycles;
  int       evictions;
  int       flushed;
  int       packed_tiles;
  int       handed_tiles;
  int       max_taken;
  int       four_row_cycles;
  int       exact_tiles;
  int       merged_exact_tiles;
  int       bounded_tiles;

  // --------------------------------------------------------------------------
  // Packer model
  // --------------------------------------------------------------------------

  int       ready_percent = 80;
  int       read_percent  = 70;
  int       pack_state;
  record_t  current;
  bit       current_partial;
  int       current_slot;
  int       read_rows [$];
  int       read_next;
  int       pending_row;
  bit       pending_validity;
  int       release_wait;

  // Extremes are {max A, B, G, R, min A, B, G, R}, as on tile_max and tile_min
  localparam bit [63:0] NO_EXTREMES = {32'h0000_0000, 32'hFFFF_FFFF};

  function automatic bit [63:0] fold_row(bit [63:0] value, bit [255:0] data, bit [31:0] mask);
    bit [7:0] sample;
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 4; c++) begin
        if (mask[4*p + c]) begin
          sample = data[32*p + 8*c +: 8];
          if (sample < value[8*c +: 8]) begin
            value[8*c +: 8] = sample;
          end
          if (sample > value[32 + 8*c +: 8]) begin
            value[32 + 8*c +: 8] = sample;
          end
        end
      end
    end
    return value;
  endfunction

  function automatic bit [63:0] extremes_of(record_t record);
    bit [63:0] value;
    value = NO_EXTREMES;
    for (int r = 0; r < 8; r++) begin
      value = fold_row(value, record.data[r], record.validity[r]);
    end
    return value;
  endfunction

  // With a byte written twice the tile's extremes are only bounded: they
  // cover the bytes the tile ends with and no byte that never arrived
  function automatic bit extremes_within(bit [63:0] value, bit [63:0] final_bytes, bit [63:0] every_byte);
    for (int c = 0; c < 4; c++) begin
      if (value[8*c +: 8] < every_byte[8*c +: 8] || value[8*c +: 8] > final_bytes[8*c +: 8]) begin
        return 1'b0;
      end
      if (value[32 + 8*c +: 8] > every_byte[32 + 8*c +: 8] || value[32 + 8*c +: 8] < final_bytes[32 + 8*c +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit record_complete(record_t record);
    for (int r = 0; r < 8; r++) begin
      if (record.validity[r] != '1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    int        id;
    bit [63:0] want;
    int        address;
    int        taken_now;

    if (!rst_n) begin
      pack_state   <= 0;
      tile_ready   <= 1'b0;
      pack_idle    <= 1'b1;
      rd_req       <= 1'b0;
      tile_release <= 1'b0;
      release_slot <= 5'd0;
    end else begin

      // Read data of the previous cycle
      if (rd_data_valid) begin
        for (int i = 0; i < 32; i++) begin
          if (current.validity[pending_row][i]) begin
            if (rd_data[8*i +: 8] != current.data[pending_row][8*i +: 8]) begin
              $error("q=%0d row %0d byte %0d: read %h, want %h", current.q, pending_row, i,
                     rd_data[8*i +: 8], current.data[pending_row][8*i +: 8]);
              errors++;
            end
            address = (int'(current.q) * N + SLICE) * 256 + pending_row * 32 + i;
            image_out[address] = rd_data[8*i +: 8];
          end
        end
        if (pending_validity && rd_valid_bits != current.validity[pending_row]) begin
          $error("q=%0d row %0d: validity %h, want %h", current.q, pending_row, rd_valid_bits,
                 current.validity[pending_row]);
          errors++;
        end
      end

      // Hand-over, ahead of this cycle's row entering the stage
      if (tile_valid && tile_ready) begin
        handed_tiles++;
        if (!live.exists(int'(tile_q))) begin
          $error("hand-over of q=%0d, which has no live tile", tile_q);
          errors++;
        end else begin
          id      = live[int'(tile_q)];
          current = records[id];
          live.delete(int'(tile_q));
          records.delete(id);
          current_partial = !record_complete(current);
          current_slot    = int'(tile_slot);
          if (tile_partial != current_partial) begin
            $error("q=%0d handed over with partial=%0b, want %0b", tile_q, tile_partial, current_partial);
            errors++;
          end
          if (tile_written != current.written) begin
            $error("q=%0d handed over with written=%b, want %b", tile_q, tile_written, current.written);
            errors++;
          end
          // A byte written twice in a job is unspecified, so such a tile's
          // extremes are only checked against bounds
          want = extremes_of(current);
          if (!current_partial && !current.rewritten) begin
            exact_tiles++;
            if (current.merged) begin
              merged_exact_tiles++;
            end
            if ({tile_max, tile_min} != want) begin
              $error("q=%0d extremes %h, want %h", tile_q, {tile_max, tile_min}, want);
              errors++;
            end
          end else if (!current_partial) begin
            bounded_tiles++;
            if (!extremes_within({tile_max, tile_min}, want, current.arrived)) begin
              $error("q=%0d extremes %h outside the bounds %h (bytes held) and %h (bytes arrived)", tile_q,
                     {tile_max, tile_min}, want, current.arrived);
              errors++;
            end
          end
          if (tile_partial) begin
            if (end_seen && input_empty) begin
              flushed++;
            end else begin
              evictions++;
              if (hold_run <= WINDOW || !pack_idle) begin
                $error("eviction of q=%0d after %0d cycles of hold, pack_idle=%0b", tile_q, hold_run, pack_idle);
                errors++;
              end
            end
          end else begin
            packed_tiles++;
          end
          read_rows.delete();
          for (int r = 0; r < 8; r++) begin
            if (!current_partial || current.written[r]) begin
              read_rows.push_back(r);
            end
          end
          read_next  = 0;
          pack_state = 1;
        end
      end

      // Rows entering the stage
      if (row_valid && row_ready) begin
        if (!live.exists(int'(row_q))) begin
          records[next_record]         = '0;
          records[next_record].q       = row_q;
          records[next_record].arrived = NO_EXTREMES;
          live[int'(row_q)]            = next_record;
          expected_words.push_back(int'(row_q) >> 4);
          next_record++;
        end
        id = live[int'(row_q)];
        if (records[id].written[row_index] && row_mask != '1) begin
          stall_credit++;
          rmw_rows++;
          records[id].merged = 1'b1;
        end
        if ((records[id].validity[row_index] & row_mask) != '0) begin
          records[id].rewritten = 1'b1;
        end
        records[id].arrived = fold_row(records[id].arrived, row_data, row_mask);
        records[id].written[row_index] = 1'b1;
        records[id].validity[row_index] = records[id].validity[row_index] | row_mask;
        for (int i = 0; i < 32; i++) begin
          if (row_mask[i]) begin
            records[id].data[row_index][8*i +: 8] = row_data[8*i +: 8];
          end
        end
      end

      if ($isunknown({row_ready, stage_a_ce, stage_a_we, stage_b_ce, stage_b_we, valid_ce, valid_we,
                      alloc_valid, tile_valid, rd_gnt, rd_data_valid, hold, stage_empty})) begin
        $error("unknown control output after reset");
        errors++;
      end
      if (u_input.write_count == 3'd4) begin
        four_row_cycles++;
      end

      // The drain stalls once for each partial row into a written row
      if (!row_ready) begin
        ready_low_cycles++;
        stall_credit--;
        if (stall_credit < 0) begin
          $error("the stage refused a row without a partial row into a written row");
          errors++;
          stall_credit = 0;
        end
      end

      // Allocations in order
      if (alloc_valid) begin
        allocations++;
        if (expected_words.size() == 0) begin
          $error("allocation with no new tile");
          errors++;
        end else if (int'(alloc_word) != expected_words.pop_front()) begin
          $error("allocation word %0d out of order", alloc_word);
          errors++;
        end
      end

      // Hold follows the free count with one register
      taken_now = allocations - releases;
      if (hold != (SLOTS - taken_now <= RESERVE)) begin
        $error("hold=%0b with %0d slots taken", hold, taken_now);
        errors++;
      end
      if (taken_now > max_taken) begin
        max_taken = taken_now;
      end
      hold_run = hold ? hold_run + 1 : 0;
      if (hold) begin
        hold_cycles++;
      end
      if (tile_release) begin
        releases++;
      end

      // Packer steps
      tile_release <= 1'b0;
      rd_req       <= 1'b0;
      case (pack_state)
        0: begin
          tile_ready <= random_range(STREAM_PACKER, 0, 99) < ready_percent;
          pack_idle  <= 1'b1;
        end
        1: begin
          tile_ready <= 1'b0;
          pack_idle  <= 1'b0;
          if (rd_req && rd_gnt) begin
            pending_row      = int'(rd_row);
            pending_validity = rd_validity;
            read_next++;
          end
          if (read_next < read_rows.size()) begin
            if (random_range(STREAM_PACKER, 0, 99) < read_percent) begin
              rd_req      <= 1'b1;
              rd_slot     <= 5'(current_slot);
              rd_row      <= 3'(read_rows[read_next]);
              rd_validity <= current_partial || random_range(STREAM_PACKER, 0, 1) == 1;
            end
          end else begin
            release_wait = random_range(STREAM_PACKER, 1, 4);
            pack_state   = 2;
          end
        end
        2: begin
          release_wait--;
          if (release_wait == 0) begin
            tile_release <= 1'b1;
            release_slot <= 5'(current_slot);
            pack_state   = 3;
          end
        end
        default: begin
          pack_state = 0;
          pack_idle  <= 1'b1;
          tile_ready <= random_range(STREAM_PACKER, 0, 99) < ready_percent;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing helpers
  // --------------------------------------------------------------------------

  task automatic wait_sent();
    int cycles;
    cycles = 0;
    while (queue0.size() > 0 || queue1.size() > 0 || credit > 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) begin
        $fatal(1, "lanes did not drain");
      end
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic end_job(string name);
    int cycles;
    push_slot(0, make_slot(KIND_END, 0, 0, '0));
    push_slot(1, make_slot(KIND_END, 0, 0, '0));
    wait_sent();
    cycles = 0;
    while (!stage_empty) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "%s: stage_empty did not rise", name);
      end
    end
    if (live.size() != 0 || pack_state != 0) begin
      $error("%s: %0d tiles left after the flush", name, live.size());
      errors++;
    end
    foreach (image_sent[address]) begin
      if (!image_out.exists(address)) begin
        $error("%s: byte %0d was never written out", name, address);
        errors++;
        break;
      end else if (image_out[address] != image_sent[address]) begin
        $error("%s: byte %0d is %h, want %h", name, address, image_out[address], image_sent[address]);
        errors++;
        break;
      end
    end
    if (image_out.size() != image_sent.size()) begin
      $error("%s: %0d bytes out, %0d sent", name, image_out.size(), image_sent.size());
      errors++;
    end
    image_sent.delete();
    image_out.delete();
    $display("%s: tiles %0d (complete %0d, evicted %0d, flushed %0d), rmw rows %0d, ready low %0d, most slots taken %0d, hold cycles %0d",
             name, handed_tiles, packed_tiles, evictions, flushed, rmw_rows, ready_low_cycles, max_taken, hold_cycles);
    $display("%s: extremes exact %0d (after a merge %0d), bounded %0d", name, exact_tiles, merged_exact_tiles,
             bounded_tiles);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin
    int         seed;
    int         evicted_before;
    int         address;
    bit [255:0] pattern;

    if ($value$plusargs("seed=%d", seed)) begin
      for (int s = 0; s < 3; s++) begin
        rng_state[s] = rng_state[s] ^ (64'(seed) << (20 + s)) ^ 64'(seed);
      end
    end
    lane[0]      = '{default: '0};
    lane[1]      = '{default: '0};
    mirror[0]    = '{default: '0};
    mirror[1]    = '{default: '0};
    credit       = 0;
    idle_percent = 0;
    scramble_memories();

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Job 1: contiguous unaligned streams on both lanes
    push_start();
    push_chunk(0, tile_address(0) + 5, 8 * 1024, 1, 32);
    push_chunk(1, tile_address(100) + 77, 8 * 1024, 24, 32);
    wait_sent();

    // Four rows in one cycle
    push_beat(0, tile_address(20), 16);
    push_beat(1, tile_address(21), 16);
    wait_sent();
    push_beat(0, tile_address(20) + 4 * 32 + 16, 32);
    push_beat(1, tile_address(21) + 4 * 32 + 16, 32);
    wait_sent();

    // Tile split across both lanes
    push_chunk(0, tile_address(22), 128, 20, 20);
    push_chunk(1, tile_address(22) + 128, 128, 24, 24);
    wait_sent();

    // Tile split at row 4 across chunks, other lane then the same lane
    push_chunk(0, tile_address(23), 4 * 32 + 10, 1, 32);
    push_chunk(0, tile_address(26) + 40, 300, 1, 32);
    push_chunk(1, tile_address(23) + 4 * 32 + 10, 128 - 10, 1, 32);
    push_chunk(0, tile_address(24), 4 * 32 + 10, 1, 32);
    push_chunk(0, tile_address(27) + 40, 300, 1, 32);
    push_chunk(0, tile_address(24) + 4 * 32 + 10, 128 - 10, 1, 32);
    wait_sent();

    // Row written twice before its tile completes, the first time with the
    // extreme values
    push_chunk(0, tile_address(28), 64, 32, 32);
    push_bytes(0, tile_address(28) + 64, 32, {4{64'hFFFF_FFFF_0000_0000}});
    push_beat(0, tile_address(28) + 64, 32);
    push_chunk(0, tile_address(28) + 96, 160, 32, 32);
    wait_sent();

    // Row 4 completed by a read-modify-write whose bytes hold every extreme
    push_chunk(0, tile_address(29), 4 * 32 + 10, 32, 32);
    push_chunk(0, tile_address(29) + 5 * 32, 32, 32, 32);
    wait_sent();
    for (int i = 0; i < 22; i++) begin
      pattern[8*i +: 8] = (((10 + i) / 4) % 2 == 1) ? 8'hFF : 8'h00;
    end
    push_bytes(1, tile_address(29) + 4 * 32 + 10, 22, pattern);
    push_chunk(1, tile_address(29) + 6 * 32, 64, 32, 32);
    wait_sent();

    // Random chunks, packer at random speed
    idle_percent  = 5;
    ready_percent = 50;
    read_percent  = 40;
    // Lane 0 keeps to tiles 30 to 59 and lane 1 to tiles 60 to 89 of this
    // slice, so the byte image does not depend on how the lanes interleave
    for (int k = 0; k < 150; k++) begin
      address = tile_address(random_range(STREAM_STIMULUS, 30, 58)) + random_range(STREAM_STIMULUS, 0, 255);
      push_chunk(0, address, clip(address, random_range(STREAM_STIMULUS, 1, 700), tile_address(59) + 256), 1, 32);
      address = tile_address(random_range(STREAM_STIMULUS, 60, 88)) + random_range(STREAM_STIMULUS, 0, 255);
      push_chunk(1, address, clip(address, random_range(STREAM_STIMULUS, 1, 700), tile_address(89) + 256), 1, 32);
    end
    wait_sent();

    // Job ends mid-tile
    idle_percent  = 0;
    ready_percent = 80;
    read_percent  = 70;
    push_chunk(0, tile_address(200), 100, 32, 32);
    push_chunk(1, tile_address(201) + 61, 90, 7, 7);
    end_job("job 1");

    // Job 2 in reused slots: slot pressure and eviction. A slow packer lets
    // hold rise; scattered rows of new tiles keep every slot partial.
    push_start();
    ready_percent  = 100;
    read_percent   = 100;
    evicted_before = evictions;
    for (int k = 0; k < 60; k++) begin
      push_beat(0, tile_address(300 + k) + random_range(STREAM_STIMULUS, 0, 7) * 32, random_range(STREAM_STIMULUS, 1, 32));
      push_beat(1, tile_address(400 + k) + random_range(STREAM_STIMULUS, 0, 7) * 32 + 3, random_range(STREAM_STIMULUS, 1, 29));
    end
    for (int k = 0; k < 60; k++) begin
      push_chunk(0, tile_address(300 + k), 256, 32, 32);
    end
    wait_sent();
    if (evictions == evicted_before) begin
      $error("no eviction under slot pressure");
      errors++;
    end
    push_chunk(0, tile_address(500) + 3, 300, 1, 32);
    push_chunk(1, tile_address(510), 1000, 32, 32);
    end_job("job 2");

    // Job 3: dense random traffic with partial rows into written rows
    push_start();
    idle_percent  = 0;
    ready_percent = 70;
    read_percent  = 60;
    for (int k = 0; k < 600; k++) begin
      push_beat(0, tile_address(random_range(STREAM_STIMULUS, 0, 5)) + random_range(STREAM_STIMULUS, 0, 255 - 32),
                random_range(STREAM_STIMULUS, 1, 32));
      push_beat(1, tile_address(random_range(STREAM_STIMULUS, 6, 11)) + random_range(STREAM_STIMULUS, 0, 255 - 32),
                random_range(STREAM_STIMULUS, 1, 32));
    end
    end_job("job 3");

    if (four_row_cycles == 0) begin
      $error("no cycle completed four rows");
      errors++;
    end
    if (rmw_rows == 0 || ready_low_cycles == 0) begin
      $error("no read-modify-write was exercised");
      errors++;
    end
    if (merged_exact_tiles == 0 || bounded_tiles == 0) begin
      $error("extremes were not checked exactly after a merge and against bounds");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "slice_stage_tb FAILED with %0d errors", errors);
    end
    $display("slice_stage_tb PASSED");
    $finish;
  end

endmodule
