// ----------------------------------------------------------------------------
// slice_input.sv  Open rows and the four-write input buffer
// ----------------------------------------------------------------------------

module slice_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  input  logic         lane0_valid,
  input  logic [1:0]   lane0_kind,
  input  logic [255:0] lane0_data,
  input  logic [4:0]   lane0_offset,
  input  logic [31:0]  lane0_mask0,
  input  logic [31:0]  lane0_mask1,
  input  logic [2:0]   lane0_row,
  input  logic [2:0]   lane0_slice0,
  input  logic [11:0]  lane0_tile0,
  input  logic [2:0]   lane0_slice1,
  input  logic [11:0]  lane0_tile1,

  output logic         lane0_out_valid,
  output logic [1:0]   lane0_out_kind,
  output logic [255:0] lane0_out_data,
  output logic [4:0]   lane0_out_offset,
  output logic [31:0]  lane0_out_mask0,
  output logic [31:0]  lane0_out_mask1,
  output logic [2:0]   lane0_out_row,
  output logic [2:0]   lane0_out_slice0,
  output logic [11:0]  lane0_out_tile0,
  output logic [2:0]   lane0_out_slice1,
  output logic [11:0]  lane0_out_tile1,

  input  logic         lane1_valid,
  input  logic [1:0]   lane1_kind,
  input  logic [255:0] lane1_data,
  input  logic [4:0]   lane1_offset,
  input  logic [31:0]  lane1_mask0,
  input  logic [31:0]  lane1_mask1,
  input  logic [2:0]   lane1_row,
  input  logic [2:0]   lane1_slice0,
  input  logic [11:0]  lane1_tile0,
  input  logic [2:0]   lane1_slice1,
  input  logic [11:0]  lane1_tile1,

  output logic         lane1_out_valid,
  output logic [1:0]   lane1_out_kind,
  output logic [255:0] lane1_out_data,
  output logic [4:0]   lane1_out_offset,
  output logic [31:0]  lane1_out_mask0,
  output logic [31:0]  lane1_out_mask1,
  output logic [2:0]   lane1_out_row,
  output logic [2:0]   lane1_out_slice0,
  output logic [11:0]  lane1_out_tile0,
  output logic [2:0]   lane1_out_slice1,
  output logic [11:0]  lane1_out_tile1,

  output logic         row_valid,
  input  logic         row_ready,
  output logic [11:0]  row_q,
  output logic [2:0]   row_index,
  output logic [255:0] row_data,
  output logic [31:0]  row_mask,

  output logic         job_start,
  output logic         end_seen,
  output logic         input_empty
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

  localparam int DEPTH = 10;

  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  // --------------------------------------------------------------------------
  // Lane slot registers
  // --------------------------------------------------------------------------

  // The slot registers are also the lane's stage through the slice, and
  // drive the east edge's lane pins. The reserve already counts this cycle,
  // since the tag lookup of slice_stage works from the buffer head.
  logic         slot_valid   [2];
  logic         slot_is_data [2];
  logic         slot_take0   [2];
  logic         slot_take1   [2];
  logic [1:0]   slot_kind    [2];
  logic [255:0] slot_data    [2];
  logic [31:0]  slot_mask0   [2];
  logic [31:0]  slot_mask1   [2];
  logic [2:0]   slot_row     [2];
  logic [11:0]  slot_tile0   [2];
  logic [11:0]  slot_tile1   [2];

  logic         pin_valid  [2];
  logic [1:0]   pin_kind   [2];
  logic [255:0] pin_data   [2];
  logic [4:0]   pin_offset [2];
  logic [31:0]  pin_mask0  [2];
  logic [31:0]  pin_mask1  [2];
  logic [2:0]   pin_row    [2];
  logic [2:0]   pin_slice0 [2];
  logic [11:0]  pin_tile0  [2];
  logic [2:0]   pin_slice1 [2];
  logic [11:0]  pin_tile1  [2];

  assign pin_valid[0]  = lane0_valid;
  assign pin_kind[0]   = lane0_kind;
  assign pin_data[0]   = lane0_data;
  assign pin_offset[0] = lane0_offset;
  assign pin_mask0[0]  = lane0_mask0;
  assign pin_mask1[0]  = lane0_mask1;
  assign pin_row[0]    = lane0_row;
  assign pin_slice0[0] = lane0_slice0;
  assign pin_tile0[0]  = lane0_tile0;
  assign pin_slice1[0] = lane0_slice1;
  assign pin_tile1[0]  = lane0_tile1;

  assign pin_valid[1]  = lane1_valid;
  assign pin_kind[1]   = lane1_kind;
  assign pin_data[1]   = lane1_data;
  assign pin_offset[1] = lane1_offset;
  assign pin_mask0[1]  = lane1_mask0;
  assign pin_mask1[1]  = lane1_mask1;
  assign pin_row[1]    = lane1_row;
  assign pin_slice0[1] = lane1_slice0;
  assign pin_tile0[1]  = lane1_tile0;
  assign pin_slice1[1] = lane1_slice1;
  assign pin_tile1[1]  = lane1_tile1;

  logic         out_valid  [2];
  logic [1:0]   out_kind   [2];
  logic [255:0] out_data   [2];
  logic [4:0]   out_offset [2];
  logic [31:0]  out_mask0  [2];
  logic [31:0]  out_mask1  [2];
  logic [2:0]   out_row    [2];
  logic [2:0]   out_slice0 [2];
  logic [11:0]  out_tile0  [2];
  logic [2:0]   out_slice1 [2];
  logic [11:0]  out_tile1  [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_slot

    logic         valid_reg;
    logic         is_data_reg;
    logic         take0_reg;
    logic         take1_reg;
    logic [1:0]   kind_reg;
    logic [31:0]  mask0_reg;
    logic [31:0]  mask1_reg;
    logic [2:0]   row_reg;
    logic [11:0]  tile0_reg;
    logic [11:0]  tile1_reg;
    logic [2:0]   slice0_reg;
    logic [2:0]   slice1_reg;
    logic [255:0] data_reg;
    logic [4:0]   offset_reg;

    // The piece selection is decided ahead of the registers, because the
    // write placement of the buffer starts from it
    logic pin_is_data;

    assign pin_is_data = pin_valid[lane] && pin_kind[lane] == KIND_DATA;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_reg   <= 1'b0;
        is_data_reg <= 1'b0;
        take0_reg   <= 1'b0;
        take1_reg   <= 1'b0;
      end else begin
        valid_reg   <= pin_valid[lane];
        is_data_reg <= pin_is_data;
        take0_reg   <= pin_is_data && pin_slice0[lane] == slice_id && pin_mask0[lane] != 32'd0;
        take1_reg   <= pin_is_data && pin_slice1[lane] == slice_id && pin_mask1[lane] != 32'd0;
      end
    end

    // No enable and no clock gate here, because the pins arrive late in the
    // cycle. The distributor's stage holds its data between slots, and so
    // does every slice after it.
    always_ff @(posedge clk) begin
      kind_reg   <= pin_kind[lane];
      mask0_reg  <= pin_mask0[lane];
      mask1_reg  <= pin_mask1[lane];
      row_reg    <= pin_row[lane];
      slice0_reg <= pin_slice0[lane];
      tile0_reg  <= pin_tile0[lane];
      slice1_reg <= pin_slice1[lane];
      tile1_reg  <= pin_tile1[lane];
      data_reg   <= pin_data[lane];
      offset_reg <= pin_offset[lane];
    end

    // The lane carries the beat in its own byte order with its row offset,
    // and each slice rotates it into row byte lanes: byte i to lane
    // (offset + i) mod 32.
    logic [255:0] rotate_step [6];

    assign rotate_step[0] = data_reg;

    for (genvar k = 0; k < 5; k++) begin : g_rotate
      localparam int BITS = 8 * (1 << k);
      assign rotate_step[k + 1] = offset_reg[k] ? {rotate_step[k][255 - BITS:0], rotate_step[k][255:256 - BITS]}
                                                : rotate_step[k];
    end

    assign slot_valid[lane]   = valid_reg;
    assign slot_is_data[lane] = is_data_reg;
    assign slot_take0[lane]   = take0_reg;
    assign slot_take1[lane]   = take1_reg;
    assign slot_kind[lane]    = kind_reg;
    assign slot_data[lane]    = rotate_step[5];
    assign slot_mask0[lane]   = mask0_reg;
    assign slot_mask1[lane]   = mask1_reg;
    assign slot_row[lane]     = row_reg;
    assign slot_tile0[lane]   = tile0_reg;
    assign slot_tile1[lane]   = tile1_reg;

    assign out_valid[lane]    = valid_reg;
    assign out_kind[lane]     = kind_reg;
    assign out_data[lane]     = data_reg;
    assign out_offset[lane]   = offset_reg;
    assign out_mask0[lane]    = mask0_reg;
    assign out_mask1[lane]    = mask1_reg;
    assign out_row[lane]      = row_reg;
    assign out_slice0[lane]   = slice0_reg;
    assign out_tile0[lane]    = tile0_reg;
    assign out_slice1[lane]   = slice1_reg;
    assign out_tile1[lane]    = tile1_reg;

  end

  // Lane stage out to the east edge
  assign lane0_out_valid   = out_valid[0];
  assign lane0_out_kind    = out_kind[0];
  assign lane0_out_data    = out_data[0];
  assign lane0_out_offset  = out_offset[0];
  assign lane0_out_mask0   = out_mask0[0];
  assign lane0_out_mask1   = out_mask1[0];
  assign lane0_out_row     = out_row[0];
  assign lane0_out_slice0  = out_slice0[0];
  assign lane0_out_tile0   = out_tile0[0];
  assign lane0_out_slice1  = out_slice1[0];
  assign lane0_out_tile1   = out_tile1[0];

  assign lane1_out_valid   = out_valid[1];
  assign lane1_out_kind    = out_kind[1];
  assign lane1_out_data    = out_data[1];
  assign lane1_out_offset  = out_offset[1];
  assign lane1_out_mask0   = out_mask0[1];
  assign lane1_out_mask1   = out_mask1[1];
  assign lane1_out_row     = out_row[1];
  assign lane1_out_slice0  = out_slice0[1];
  assign lane1_out_tile0   = out_tile0[1];
  assign lane1_out_slice1  = out_slice1[1];
  assign lane1_out_tile1   = out_tile1[1];


  // --------------------------------------------------------------------------
  // Open rows
  // --------------------------------------------------------------------------

  logic         open_valid [2];
  logic [11:0]  open_q     [2];
  logic [2:0]   open_row   [2];
  logic [255:0] open_data  [2];
  logic [31:0]  open_mask  [2];

  logic         open_load      [2];
  logic         open_valid_next[2];
  logic [11:0]  open_q_next    [2];
  logic [2:0]   open_row_next  [2];
  logic [255:0] open_data_next [2];
  logic [31:0]  open_mask_next [2];
  logic         open_clk       [2];

  logic         lane_start [2];
  logic         lane_end   [2];

  // Rows a lane emits this cycle, in stream order. A row is described by its
  // byte source select (1 takes the lane data, 0 the open row) and its mask.
  logic [1:0]   emit_count [2];
  logic [31:0]  emit_select[2][2];
  logic [31:0]  emit_mask  [2][2];
  logic [11:0]  emit_q     [2][2];
  logic [2:0]   emit_row   [2][2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic        is_data;
    logic        take_a;
    logic        take_b;
    logic [2:0]  row_b;
    logic        hit_a;
    logic        hit_b;
    logic        close_open;
    logic [31:0] mask_a;
    logic [31:0] mask_b;
    logic        full_a;
    logic        full_b;
    logic        emit_a;
    logic        emit_b;

    // Piece selection
    assign is_data          = slot_is_data[lane];
    assign lane_start[lane] = slot_valid[lane] && slot_kind[lane] == KIND_START;
    assign lane_end[lane]   = slot_valid[lane] && slot_kind[lane] == KIND_END;

    assign take_a = slot_take0[lane];
    assign take_b = slot_take1[lane];
    assign row_b  = slot_row[lane] + 3'd1;

    // Merge with the open row
    assign hit_a = take_a && open_valid[lane] && open_q[lane] == slot_tile0[lane] && open_row[lane] == slot_row[lane];
    assign hit_b = take_b && open_valid[lane] && open_q[lane] == slot_tile1[lane] && open_row[lane] == row_b;

    assign close_open = open_valid[lane] && (lane_end[lane] || (is_data && !hit_a && !hit_b));

    assign mask_a = slot_mask0[lane] | (hit_a ? open_mask[lane] : 32'd0);
    assign mask_b = slot_mask1[lane] | (hit_b ? open_mask[lane] : 32'd0);
    assign full_a = &mask_a;
    assign full_b = &mask_b;

    // The piece before the last is always written, the last one only when full
    assign emit_a = take_a && (take_b || full_a);
    assign emit_b = take_b && full_b;

    assign emit_count[lane] = 2'(close_open) + 2'(emit_a) + 2'(emit_b);

    always_comb begin
      emit_select[lane][0] = slot_mask1[lane];
      emit_mask[lane][0]   = mask_b;
      emit_q[lane][0]      = slot_tile1[lane];
      emit_row[lane][0]    = row_b;
      if (close_open) begin
        emit_select[lane][0] = 32'd0;
        emit_mask[lane][0]   = open_mask[lane];
        emit_q[lane][0]      = open_q[lane];
        emit_row[lane][0]    = open_row[lane];
      end else if (emit_a) begin
        emit_select[lane][0] = slot_mask0[lane];
        emit_mask[lane][0]   = mask_a;
        emit_q[lane][0]      = slot_tile0[lane];
        emit_row[lane][0]    = slot_row[lane];
      end

      emit_select[lane][1] = slot_mask1[lane];
      emit_mask[lane][1]   = mask_b;
      emit_q[lane][1]      = slot_tile1[lane];
      emit_row[lane][1]    = row_b;
      if (close_open) begin
        emit_select[lane][1] = slot_mask0[lane];
        emit_mask[lane][1]   = mask_a;
        emit_q[lane][1]      = slot_tile0[lane];
        emit_row[lane][1]    = slot_row[lane];
      end
    end

    // Next open row
    assign open_load[lane] = (take_b && !full_b) || (!take_b && take_a && !full_a);

    always_comb begin
      open_valid_next[lane] = open_valid[lane];
      if (is_data || lane_end[lane]) begin
        open_valid_next[lane] = open_load[lane];
      end
    end

    always_comb begin
      if (take_b) begin
        open_q_next[lane]    = slot_tile1[lane];
        open_row_next[lane]  = row_b;
        open_mask_next[lane] = mask_b;
        for (int i = 0; i < 32; i++) begin
          open_data_next[lane][8*i +: 8] = slot_mask1[lane][i] ? slot_data[lane][8*i +: 8] : open_data[lane][8*i +: 8];
        end
      end else begin
        open_q_next[lane]    = slot_tile0[lane];
        open_row_next[lane]  = slot_row[lane];
        open_mask_next[lane] = mask_a;
        for (int i = 0; i < 32; i++) begin
          open_data_next[lane][8*i +: 8] = slot_mask0[lane][i] ? slot_data[lane][8*i +: 8] : open_data[lane][8*i +: 8];
        end
      end
    end

    logic         valid_reg;
    logic [11:0]  q_reg;
    logic [2:0]   row_reg;
    logic [31:0]  mask_reg;
    logic [255:0] data_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_reg <= 1'b0;
      end else begin
        valid_reg <= open_valid_next[lane];
      end
    end

    // The key and mask stay on the free-running clock because the next
    // slot's compare starts from them
    always_ff @(posedge clk) begin
      if (open_load[lane]) begin
        q_reg    <= open_q_next[lane];
        row_reg  <= open_row_next[lane];
        mask_reg <= open_mask_next[lane];
      end
    end

    junco_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_load[lane]),
      .test_enable (scan_en),
      .gclk        (open_clk[lane])
    );

    always_ff @(posedge open_clk[lane]) begin
      data_reg <= open_data_next[lane];
    end

    assign open_valid[lane] = valid_reg;
    assign open_q[lane]     = q_reg;
    assign open_row[lane]   = row_reg;
    assign open_mask[lane]  = mask_reg;
    assign open_data[lane]  = data_reg;

    // A lane emits at most two rows a slot (the closed row and one passed row)
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) emit_count[lane] <= 2'd2);

    // A job starts with both open rows closed
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(lane_start[lane]) || (!open_valid[lane]));

  end

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  logic [11:0]  entry_q    [DEPTH];
  logic [2:0]   entry_row  [DEPTH];
  logic [255:0] entry_data [DEPTH];
  logic [31:0]  entry_mask [DEPTH];
  logic         entry_clk  [DEPTH];

  logic [3:0]   write_pointer;
  logic [3:0]   count;
  logic [2:0]   write_count;
  logic         pop;

  logic         entry_write  [DEPTH];
  logic         entry_lane   [DEPTH];
  logic [31:0]  entry_select [DEPTH];
  logic [31:0]  entry_mask_in[DEPTH];
  logic [11:0]  entry_q_in   [DEPTH];
  logic [2:0]   entry_row_in [DEPTH];

  assign write_count = 3'(emit_count[0]) + 3'(emit_count[1]);

  // Write placement: lane 0's rows first, then lane 1's
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      int   offset;
      logic item;
      offset = (e >= int'(write_pointer)) ? e - int'(write_pointer) : e + DEPTH - int'(write_pointer);
      entry_write[e] = offset < int'(write_count);
      if (offset < int'(emit_count[0])) begin
        entry_lane[e] = 1'b0;
        item          = offset >= 1;
      end else begin
        entry_lane[e] = 1'b1;
        item          = offset > int'(emit_count[0]);
      end
      entry_select[e]  = emit_select[entry_lane[e]][item];
      entry_mask_in[e] = emit_mask[entry_lane[e]][item];
      entry_q_in[e]    = emit_q[entry_lane[e]][item];
      entry_row_in[e]  = emit_row[entry_lane[e]][item];
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry

    junco_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    logic [11:0]  q_reg;
    logic [2:0]   row_reg;
    logic [31:0]  mask_reg;
    logic [255:0] data_reg;

    always_ff @(posedge entry_clk[e]) begin
      q_reg    <= entry_q_in[e];
      row_reg  <= entry_row_in[e];
      mask_reg <= entry_mask_in[e];
      for (int i = 0; i < 32; i++) begin
        if (entry_lane[e]) begin
          data_reg[8*i +: 8] <= entry_select[e][i] ? slot_data[1][8*i +: 8] : open_data[1][8*i +: 8];
        end else begin
          data_reg[8*i +: 8] <= entry_select[e][i] ? slot_data[0][8*i +: 8] : open_data[0][8*i +: 8];
        end
      end
    end

    assign entry_q[e]    = q_reg;
    assign entry_row[e]  = row_reg;
    assign entry_mask[e] = mask_reg;
    assign entry_data[e] = data_reg;

  end

  // Head row to the stage. Its data is read through a one-hot select. Its
  // key (q, row and mask) is a copy of the head entry held in registers and
  // loaded with the row that will be at the head in the next cycle, so the
  // tag lookup of slice_stage starts from flops without a cycle of delay.
  // That row is the first one written in this cycle when the buffer drains
  // to empty, and otherwise an entry already held, because no write reaches
  // a live entry while the distributor keeps the buffer from overrunning.
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] read_select_next;
  logic             head_fresh;
  logic             first_lane;
  logic [11:0]      head_q;
  logic [2:0]       head_row;
  logic [31:0]      head_mask;
  logic [11:0]      held_q;
  logic [2:0]       held_row;
  logic [31:0]      held_mask;

  assign row_valid = count != 4'd0;
  assign pop       = row_valid && row_ready;

  always_comb begin
    if (!rst_n) begin
      read_select_next = DEPTH'(1);
    end else if (pop) begin
      read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end else begin
      read_select_next = read_select;
    end
  end

  always_comb begin
    row_data  = '0;
    held_q    = '0;
    held_row  = '0;
    held_mask = '0;
    for (int e = 0; e < DEPTH; e++) begin
      row_data  = row_data  | (entry_data[e] & {256{read_select[e]}});
      held_q    = held_q    | (entry_q[e]    & {12{read_select_next[e]}});
      held_row  = held_row  | (entry_row[e]  & {3{read_select_next[e]}});
      held_mask = held_mask | (entry_mask[e] & {32{read_select_next[e]}});
    end
  end

  assign head_fresh = count == 4'(pop) && write_count != 3'd0;
  assign first_lane = emit_count[0] == 2'd0;

  always_ff @(posedge clk) begin
    if (head_fresh) begin
      head_q    <= emit_q[first_lane][0];
      head_row  <= emit_row[first_lane][0];
      head_mask <= emit_mask[first_lane][0];
    end else begin
      head_q    <= held_q;
      head_row  <= held_row;
      head_mask <= held_mask;
    end
  end

  assign row_q     = head_q;
  assign row_index = head_row;
  assign row_mask  = head_mask;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_select   <= DEPTH'(1);
      count         <= 4'd0;
    end else begin
      if (int'(write_pointer) + int'(write_count) >= DEPTH) begin
        write_pointer <= 4'(int'(write_pointer) + int'(write_count) - DEPTH);
      end else begin
        write_pointer <= write_pointer + 4'(write_count);
      end
      read_select <= read_select_next;
      count       <= count + 4'(write_count) - 4'(pop);
    end
  end

  // The key copy always matches the head entry
  logic [11:0] select_q;
  logic [2:0]  select_row;
  logic [31:0] select_mask;

  always_comb begin
    select_q    = '0;
    select_row  = '0;
    select_mask = '0;
    for (int e = 0; e < DEPTH; e++) begin
      select_q    = select_q    | (entry_q[e]    & {12{read_select[e]}});
      select_row  = select_row  | (entry_row[e]  & {3{read_select[e]}});
      select_mask = select_mask | (entry_mask[e] & {32{read_select[e]}});
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !row_valid || (row_q == select_q && row_index == select_row && row_mask == select_mask));

  // The distributor's cost model keeps the buffer from overrunning
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) int'(count) + int'(write_count) - int'(pop) <= DEPTH);

  // --------------------------------------------------------------------------
  // Job start and end
  // --------------------------------------------------------------------------

  logic end_lane [2];

  assign job_start = lane_start[0] || lane_start[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_end
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        end_lane[lane] <= 1'b0;
      end else if (job_start) begin
        end_lane[lane] <= 1'b0;
      end else if (lane_end[lane]) begin
        end_lane[lane] <= 1'b1;
      end
    end
  end

  assign end_seen    = end_lane[0] && end_lane[1];
  assign input_empty = count == 4'd0 && !open_valid[0] && !open_valid[1];

endmodule
