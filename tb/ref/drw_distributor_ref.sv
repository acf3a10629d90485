// ----------------------------------------------------------------------------
// drw_distributor_ref.sv  Distributor of commit f391f83, the comparison reference
// ----------------------------------------------------------------------------
// The distributor as it stood at commit f391f83, kept as the reference of the
// comparison testbench. Everything after this comment is the output of
//   git show f391f83:rtl/drw_distributor.sv | sed '1,3d; s/^module drw_distributor #/module drw_distributor_ref #/'

module drw_distributor_ref #(
  parameter int NUM_SLICES  = 8,
  parameter int HOLD_STAGES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  head0_valid,
  input  logic [255:0]          head0_data,
  input  logic [4:0]            head0_offset,
  input  logic [31:0]           head0_mask0,
  input  logic [31:0]           head0_mask1,
  input  logic                  head0_any0,
  input  logic                  head0_any1,
  input  logic                  head0_full0,
  input  logic                  head0_full1,
  input  logic [2:0]            head0_row,
  input  logic [2:0]            head0_slice0,
  input  logic [11:0]           head0_tile0,
  input  logic [2:0]            head0_slice1,
  input  logic [11:0]           head0_tile1,
  input  logic                  head0_last,

  input  logic                  head1_valid,
  input  logic [255:0]          head1_data,
  input  logic [4:0]            head1_offset,
  input  logic [31:0]           head1_mask0,
  input  logic [31:0]           head1_mask1,
  input  logic                  head1_any0,
  input  logic                  head1_any1,
  input  logic                  head1_full0,
  input  logic                  head1_full1,
  input  logic [2:0]            head1_row,
  input  logic [2:0]            head1_slice0,
  input  logic [11:0]           head1_tile0,
  input  logic [2:0]            head1_slice1,
  input  logic [11:0]           head1_tile1,
  input  logic                  head1_last,

  input  logic                  ahead0_valid,
  input  logic [31:0]           ahead0_mask0,
  input  logic [31:0]           ahead0_mask1,
  input  logic                  ahead0_any0,
  input  logic                  ahead0_any1,
  input  logic [2:0]            ahead0_row,
  input  logic [2:0]            ahead0_slice0,
  input  logic [11:0]           ahead0_tile0,
  input  logic [2:0]            ahead0_slice1,
  input  logic [11:0]           ahead0_tile1,

  input  logic                  ahead1_valid,
  input  logic [31:0]           ahead1_mask0,
  input  logic [31:0]           ahead1_mask1,
  input  logic                  ahead1_any0,
  input  logic                  ahead1_any1,
  input  logic [2:0]            ahead1_row,
  input  logic [2:0]            ahead1_slice0,
  input  logic [11:0]           ahead1_tile0,
  input  logic [2:0]            ahead1_slice1,
  input  logic [11:0]           ahead1_tile1,

  output logic                  advance0,
  output logic                  advance1,

  input  logic [NUM_SLICES-1:0] slice_hold,

  input  logic                  job_start,
  input  logic                  job_end,
  output logic [1:0]            last_sent,
  output logic [1:0]            end_sent,

  input  logic [1:0]            port_ready,

  output logic                  lane0_valid,
  output logic [1:0]            lane0_kind,
  output logic [255:0]          lane0_data,
  output logic [4:0]            lane0_offset,
  output logic [31:0]           lane0_mask0,
  output logic [31:0]           lane0_mask1,
  output logic [2:0]            lane0_row,
  output logic [2:0]            lane0_slice0,
  output logic [11:0]           lane0_tile0,
  output logic [2:0]            lane0_slice1,
  output logic [11:0]           lane0_tile1,

  output logic                  lane1_valid,
  output logic [1:0]            lane1_kind,
  output logic [255:0]          lane1_data,
  output logic [4:0]            lane1_offset,
  output logic [31:0]           lane1_mask0,
  output logic [31:0]           lane1_mask1,
  output logic [2:0]            lane1_row,
  output logic [2:0]            lane1_slice0,
  output logic [11:0]           lane1_tile0,
  output logic [2:0]            lane1_slice1,
  output logic [11:0]           lane1_tile1
);

  // Checks are armed once reset has been seen, so that a random state
  // before the first reset is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  // Input buffer of a slice in drain cycles (one per full row, two per partial row)
  localparam logic [3:0] BUFFER_UNITS = 4'd10;

  // --------------------------------------------------------------------------
  // Head slots as lane arrays
  // --------------------------------------------------------------------------

  logic         head_valid [2];
  logic [31:0]  head_mask0 [2];
  logic [31:0]  head_mask1 [2];
  logic [2:0]   head_row   [2];
  logic [2:0]   head_row1  [2];
  logic [2:0]   head_slice0[2];
  logic [11:0]  head_tile0 [2];
  logic [2:0]   head_slice1[2];
  logic [11:0]  head_tile1 [2];
  logic         head_last  [2];
  logic         head_any0  [2];
  logic         head_any1  [2];
  logic         head_full0 [2];
  logic         head_full1 [2];

  assign head_valid[0]  = head0_valid;
  assign head_mask0[0]  = head0_mask0;
  assign head_mask1[0]  = head0_mask1;
  assign head_row[0]    = head0_row;
  assign head_slice0[0] = head0_slice0;
  assign head_tile0[0]  = head0_tile0;
  assign head_slice1[0] = head0_slice1;
  assign head_tile1[0]  = head0_tile1;
  assign head_last[0]   = head0_last;
  assign head_any0[0]   = head0_any0;
  assign head_any1[0]   = head0_any1;
  assign head_full0[0]  = head0_full0;
  assign head_full1[0]  = head0_full1;

  assign head_valid[1]  = head1_valid;
  assign head_mask0[1]  = head1_mask0;
  assign head_mask1[1]  = head1_mask1;
  assign head_row[1]    = head1_row;
  assign head_slice0[1] = head1_slice0;
  assign head_tile0[1]  = head1_tile0;
  assign head_slice1[1] = head1_slice1;
  assign head_tile1[1]  = head1_tile1;
  assign head_last[1]   = head1_last;
  assign head_any0[1]   = head1_any0;
  assign head_any1[1]   = head1_any1;
  assign head_full0[1]  = head1_full0;
  assign head_full1[1]  = head1_full1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_head
    assign head_row1[lane] = head_row[lane] + 3'd1;
  end

  logic         ahead_valid  [2];
  logic [31:0]  ahead_mask0  [2];
  logic [31:0]  ahead_mask1  [2];
  logic         ahead_any0   [2];
  logic         ahead_any1   [2];
  logic [2:0]   ahead_row    [2];
  logic [2:0]   ahead_row1   [2];
  logic [2:0]   ahead_slice0 [2];
  logic [11:0]  ahead_tile0  [2];
  logic [2:0]   ahead_slice1 [2];
  logic [11:0]  ahead_tile1  [2];

  assign ahead_valid[0]  = ahead0_valid;
  assign ahead_mask0[0]  = ahead0_mask0;
  assign ahead_mask1[0]  = ahead0_mask1;
  assign ahead_any0[0]   = ahead0_any0;
  assign ahead_any1[0]   = ahead0_any1;
  assign ahead_row[0]    = ahead0_row;
  assign ahead_slice0[0] = ahead0_slice0;
  assign ahead_tile0[0]  = ahead0_tile0;
  assign ahead_slice1[0] = ahead0_slice1;
  assign ahead_tile1[0]  = ahead0_tile1;

  assign ahead_valid[1]  = ahead1_valid;
  assign ahead_mask0[1]  = ahead1_mask0;
  assign ahead_mask1[1]  = ahead1_mask1;
  assign ahead_any0[1]   = ahead1_any0;
  assign ahead_any1[1]   = ahead1_any1;
  assign ahead_row[1]    = ahead1_row;
  assign ahead_slice0[1] = ahead1_slice0;
  assign ahead_tile0[1]  = ahead1_tile0;
  assign ahead_slice1[1] = ahead1_slice1;
  assign ahead_tile1[1]  = ahead1_tile1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_ahead
    assign ahead_row1[lane] = ahead_row[lane] + 3'd1;
  end

  // --------------------------------------------------------------------------
  // Hold register stages
  // --------------------------------------------------------------------------

  logic [NUM_SLICES-1:0] hold_pipe [HOLD_STAGES + 1];
  logic [NUM_SLICES-1:0] hold_late;

  assign hold_pipe[0] = slice_hold;

  for (genvar k = 0; k < HOLD_STAGES; k++) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_pipe[k + 1] <= '0;
      end else begin
        hold_pipe[k + 1] <= hold_pipe[k];
      end
    end
  end

  assign hold_late = hold_pipe[HOLD_STAGES];

  // --------------------------------------------------------------------------
  // Open-row mirror and buffer counters
  // --------------------------------------------------------------------------

  logic        open_valid [2][NUM_SLICES];
  logic [11:0] open_tile  [2][NUM_SLICES];
  logic [2:0]  open_row   [2][NUM_SLICES];
  logic [31:0] open_mask  [2][NUM_SLICES];
  logic [3:0]  used_q     [NUM_SLICES];

  logic        end_pending_q [2];
  logic        data_candidate[2];
  logic        end_candidate [2];

  // Slot terms held in registers: the pieces, the mirror's match and the
  // fill of a merged row, each loaded with the slot that becomes the head
  logic        take_a_q   [2][NUM_SLICES];
  logic        take_b_q   [2][NUM_SLICES];
  logic        match_a_q  [2][NUM_SLICES];
  logic        match_b_q  [2][NUM_SLICES];
  logic        fill_a_q   [2][NUM_SLICES];
  logic        fill_b_q   [2][NUM_SLICES];

  logic        piece      [2][NUM_SLICES];
  logic [2:0]  cost       [2][NUM_SLICES];
  logic        next_valid [2][NUM_SLICES];
  logic [11:0] next_tile  [2][NUM_SLICES];
  logic [2:0]  next_row   [2][NUM_SLICES];
  logic [31:0] next_mask  [2][NUM_SLICES];

  for (genvar lane = 0; lane < 2; lane++) begin : g_candidate
    assign data_candidate[lane] = head_valid[lane];
    assign end_candidate[lane]  = end_pending_q[lane] && !head_valid[lane];
  end

  // Rows that the slice's open-row logic will emit for this slot, and its
  // open row afterwards. Every term comes from a register, so the loop
  // through the arbiter stays one cycle and short.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        logic        take_a;
        logic        take_b;
        logic        match_a;
        logic        match_b;
        logic [31:0] merged_a;
        logic [31:0] merged_b;
        logic        full_a;
        logic        full_b;
        logic        close_open;
        logic [2:0]  data_cost;

        take_a     = take_a_q[lane][s];
        take_b     = take_b_q[lane][s];
        match_a    = match_a_q[lane][s];
        match_b    = match_b_q[lane][s];
        merged_a   = head_mask0[lane] | (match_a ? open_mask[lane][s] : 32'd0);
        merged_b   = head_mask1[lane] | (match_b ? open_mask[lane][s] : 32'd0);
        full_a     = match_a ? fill_a_q[lane][s] : head_full0[lane];
        full_b     = match_b ? fill_b_q[lane][s] : head_full1[lane];
        close_open = open_valid[lane][s] && !match_a && !match_b;

        data_cost = close_open ? 3'd2 : 3'd0;
        if (take_a && take_b) begin
          data_cost = data_cost + (full_a ? 3'd1 : 3'd2);
        end
        if (take_b) begin
          data_cost = data_cost + (full_b ? 3'd1 : 3'd0);
        end else if (take_a) begin
          data_cost = data_cost + (full_a ? 3'd1 : 3'd0);
        end

        piece[lane][s] = take_a || take_b;

        if (data_candidate[lane]) begin
          cost[lane][s] = data_cost;
        end else if (end_candidate[lane]) begin
          cost[lane][s] = open_valid[lane][s] ? 3'd2 : 3'd0;
        end else begin
          cost[lane][s] = 3'd0;
        end

        if (take_b) begin
          next_valid[lane][s] = !full_b;
          next_tile[lane][s]  = head_tile1[lane];
          next_row[lane][s]   = head_row1[lane];
          next_mask[lane][s]  = merged_b;
        end else begin
          next_valid[lane][s] = take_a && !full_a;
          next_tile[lane][s]  = head_tile0[lane];
          next_row[lane][s]   = head_row[lane];
          next_mask[lane][s]  = merged_a;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic fit0;
  logic fit1;
  logic fit_both;
  logic held [2];
  logic go   [2];

  always_comb begin
    fit0     = 1'b1;
    fit1     = 1'b1;
    fit_both = 1'b1;
    held[0]  = 1'b0;
    held[1]  = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (5'(used_q[s]) + 5'(cost[0][s]) > 5'(BUFFER_UNITS)) begin
        fit0 = 1'b0;
      end
      if (5'(used_q[s]) + 5'(cost[1][s]) > 5'(BUFFER_UNITS)) begin
        fit1 = 1'b0;
      end
      if (5'(used_q[s]) + 5'(cost[0][s]) + 5'(cost[1][s]) > 5'(BUFFER_UNITS)) begin
        fit_both = 1'b0;
      end
      if (piece[0][s] && hold_late[s]) begin
        held[0] = 1'b1;
      end
      if (piece[1][s] && hold_late[s]) begin
        held[1] = 1'b1;
      end
    end
  end

  // Lane 0 goes first when both slots do not fit together
  assign go[0] = !job_start && (data_candidate[0] || end_candidate[0]) && !held[0] && fit0;
  assign go[1] = !job_start && (data_candidate[1] || end_candidate[1]) && !held[1] && (go[0] ? fit_both : fit1);

  logic advance [2];

  assign advance[0] = !head_valid[0] || go[0];
  assign advance[1] = !head_valid[1] || go[1];
  assign advance0   = advance[0];
  assign advance1   = advance[1];

  // The head's two pieces against the next head's two rows
  logic same_a0_a [2];
  logic same_a0_b [2];
  logic same_b1_a [2];
  logic same_b1_b [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_same
    assign same_a0_a[lane] = (head_tile0[lane] == ahead_tile0[lane]) && (head_row[lane] == ahead_row[lane]);
    assign same_a0_b[lane] = (head_tile0[lane] == ahead_tile1[lane]) && (head_row[lane] == ahead_row1[lane]);
    assign same_b1_a[lane] = (head_tile1[lane] == ahead_tile0[lane]) && (head_row1[lane] == ahead_row[lane]);
    assign same_b1_b[lane] = (head_tile1[lane] == ahead_tile1[lane]) && (head_row1[lane] == ahead_row1[lane]);
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic [3:0] drained;
    logic [3:0] added;

    assign drained = used_q[s] - 4'(used_q[s] != 4'd0);
    assign added   = (go[0] ? 4'(cost[0][s]) : 4'd0) + (go[1] ? 4'(cost[1][s]) : 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used_q[s] <= 4'd0;
      end else begin
        used_q[s] <= drained + added;
      end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          open_valid[lane][s] <= 1'b0;
        end else if (job_start) begin
          open_valid[lane][s] <= 1'b0;
        end else if (go[lane]) begin
          open_valid[lane][s] <= data_candidate[lane] && next_valid[lane][s];
        end
      end

      logic        open_gclk;
      logic [11:0] tile_q;
      logic [2:0]  row_q;
      logic [31:0] mask_q;

      junco_clock_gate u_open_gate (
        .clk         (clk),
        .enable      (go[lane] && piece[lane][s]),
        .test_enable (scan_en),
        .gclk        (open_gclk)
      );

      always_ff @(posedge open_gclk) begin
        tile_q <= next_tile[lane][s];
        row_q  <= next_row[lane][s];
        mask_q <= next_mask[lane][s];
      end

      assign open_tile[lane][s] = tile_q;
      assign open_row[lane][s]  = row_q;
      assign open_mask[lane][s] = mask_q;

      // Slot terms of the next head, against the mirror as this cycle leaves
      // it. A slot that moves takes its piece into the mirror, so the
      // comparison is made with that piece instead.
      logic        moved;
      logic        valid_after;
      logic        ahead_take_a;
      logic        ahead_take_b;
      logic        same_a;
      logic        same_b;
      logic        fill_a;
      logic        fill_b;

      assign moved        = go[lane] && piece[lane][s];
      assign valid_after  = job_start ? 1'b0
                          : go[lane] ? (data_candidate[lane] && next_valid[lane][s]) : open_valid[lane][s];
      assign ahead_take_a = ahead_valid[lane] && (ahead_slice0[lane] == 3'(s)) && ahead_any0[lane];
      assign ahead_take_b = ahead_valid[lane] && (ahead_slice1[lane] == 3'(s)) && ahead_any1[lane];

      always_comb begin
        if (!moved) begin
          same_a = (open_tile[lane][s] == ahead_tile0[lane]) && (open_row[lane][s] == ahead_row[lane]);
          same_b = (open_tile[lane][s] == ahead_tile1[lane]) && (open_row[lane][s] == ahead_row1[lane]);
          fill_a = &(ahead_mask0[lane] | open_mask[lane][s]);
          fill_b = &(ahead_mask1[lane] | open_mask[lane][s]);
        end else if (take_b_q[lane][s]) begin
          same_a = same_b1_a[lane];
          same_b = same_b1_b[lane];
          fill_a = &(ahead_mask0[lane] | next_mask[lane][s]);
          fill_b = &(ahead_mask1[lane] | next_mask[lane][s]);
        end else begin
          same_a = same_a0_a[lane];
          same_b = same_a0_b[lane];
          fill_a = &(ahead_mask0[lane] | next_mask[lane][s]);
          fill_b = &(ahead_mask1[lane] | next_mask[lane][s]);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          take_a_q[lane][s]  <= 1'b0;
          take_b_q[lane][s]  <= 1'b0;
          match_a_q[lane][s] <= 1'b0;
          match_b_q[lane][s] <= 1'b0;
          fill_a_q[lane][s]  <= 1'b0;
          fill_b_q[lane][s]  <= 1'b0;
        end else if (advance[lane]) begin
          take_a_q[lane][s]  <= ahead_take_a;
          take_b_q[lane][s]  <= ahead_take_b;
          match_a_q[lane][s] <= ahead_take_a && valid_after && same_a;
          match_b_q[lane][s] <= ahead_take_b && valid_after && same_b;
          fill_a_q[lane][s]  <= fill_a;
          fill_b_q[lane][s]  <= fill_b;
        end else if (job_start) begin
          match_a_q[lane][s] <= 1'b0;
          match_b_q[lane][s] <= 1'b0;
        end
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        end_pending_q[lane] <= 1'b0;
        last_sent[lane]     <= 1'b0;
        end_sent[lane]      <= 1'b0;
      end else begin
        end_pending_q[lane] <= job_end || (end_pending_q[lane] && !(go[lane] && end_candidate[lane]));
        last_sent[lane]     <= go[lane] && data_candidate[lane] && head_last[lane];
        end_sent[lane]      <= go[lane] && end_candidate[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane stage 1
  // --------------------------------------------------------------------------

  logic       stage_valid [2];
  logic [1:0] stage_kind  [2];
  logic       stage_is_data [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_stage_in
    assign stage_valid[lane] = job_start || go[lane];
    assign stage_is_data[lane]  = !job_start && data_candidate[lane];
    assign stage_kind[lane]  = job_start ? KIND_START : (data_candidate[lane] ? KIND_DATA : KIND_END);
  end

  drw_lane_stage u_lane0_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (stage_valid[0]),
    .in_kind    (stage_kind[0]),
    .in_data    (head0_data),
    .in_offset  (head0_offset),
    .in_mask0   (stage_is_data[0] ? head0_mask0 : 32'd0),
    .in_mask1   (stage_is_data[0] ? head0_mask1 : 32'd0),
    .in_row     (head0_row),
    .in_slice0  (head0_slice0),
    .in_tile0   (head0_tile0),
    .in_slice1  (head0_slice1),
    .in_tile1   (head0_tile1),
    .out_valid  (lane0_valid),
    .out_kind   (lane0_kind),
    .out_data   (lane0_data),
    .out_offset (lane0_offset),
    .out_mask0  (lane0_mask0),
    .out_mask1  (lane0_mask1),
    .out_row    (lane0_row),
    .out_slice0 (lane0_slice0),
    .out_tile0  (lane0_tile0),
    .out_slice1 (lane0_slice1),
    .out_tile1  (lane0_tile1)
  );

  drw_lane_stage u_lane1_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (stage_valid[1]),
    .in_kind    (stage_kind[1]),
    .in_data    (head1_data),
    .in_offset  (head1_offset),
    .in_mask0   (stage_is_data[1] ? head1_mask0 : 32'd0),
    .in_mask1   (stage_is_data[1] ? head1_mask1 : 32'd0),
    .in_row     (head1_row),
    .in_slice0  (head1_slice0),
    .in_tile0   (head1_tile0),
    .in_slice1  (head1_slice1),
    .in_tile1   (head1_tile1),
    .out_valid  (lane1_valid),
    .out_kind   (lane1_kind),
    .out_data   (lane1_data),
    .out_offset (lane1_offset),
    .out_mask0  (lane1_mask0),
    .out_mask1  (lane1_mask1),
    .out_row    (lane1_row),
    .out_slice0 (lane1_slice0),
    .out_tile0  (lane1_tile0),
    .out_slice1 (lane1_slice1),
    .out_tile1  (lane1_tile1)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  property p_start_alone;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) job_start |-> (!head_valid[0] && !head_valid[1]);
  endproperty
  assert property (p_start_alone);

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check
    for (genvar lane = 0; lane < 2; lane++) begin : g_term_check
      logic direct_take_a;
      logic direct_take_b;
      logic direct_match_a;
      logic direct_match_b;

      assign direct_take_a  = head_valid[lane] && (head_slice0[lane] == 3'(s)) && head_any0[lane];
      assign direct_take_b  = head_valid[lane] && (head_slice1[lane] == 3'(s)) && head_any1[lane];
      assign direct_match_a = open_valid[lane][s] && direct_take_a
                           && (open_tile[lane][s] == head_tile0[lane]) && (open_row[lane][s] == head_row[lane]);
      assign direct_match_b = open_valid[lane][s] && direct_take_b
                           && (open_tile[lane][s] == head_tile1[lane]) && (open_row[lane][s] == head_row1[lane]);

      property p_registered_terms;
        @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
          take_a_q[lane][s] == direct_take_a && take_b_q[lane][s] == direct_take_b
          && match_a_q[lane][s] == direct_match_a && match_b_q[lane][s] == direct_match_b
          && (!direct_match_a || fill_a_q[lane][s] == &(head_mask0[lane] | open_mask[lane][s]))
          && (!direct_match_b || fill_b_q[lane][s] == &(head_mask1[lane] | open_mask[lane][s]));
      endproperty
      assert property (p_registered_terms);
    end

    property p_buffer_bound;
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) used_q[s] <= BUFFER_UNITS;
    endproperty
    assert property (p_buffer_bound);

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_check
      property p_hold_stops_slot;
        @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (hold_late[s] && piece[lane][s]) |-> !go[lane];
      endproperty
      assert property (p_hold_stops_slot);

      // The hold seen here left the slice two register stages ago (at the top,
      // one of them may lie outside this unit), one cycle after its free count
      // reached the reserve, so ready is low by cycle 4.
      property p_ready_loop;
        @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (hold_late[s] && piece[lane][s]) |=> !port_ready[lane];
      endproperty
      assert property (p_ready_loop);
    end
  end

endmodule
