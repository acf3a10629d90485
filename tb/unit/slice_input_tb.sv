// ----------------------------------------------------------------------------
// slice_input_tb.sv  Unit testbench for the slice input buffer
// ----------------------------------------------------------------------------

module tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int N     = 8;
  localparam int SLICE = 0;
  localparam int LIMIT = 10;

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

  // --------------------------------------------------------------------------
  // Clock, reset and the unit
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

  slice_input dut (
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

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // A local generator gives the same stimulus in every simulator
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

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
    slot.data  = random256();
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

  // Rows a slot completes in this slice, in stream order
  function automatic int apply_rules(input slot_t slot, inout row_t open, output row_t first, output row_t second);
    row_t   rows [$];
    bit     take [2];
    bit     hit  [2];
    bit [11:0] key_q [2];
    bit [2:0]  key_row [2];
    bit [31:0] mask [2];
    int     last;
    row_t   piece;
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
    if (rows.size() > 2) begin
      $error("model: a slot completed %0d rows", rows.size());
    end
    return rows.size();
  endfunction

  function automatic int row_cost(row_t row);
    return (row.mask == '1) ? 1 : 2;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus queues and scoreboard
  // --------------------------------------------------------------------------

  slot_t      queue0 [$];
  slot_t      queue1 [$];
  row_t       mirror [2];
  row_t       expected [$];
  bit [7:0]   image_sent [int];
  bit [7:0]   image_seen [int];

  int         credit;
  int         idle_percent = 0;
  int         stall_mode = 1;
  int         stall_debt;
  int         errors;
  int         rows_checked;
  int         four_row_cycles;
  int         three_row_cycles;
  int         full_rows;
  int         partial_rows;
  int         start_pulses;

  task automatic push_slot(int lane_index, slot_t slot);
    if (lane_index == 0) begin
      queue0.push_back(slot);
    end else begin
      queue1.push_back(slot);
    end
  endtask

  task automatic push_beat(int lane_index, int address, int count);
    bit [255:0] bytes;
    bytes = random256();
    for (int i = 0; i < count; i++) begin
      if (((address + i) / 256) % N == SLICE) begin
        image_sent[address + i] = bytes[8*i +: 8];
      end
    end
    push_slot(lane_index, make_slot(KIND_DATA, address, count, bytes));
  endtask

  // A chunk is a contiguous run cut into beats that never cross a 32 B row
  // boundary more than once
  task automatic push_chunk(int lane_index, int address, int length, int beat_low, int beat_high);
    int count;
    while (length > 0) begin
      count = random_range(beat_low, beat_high);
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

  task automatic push_end(int lane_index);
    push_slot(lane_index, make_slot(KIND_END, 0, 0, '0));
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

  always @(posedge clk) begin
    slot_t head [2];
    bit    present [2];
    bit    send [2];
    int    cost [2];
    row_t  scratch;
    row_t  first;
    row_t  second;
    int    made;

    if (rst_n) begin
      present[0] = queue0.size() > 0 && random_range(0, 99) >= idle_percent;
      present[1] = queue1.size() > 0 && random_range(0, 99) >= idle_percent;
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

      // Job start goes on both lanes in one cycle
      if (present[0] && present[1] && head[0].kind == KIND_START && head[1].kind == KIND_START) begin
        send[0] = 1'b1;
        send[1] = 1'b1;
      end else begin
        for (int l = 0; l < 2; l++) begin
          if (present[l] && head[l].kind == KIND_START) begin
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
          if (made > 0) begin
            expected.push_back(first);
          end
          if (made > 1) begin
            expected.push_back(second);
          end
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
  // Drain side and checks
  // --------------------------------------------------------------------------

  // The stage may take one cycle of ready for each partial row it has drained
  always @(posedge clk) begin
    row_t want;
    int   address;
    if (!rst_n) begin
      row_ready <= 1'b1;
    end else begin
      if (row_valid && row_ready) begin
        if (expected.size() == 0) begin
          $error("row q=%0d row=%0d came out with none expected", row_q, row_index);
          errors++;
        end else begin
          want = expected.pop_front();
          if (row_q != want.q || row_index != want.row || row_mask != want.mask) begin
            $error("row mismatch: got q=%0d row=%0d mask=%h, want q=%0d row=%0d mask=%h",
                   row_q, row_index, row_mask, want.q, want.row, want.mask);
            errors++;
          end
          for (int i = 0; i < 32; i++) begin
            if (want.mask[i] && row_data[8*i +: 8] != want.data[8*i +: 8]) begin
              $error("data mismatch in q=%0d row=%0d byte %0d", row_q, row_index, i);
              errors++;
            end
          end
        end
        for (int i = 0; i < 32; i++) begin
          if (row_mask[i]) begin
            address = (int'(row_q) * N + SLICE) * 256 + int'(row_index) * 32 + i;
            image_seen[address] = row_data[8*i +: 8];
          end
        end
        rows_checked++;
        if (row_mask == '1) begin
          full_rows++;
        end else begin
          partial_rows++;
          if (stall_mode == 2 || (stall_mode == 1 && random_range(0, 3) != 0)) begin
            stall_debt++;
          end
        end
      end
      if (stall_debt > 0 && (stall_mode == 2 || random_range(0, 1) == 1)) begin
        row_ready <= 1'b0;
        stall_debt--;
      end else begin
        row_ready <= 1'b1;
      end
      if ($isunknown({row_valid, job_start, end_seen, input_empty})) begin
        $error("unknown control output after reset");
        errors++;
      end
      if (dut.write_count == 3'd4) begin
        four_row_cycles++;
      end
      if (dut.write_count == 3'd3) begin
        three_row_cycles++;
      end
      if (job_start) begin
        start_pulses++;
      end
    end
  end

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while (queue0.size() > 0 || queue1.size() > 0 || expected.size() > 0 || stall_debt > 0 || credit > 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > 100000) begin
        $fatal(1, "drain timed out");
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_image(string name);
    int missing;
    missing = 0;
    foreach (image_sent[address]) begin
      if (!image_seen.exists(address)) begin
        missing++;
      end else if (image_seen[address] != image_sent[address]) begin
        $error("%s: byte at %0d is %h, want %h", name, address, image_seen[address], image_sent[address]);
        errors++;
      end
    end
    if (missing != 0 || image_seen.size() != image_sent.size()) begin
      $error("%s: %0d bytes sent, %0d seen, %0d missing", name, image_sent.size(), image_seen.size(), missing);
      errors++;
    end
    image_sent.delete();
    image_seen.delete();
  endtask

  task automatic end_job(string name, int gap);
    push_end(0);
    wait_drained();
    if (end_seen) begin
      $error("%s: end seen after one lane", name);
      errors++;
    end
    repeat (gap) @(posedge clk);
    push_end(1);
    wait_drained();
    if (!end_seen || !input_empty) begin
      $error("%s: end_seen=%0b input_empty=%0b after both ends", name, end_seen, input_empty);
      errors++;
    end
    check_image(name);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    int four_before;
    int address;

    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (64'(seed) << 20) ^ 64'(seed);
    end
    lane[0]   = '{default: '0};
    lane[1]   = '{default: '0};
    mirror[0] = '{default: '0};
    mirror[1] = '{default: '0};
    row_ready = 1'b1;
    credit    = 0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Contiguous unaligned streams on both lanes
    push_start();
    push_chunk(0, tile_address(12) + 5, 4000, 1, 32);
    push_chunk(1, tile_address(40) + 77, 4100, 20, 32);
    wait_drained();
    if (end_seen) begin
      $error("end_seen set during a job");
      errors++;
    end
    push_chunk(0, tile_address(20) + 3, 2048, 32, 32);
    push_chunk(1, tile_address(50) + 31, 2048, 32, 32);
    wait_drained();

    // Four rows in one cycle: each lane closes row 0 and passes row 4
    four_before = four_row_cycles;
    push_beat(0, tile_address(0), 16);
    push_beat(1, tile_address(1), 16);
    wait_drained();
    push_beat(0, tile_address(0) + 4 * 32 + 16, 32);
    push_beat(1, tile_address(1) + 4 * 32 + 16, 32);
    wait_drained();
    if (four_row_cycles == four_before) begin
      $error("the four-row cycle did not occur");
      errors++;
    end

    // Tile split across both lanes
    push_chunk(0, tile_address(3), 128, 20, 20);
    push_chunk(1, tile_address(3) + 128, 128, 24, 24);
    wait_drained();

    // Tile split at row 4 across chunks, on the other lane and on the same lane
    push_chunk(0, tile_address(4), 4 * 32 + 10, 1, 32);
    push_chunk(0, tile_address(6) + 40, 300, 1, 32);
    push_chunk(1, tile_address(4) + 4 * 32 + 10, 128 - 10, 1, 32);
    push_chunk(0, tile_address(5), 4 * 32 + 10, 1, 32);
    push_chunk(0, tile_address(7) + 40, 300, 1, 32);
    push_chunk(0, tile_address(5) + 4 * 32 + 10, 128 - 10, 1, 32);
    wait_drained();

    // Job end with lane 1's end a few cycles after lane 0's
    end_job("first job", 7);

    // Second job: START clears end_seen, then random chunks with worst-case stalls
    push_start();
    wait_drained();
    if (end_seen) begin
      $error("end_seen not cleared by START");
      errors++;
    end
    stall_mode   = 2;
    idle_percent = 10;
    // Each lane keeps to its own 64 tiles, so the byte image does not depend
    // on how the lanes interleave
    for (int k = 0; k < 300; k++) begin
      address = random_range(0, 64 * 256 - 1);
      push_chunk(0, address, clip(address, random_range(1, 700), 64 * 256), 1, 32);
      address = 64 * 256 + random_range(0, 64 * 256 - 1);
      push_chunk(1, address, clip(address, random_range(1, 700), 128 * 256), 1, 32);
      if (random_range(0, 9) == 0) begin
        push_slot(0, make_slot(KIND_DATA, random_range(0, 64 * 256 - 1), 0, '0));
      end
    end
    wait_drained();

    // Dense collisions: short beats on few tiles of this slice from both lanes
    stall_mode   = 1;
    idle_percent = 0;
    for (int k = 0; k < 400; k++) begin
      push_beat(0, tile_address(random_range(0, 3)) + random_range(0, 255 - 32), random_range(1, 32));
      push_beat(1, tile_address(random_range(8, 11)) + random_range(0, 255 - 32), random_range(1, 32));
    end
    wait_drained();
    end_job("second job", 0);

    $display("rows %0d (full %0d, partial %0d), cycles with 4 rows %0d, with 3 rows %0d, starts %0d",
             rows_checked, full_rows, partial_rows, four_row_cycles, three_row_cycles, start_pulses);
    if (start_pulses != 2) begin
      $error("job_start pulsed %0d times, want 2", start_pulses);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "slice_input_tb FAILED with %0d errors", errors);
    end
    $display("slice_input_tb PASSED");
    $finish;
  end

endmodule
