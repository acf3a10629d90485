// ----------------------------------------------------------------------------
// slice_stage.sv  Tile slots, row staging and tile hand-over
// ----------------------------------------------------------------------------

module slice_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [11:0]  row_q,
  input  logic [2:0]   row_index,
  input  logic [255:0] row_data,
  input  logic [31:0]  row_mask,

  input  logic         end_seen,
  input  logic         input_empty,

  output logic         stage_a_ce,
  output logic         stage_a_we,
  output logic [7:0]   stage_a_addr,
  output logic [127:0] stage_a_wdata,
  input  logic [127:0] stage_a_rdata,

  output logic         stage_b_ce,
  output logic         stage_b_we,
  output logic [7:0]   stage_b_addr,
  output logic [127:0] stage_b_wdata,
  input  logic [127:0] stage_b_rdata,

  output logic         valid_ce,
  output logic         valid_we,
  output logic [7:0]   valid_addr,
  output logic [31:0]  valid_wdata,
  input  logic [31:0]  valid_rdata,

  output logic         alloc_valid,
  output logic [7:0]   alloc_word,

  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [4:0]   tile_slot,
  output logic [11:0]  tile_q,
  output logic         tile_partial,
  output logic [7:0]   tile_written,
  output logic [31:0]  tile_min,
  output logic [31:0]  tile_max,

  input  logic         tile_release,
  input  logic [4:0]   release_slot,

  input  logic         rd_req,
  input  logic [4:0]   rd_slot,
  input  logic [2:0]   rd_row,
  input  logic         rd_validity,
  output logic         rd_gnt,
  output logic [255:0] rd_data,
  output logic [31:0]  rd_valid_bits,
  output logic         rd_data_valid,

  input  logic         pack_idle,
  output logic         hold,
  output logic         stage_empty
);

  // Checks are armed once reset has been seen, so that a random state
  // before the first reset is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int SLOTS = 32;

  // Slice k sees a slot 1 + k cycles after the distributor's output
  // register, so both the reserve and the in-flight window grow with the
  // index: R = 16 + k rows, window = 14 + k cycles.
  logic [5:0] reserve;
  logic [4:0] evict_wait;

  assign reserve    = 6'd16 + 6'(slice_id);
  assign evict_wait = 5'd14 + 5'(slice_id);

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] tag_valid;
  logic [SLOTS-1:0] queued;
  logic [7:0]       written [SLOTS];
  logic [7:0]       full    [SLOTS];
  logic [3:0]       age     [SLOTS];
  logic [11:0]      tag     [SLOTS];
  logic [63:0]      extremes[SLOTS];

  logic [5:0]       free_count;
  logic [SLOTS-1:0] all_full;
  logic [4:0]       candidate;
  logic             handover;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      all_full[s] = &full[s];
    end
  end

  // --------------------------------------------------------------------------
  // Tag lookup and allocation on the buffer head
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] hit_vector;
  logic [SLOTS-1:0] lowest_free;
  logic [SLOTS-1:0] target;
  logic [4:0]       target_index;
  logic             hit;
  logic             row_full;
  logic             row_written;
  logic             row_rmw;
  logic             row_fire;
  logic             allocate;
  logic             b_accept;

  // A slot handed over in this cycle no longer matches, so a row of its tile
  // arriving in the same cycle takes a new slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      hit_vector[s] = tag_valid[s] && tag[s] == row_q && !(handover && candidate == 5'(s));
    end
  end

  always_comb begin
    logic [SLOTS-1:0] below;
    below = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lowest_free[s] = !taken[s] && below == '0;
      below[s]       = !taken[s];
    end
  end

  assign hit    = hit_vector != '0;
  assign target = hit ? hit_vector : lowest_free;

  always_comb begin
    target_index = 5'd0;
    row_written  = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (target[s]) begin
        target_index = target_index | 5'(s);
      end
      if (hit_vector[s] && written[s][row_index]) begin
        row_written = 1'b1;
      end
    end
  end

  // Only a partial row into a written row needs the read-modify-write
  assign row_full = &row_mask;
  assign row_rmw  = row_written && !row_full;

  // Running out of slots stalls here, which the reserve must prevent
  assign row_ready = b_accept && free_count != 6'd0;
  assign row_fire  = row_valid && row_ready;
  assign allocate  = row_fire && !hit;

  // --------------------------------------------------------------------------
  // Stage B: SRAM write or read-modify-write
  // --------------------------------------------------------------------------

  logic         b_valid;
  logic         b_second;
  logic         b_rmw;
  logic         b_fresh;
  logic [4:0]   b_slot;
  logic [2:0]   b_row;
  logic [255:0] b_data;
  logic [31:0]  b_mask;
  logic         b_clk;
  logic         b_first;
  logic         b_write;
  logic [31:0]  merged_validity;
  logic         merged_full;

  // A read-modify-write keeps stage B for two cycles, so the drain waits once
  assign b_accept = !(b_valid && b_rmw && !b_second);
  assign b_first  = b_valid && !b_second;
  assign b_write  = b_valid && (!b_rmw || b_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid  <= 1'b0;
      b_second <= 1'b0;
    end else if (row_fire) begin
      b_valid  <= 1'b1;
      b_second <= 1'b0;
    end else if (b_valid && b_rmw && !b_second) begin
      b_second <= 1'b1;
    end else begin
      b_valid  <= 1'b0;
      b_second <= 1'b0;
    end
  end

  junco_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (row_fire),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  always_ff @(posedge clk) begin
    if (row_fire) begin
      b_rmw   <= row_rmw;
      b_fresh <= !hit;
      b_slot  <= target_index;
      b_row   <= row_index;
    end
  end

  always_ff @(posedge b_clk) begin
    b_data <= row_data;
    b_mask <= row_mask;
  end

  assign merged_validity = valid_rdata | b_mask;
  assign merged_full     = &merged_validity;

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------

  // The drain owns the port whenever stage B holds a row, and packer reads
  // take the free cycles
  logic [7:0] port_addr;

  assign rd_gnt    = rd_req && !b_valid;
  assign port_addr = b_valid ? {b_slot, b_row} : {rd_slot, rd_row};

  assign stage_a_ce   = b_valid || rd_gnt;
  assign stage_a_we   = b_write;
  assign stage_a_addr = port_addr;
  assign stage_b_ce   = b_valid || rd_gnt;
  assign stage_b_we   = b_write;
  assign stage_b_addr = port_addr;
  assign valid_ce     = b_valid || (rd_gnt && rd_validity);
  assign valid_we     = b_write;
  assign valid_addr   = port_addr;

  // New bytes win over the staged ones
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stage_a_wdata[8*i +: 8] = (b_second && !b_mask[i]) ? stage_a_rdata[8*i +: 8] : b_data[8*i +: 8];
      stage_b_wdata[8*i +: 8] = (b_second && !b_mask[16 + i]) ? stage_b_rdata[8*i +: 8] : b_data[128 + 8*i +: 8];
    end
  end

  assign valid_wdata = b_second ? merged_validity : b_mask;

  assign rd_data       = {stage_b_rdata, stage_a_rdata};
  assign rd_valid_bits = valid_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= rd_gnt;
    end
  end

  // --------------------------------------------------------------------------
  // Minimum and maximum
  // --------------------------------------------------------------------------

  // The row is reduced in stage B and folded into its slot in stage C
  logic        c_valid;
  logic        c_fresh;
  logic [4:0]  c_slot;
  logic [63:0] running;
  logic [63:0] folded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_first;
    end
  end

  always_ff @(posedge clk) begin
    if (b_first) begin
      c_fresh <= b_fresh;
      c_slot  <= b_slot;
    end
  end

  always_comb begin
    running = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (c_slot == 5'(s)) begin
        running = extremes[s];
      end
    end
  end

  slice_delta u_delta (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (b_first),
    .row_data (b_data),
    .row_mask (b_mask),
    .fresh    (c_fresh),
    .running  (running),
    .folded   (folded)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_extremes

    logic        slot_clk;
    logic [63:0] extremes_reg;

    junco_clock_gate u_gate (
      .clk         (clk),
      .enable      (c_valid && c_slot == 5'(s)),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      extremes_reg <= folded;
    end

    assign extremes[s] = extremes_reg;

  end

  // --------------------------------------------------------------------------
  // Completion queue
  // --------------------------------------------------------------------------

  logic [4:0]       queue_slot [SLOTS];
  logic [4:0]       queue_head;
  logic [4:0]       head_slot;
  logic [4:0]       head_after_pop;
  logic [4:0]       queue_tail;
  logic [5:0]       queue_count;
  logic             queue_filled;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] push_vector;
  logic [4:0]       push_slot;
  logic             push;
  logic             pop;

  assign complete = tag_valid & ~queued & all_full;

  always_comb begin
    logic [SLOTS-1:0] below;
    below     = '0;
    push_slot = 5'd0;
    for (int s = 0; s < SLOTS; s++) begin
      push_vector[s] = complete[s] && below == '0;
      below[s]       = complete[s];
      if (push_vector[s]) begin
        push_slot = 5'(s);
      end
    end
  end

  assign push = complete != '0;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_slot[queue_tail] <= push_slot;
    end
  end

  // The head entry is kept in its own register, so the hand-over does not
  // wait for a 32-way read of the queue
  assign head_after_pop = (queue_count == 6'd1) ? push_slot : queue_slot[queue_head + 5'd1];

  always_ff @(posedge clk) begin
    if (pop) begin
      head_slot <= head_after_pop;
    end else if (queue_count == 6'd0) begin
      head_slot <= push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head   <= 5'd0;
      queue_tail   <= 5'd0;
      queue_count  <= 6'd0;
      queue_filled <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 5'd1;
      end
      queue_count  <= queue_count + 6'(push) - 6'(pop);
      queue_filled <= push || queue_count > 6'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Eviction and job-end choice
  // --------------------------------------------------------------------------

  // The partial slot that has gone longest without a row, ages counted in
  // steps of 16 cycles. The choice is three cycles old and is checked again
  // on use, which can delay a hand-over by a few cycles.
  logic [SLOTS-1:0] partial_vector;
  logic [4:0]       choice;
  logic             choice_valid;
  logic [3:0]       tick_count;
  logic             tick;

  assign partial_vector = tag_valid & ~queued & ~all_full;
  assign tick           = tick_count == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 4'd0;
    end else begin
      tick_count <= tick_count + 4'd1;
    end
  end

  logic [SLOTS-1:0] partial_seen;

  always_ff @(posedge clk) begin
    partial_seen <= partial_vector;
  end

  // The search for the oldest takes two cycles, the upper two age bits in
  // the first and the lower two with the priority encoder in the second
  logic [SLOTS-1:0] older;

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0] oldest;
    logic [SLOTS-1:0] with_bit;
    oldest = partial_seen;
    for (int b = 3; b >= 2; b--) begin
      for (int s = 0; s < SLOTS; s++) begin
        with_bit[s] = oldest[s] && age[s][b];
      end
      if (with_bit != '0) begin
        oldest = with_bit;
      end
    end
    older <= oldest;
  end

  // The second cycle encodes the lowest slot of each value of the lower two
  // age bits side by side and then takes the one of the highest value found
  logic [SLOTS-1:0] with_age    [4];
  logic [4:0]       lowest_slot [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [SLOTS-1:0] below;
      below          = '0;
      lowest_slot[k] = 5'd0;
      for (int s = 0; s < SLOTS; s++) begin
        with_age[k][s] = older[s] && age[s][1:0] == 2'(k);
        if (with_age[k][s] && below == '0) begin
          lowest_slot[k] = 5'(s);
        end
        below[s] = with_age[k][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (with_age[3] != '0) begin
      choice <= lowest_slot[3];
    end else if (with_age[2] != '0) begin
      choice <= lowest_slot[2];
    end else if (with_age[1] != '0) begin
      choice <= lowest_slot[1];
    end else if (with_age[0] != '0) begin
      choice <= lowest_slot[0];
    end
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= older != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Tile hand-over
  // --------------------------------------------------------------------------

  logic       candidate_ok;
  logic       from_queue;
  logic       flush_mode;
  logic       evict_mode;
  logic [4:0] hold_run;
  logic       suppress;

  assign from_queue = queue_filled;
  assign flush_mode = end_seen && input_empty && !b_valid && !c_valid;
  assign evict_mode = hold_run > evict_wait && !from_queue && pack_idle;

  always_comb begin
    if (from_queue) begin
      candidate    = head_slot;
      candidate_ok = 1'b1;
    end else begin
      candidate    = choice;
      candidate_ok = choice_valid && partial_vector[choice] && (flush_mode || evict_mode);
    end
  end

  // A row still on its way into the slot holds the hand-over back, so the
  // packer never sees a slot whose bytes or extremes are about to change
  assign suppress = (b_valid && b_slot == candidate) || (c_valid && c_slot == candidate);

  assign tile_valid   = candidate_ok && !suppress;
  assign tile_slot    = candidate;
  assign tile_q       = tag[candidate];
  assign tile_partial = !from_queue;
  assign tile_written = written[candidate];
  assign tile_min     = extremes[candidate][31:0];
  assign tile_max     = extremes[candidate][63:32];

  assign handover = tile_valid && tile_ready;
  assign pop      = handover && from_queue;

  // --------------------------------------------------------------------------
  // Slot updates
  // --------------------------------------------------------------------------

  // Ages only steer the eviction choice, so their clear may lag a cycle
  logic [SLOTS-1:0] age_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_clear <= '0;
    end else begin
      age_clear <= row_fire ? hit_vector : '0;
    end
  end

  logic [7:0] full_set_a [SLOTS];
  logic [7:0] full_set_b [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      full_set_a[s] = (row_fire && hit_vector[s] && row_full) ? 8'd1 << row_index : 8'd0;
      full_set_b[s] = (b_second && b_slot == 5'(s) && merged_full) ? 8'd1 << b_row : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate && lowest_free[s]) begin
        tag[s] <= row_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken     <= '0;
      tag_valid <= '0;
      queued    <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        written[s] <= 8'd0;
        full[s]    <= 8'd0;
        age[s]     <= 4'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate && lowest_free[s]) begin
          taken[s]     <= 1'b1;
          tag_valid[s] <= 1'b1;
          queued[s]    <= 1'b0;
          written[s]   <= 8'd1 << row_index;
          full[s]      <= row_full ? 8'd1 << row_index : 8'd0;
          age[s]       <= 4'd0;
        end else begin
          if (row_fire && hit_vector[s]) begin
            written[s][row_index] <= 1'b1;
          end
          if (age_clear[s]) begin
            age[s] <= 4'd0;
          end else if (tick && age[s] != 4'd15) begin
            age[s] <= age[s] + 4'd1;
          end
          full[s] <= full[s] | full_set_a[s] | full_set_b[s];
          if (handover && candidate == 5'(s)) begin
            tag_valid[s] <= 1'b0;
          end
          if (push && push_vector[s]) begin
            queued[s] <= 1'b1;
          end
          if (tile_release && release_slot == 5'(s)) begin
            taken[s] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free count and hold
  // --------------------------------------------------------------------------

  // Both outcomes of the allocation are prepared, because allocate settles
  // late, at the end of the tag lookup
  logic [5:0] free_count_kept;
  logic [5:0] free_count_taken;

  assign free_count_kept  = free_count + 6'(tile_release);
  assign free_count_taken = free_count_kept - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 6'(SLOTS);
      hold       <= 1'b0;
      hold_run   <= 5'd0;
    end else begin
      if (allocate) begin
        free_count <= free_count_taken;
        hold       <= free_count_taken <= reserve;
      end else begin
        free_count <= free_count_kept;
        hold       <= free_count_kept <= reserve;
      end
      if (!hold) begin
        hold_run <= 5'd0;
      end else if (hold_run != 5'd31) begin
        hold_run <= hold_run + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Metadata allocation and job end
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    alloc_word <= row_q[11:4];
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      stage_empty <= 1'b0;
    end else begin
      alloc_valid <= allocate;
      stage_empty <= end_seen && input_empty && !b_valid && !c_valid && taken == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [5:0] free_population;
  logic       read_row_written;
  logic       target_row_written;

  always_comb begin
    free_population    = 6'd0;
    read_row_written   = 1'b0;
    target_row_written = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      free_population = free_population + 6'(!taken[s]);
      if (rd_slot == 5'(s)) begin
        read_row_written = taken[s] && written[s][rd_row];
      end
      if (target_index == 5'(s)) begin
        target_row_written = written[s][row_index];
      end
    end
  end

  // A reset that is still unknown, as in the first cycles of a four-state
  // run, turns the checks off too

  // A new tile must find a free slot
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(row_valid && !hit) || (free_count != 6'd0));

  // Never read the validity word of a row that was not written
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(rd_gnt && rd_validity) || read_row_written);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(row_fire && row_rmw) || target_row_written);

  // The buffer head holds no key while row_valid is low, so the lookup is
  // only checked for a row that is presented
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !row_valid || (hit_vector & (hit_vector - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) free_count == free_population);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(row_valid) || (row_mask != 32'd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(tile_release) || (taken[release_slot] && !tag_valid[release_slot]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(push && queue_count == 6'(SLOTS)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) queue_filled == (queue_count != 6'd0));

endmodule
