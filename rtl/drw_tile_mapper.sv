// ----------------------------------------------------------------------------
// drw_tile_mapper.sv  Byte masks, tile, slice and window of a beat
// ----------------------------------------------------------------------------

module drw_tile_mapper #(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic [39:8]  job_base,
  input  logic [15:0]  job_window,

  // Beat at the head of the port
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [39:0]  in_addr,
  input  logic [5:0]   in_count,
  input  logic         in_last,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [4:0]   out_offset,
  output logic [31:0]  out_mask0,
  output logic [31:0]  out_mask1,
  output logic         out_any0,
  output logic         out_any1,
  output logic         out_full0,
  output logic         out_full1,
  output logic [2:0]   out_row,
  output logic [2:0]   out_slice0,
  output logic [11:0]  out_tile0,
  output logic [2:0]   out_slice1,
  output logic [11:0]  out_tile1,
  output logic         out_last,
  output logic         window_error,

  // Slot that the output register takes at the next advance
  output logic         ahead_valid,
  output logic [31:0]  ahead_mask0,
  output logic [31:0]  ahead_mask1,
  output logic         ahead_any0,
  output logic         ahead_any1,
  output logic [2:0]   ahead_row,
  output logic [2:0]   ahead_slice0,
  output logic [11:0]  ahead_tile0,
  output logic [2:0]   ahead_slice1,
  output logic [11:0]  ahead_tile1
);

  // --------------------------------------------------------------------------
  // Division constants
  // --------------------------------------------------------------------------

  // q = (t * MULTIPLIER) >> SHIFT is exact for every 15-bit t at N = 6 and 7
  localparam int MULTIPLIER = (NUM_SLICES == 6) ? 21846 : (NUM_SLICES == 7) ? 37450 : 1;
  localparam int SHIFT      = (NUM_SLICES == 6) ? 17    : (NUM_SLICES == 7) ? 18    : 3;

  // --------------------------------------------------------------------------
  // Adder
  // --------------------------------------------------------------------------

  // Parallel-prefix adder, written out because synthesis maps "+" to a ripple
  // adder wherever it sees slack, and that slack is gone once placed.
  function automatic logic [33:0] prefix_add (
    input logic [33:0] a,
    input logic [33:0] b,
    input logic        carry_in
  );
    logic [33:0] propagate;
    logic [33:0] group_generate;
    logic [33:0] group_propagate;
    logic [33:0] next_generate;
    logic [33:0] next_propagate;
    propagate          = a ^ b;
    group_generate     = a & b;
    group_generate[0]  = group_generate[0] | (propagate[0] & carry_in);
    group_propagate    = propagate;
    for (int span = 1; span < 34; span = span * 2) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = span; i < 34; i++) begin
        next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    return propagate ^ {group_generate[32:0], carry_in};
  endfunction

  // --------------------------------------------------------------------------
  // Window bounds, derived once per job
  // --------------------------------------------------------------------------

  // A row is inside the window when low <= tile address < high. Row 1 of a
  // slot that starts in row 7 lies in the next tile, so its bounds are one
  // lower. The job registers come from the job control across the strip, so
  // they are copied here first and the adders get a cycle of their own. They
  // change only while the ports are closed, at least four cycles before the
  // first beat, so the bounds are ready by the time it reaches the slot
  // register (p_bounds_settled).
  logic [39:8] base_q;
  logic [15:0] window_q;

  always_ff @(posedge clk) begin
    base_q   <= job_base;
    window_q <= job_window;
  end

  logic signed [33:0] low_row0_q;
  logic signed [33:0] low_row1_q;
  logic signed [33:0] high_row0_q;
  logic signed [33:0] high_row1_q;

  always_ff @(posedge clk) begin
    low_row0_q  <= $signed({2'b00, base_q});
    low_row1_q  <= $signed({2'b00, base_q}) - 34'sd1;
    high_row0_q <= $signed(prefix_add({2'b00, base_q}, 34'(window_q), 1'b0));
    high_row1_q <= $signed(prefix_add({2'b00, base_q}, 34'(window_q - 16'd1), 1'b0));
  end

  // --------------------------------------------------------------------------
  // Byte masks of row 0 and row 1
  // --------------------------------------------------------------------------

  // The masks are in row byte lanes: byte i of the beat lands in lane
  // (offset + i) mod 32. The data keeps the beat's own byte order, and each
  // slice rotates it by the offset that the lane carries.
  logic [4:0]  offset;
  logic [5:0]  end_lane;
  logic [31:0] mask0;
  logic [31:0] mask1;

  assign offset   = in_addr[4:0];
  assign end_lane = 6'(offset) + in_count;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      mask0[j] = (6'(j) >= 6'(offset)) && (6'(j) < end_lane);
      mask1[j] = (6'(j + 32) < end_lane);
    end
  end

  // --------------------------------------------------------------------------
  // Relative tile of both rows
  // --------------------------------------------------------------------------

  logic [2:0]  row;
  logic [14:0] tile0;
  logic [14:0] tile1;

  assign row   = in_addr[7:5];
  assign tile0 = 15'(prefix_add(34'(in_addr[22:8]), ~34'(low_row0_q[14:0]), 1'b1));
  assign tile1 = (row == 3'd7) ? 15'(prefix_add(34'(in_addr[22:8]), ~34'(low_row1_q[14:0]), 1'b1))
                               : tile0;

  // --------------------------------------------------------------------------
  // Window check
  // --------------------------------------------------------------------------

  // Each bound is checked by the sign of a difference, which fits in 34 bits
  // for every tile address and bound.
  function automatic logic below (
    input logic [33:0] a,
    input logic [33:0] b
  );
    return 1'(prefix_add(a, ~b, 1'b1) >> 33);
  endfunction

  logic [33:0] tile_addr;
  logic        inside_row0;
  logic        inside_row1;

  assign tile_addr   = {2'b00, in_addr[39:8]};
  assign inside_row0 = !below(tile_addr, low_row0_q) && below(tile_addr, high_row0_q);
  assign inside_row1 = (row == 3'd7) ? (!below(tile_addr, low_row1_q) && below(tile_addr, high_row1_q))
                                     : inside_row0;

  // --------------------------------------------------------------------------
  // Quotient and remainder
  // --------------------------------------------------------------------------

  function automatic logic [63:0] compress3 (
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Carry-save reduction of the set bits of MULTIPLIER, at most eight rows
  function automatic logic [63:0] product_rows (input logic [14:0] t);
    logic [31:0] rows [8];
    logic [63:0] level_a;
    logic [63:0] level_b;
    logic [63:0] level_c;
    logic [63:0] level_d;
    logic [63:0] level_e;
    logic [63:0] level_f;
    int          used;
    used = 0;
    for (int k = 0; k < 8; k++) begin
      rows[k] = 32'd0;
    end
    for (int i = 0; i < 16; i++) begin
      if (MULTIPLIER[i] && (used < 8)) begin
        rows[used] = 32'(t) << i;
        used = used + 1;
      end
    end
    level_a = compress3(rows[0], rows[1], rows[2]);
    level_b = compress3(rows[3], rows[4], rows[5]);
    level_c = compress3(level_a[31:0], level_a[63:32], level_b[31:0]);
    level_d = compress3(level_b[63:32], rows[6], rows[7]);
    level_e = compress3(level_c[31:0], level_c[63:32], level_d[31:0]);
    level_f = compress3(level_e[31:0], level_e[63:32], level_d[63:32]);
    return level_f;
  endfunction

  logic [11:0] quotient0;
  logic [11:0] quotient1;
  logic [2:0]  remainder0;
  logic [2:0]  remainder1;

  if (NUM_SLICES == 8) begin : g_shift
    assign quotient0  = tile0[14:3];
    assign quotient1  = tile1[14:3];
    assign remainder0 = tile0[2:0];
    assign remainder1 = tile1[2:0];
  end else begin : g_multiply
    logic [63:0] rows0;
    logic [63:0] rows1;
    logic [33:0] product0;
    logic [33:0] product1;

    assign rows0      = product_rows(tile0);
    assign rows1      = product_rows(tile1);
    assign product0   = prefix_add(34'(rows0[31:0]), 34'(rows0[63:32]), 1'b0);
    assign product1   = prefix_add(34'(rows1[31:0]), 34'(rows1[63:32]), 1'b0);
    assign quotient0  = 12'(product0 >> SHIFT);
    assign quotient1  = 12'(product1 >> SHIFT);
    assign remainder0 = tile0[2:0] - 3'(quotient0[2:0] * 3'(NUM_SLICES));
    assign remainder1 = tile1[2:0] - 3'(quotient1[2:0] * 3'(NUM_SLICES));
  end

  // --------------------------------------------------------------------------
  // Slot register, rows outside the window dropped
  // --------------------------------------------------------------------------

  logic        drop;
  logic [31:0] kept0;
  logic [31:0] kept1;

  assign kept0 = inside_row0 ? mask0 : 32'd0;
  assign kept1 = inside_row1 ? mask1 : 32'd0;

  assign drop = ((mask0 != 32'd0) && !inside_row0) || ((mask1 != 32'd0) && !inside_row1);

  logic         slot_valid;
  logic [255:0] slot_data;
  logic [4:0]   slot_offset;
  logic [31:0]  slot_mask0;
  logic [31:0]  slot_mask1;
  logic         slot_any0;
  logic         slot_any1;
  logic         slot_full0;
  logic         slot_full1;
  logic [2:0]   slot_row;
  logic [2:0]   slot_slice0;
  logic [11:0]  slot_tile0;
  logic [2:0]   slot_slice1;
  logic [11:0]  slot_tile1;
  logic         slot_last;
  logic         slot_gclk;

  junco_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gclk        (slot_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= 1'b0;
      window_error <= 1'b0;
    end else begin
      if (advance) begin
        slot_valid <= in_valid;
      end
      window_error <= advance && in_valid && drop;
    end
  end

  // The mask summaries ride with the slot to keep them out of the
  // distributor's one-cycle loop.
  always_ff @(posedge slot_gclk) begin
    slot_data   <= in_data;
    slot_offset <= offset;
    slot_mask0  <= kept0;
    slot_mask1  <= kept1;
    slot_any0   <= kept0 != 32'd0;
    slot_any1   <= kept1 != 32'd0;
    slot_full0  <= &kept0;
    slot_full1  <= &kept1;
    slot_row    <= row;
    slot_slice0 <= remainder0;
    slot_tile0  <= quotient0;
    slot_slice1 <= remainder1;
    slot_tile1  <= quotient1;
    slot_last   <= in_last;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The distributor reads the next slot straight from the slot registers,
  // so the division stays out of its slot terms.
  assign ahead_valid  = slot_valid;
  assign ahead_mask0  = slot_mask0;
  assign ahead_mask1  = slot_mask1;
  assign ahead_any0   = slot_any0;
  assign ahead_any1   = slot_any1;
  assign ahead_row    = slot_row;
  assign ahead_slice0 = slot_slice0;
  assign ahead_tile0  = slot_tile0;
  assign ahead_slice1 = slot_slice1;
  assign ahead_tile1  = slot_tile1;

  logic output_gclk;

  junco_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance && slot_valid),
    .test_enable (scan_en),
    .gclk        (output_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= slot_valid;
    end
  end

  always_ff @(posedge output_gclk) begin
    out_data   <= slot_data;
    out_offset <= slot_offset;
    out_mask0  <= slot_mask0;
    out_mask1  <= slot_mask1;
    out_any0   <= slot_any0;
    out_any1   <= slot_any1;
    out_full0  <= slot_full0;
    out_full1  <= slot_full1;
    out_row    <= slot_row;
    out_slice0 <= slot_slice0;
    out_tile0  <= slot_tile0;
    out_slice1 <= slot_slice1;
    out_tile1  <= slot_tile1;
    out_last   <= slot_last;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks are armed once reset has been seen, so that a random state
  // before the first reset is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The bounds take two cycles from the job registers, so a beat may reach
  // the slot register only when both have held for two cycles.
  property p_bounds_settled;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (advance && in_valid) |-> ($stable(job_base) && $stable(job_window)
                                   && $past($stable(job_base)) && $past($stable(job_window)));
  endproperty
  assert property (p_bounds_settled);

endmodule
