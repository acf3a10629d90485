// ----------------------------------------------------------------------------
// drw_row_masks.sv  Beat register with the byte masks of both rows
// ----------------------------------------------------------------------------

module drw_row_masks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [4:0]   in_offset,
  input  logic [5:0]   in_count,
  input  logic         in_last,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_mask0,
  output logic [31:0]  out_mask1,
  output logic         out_last
);

  // --------------------------------------------------------------------------
  // Byte masks of row 0 and row 1
  // --------------------------------------------------------------------------

  // The masks are in row byte lanes: byte i of the beat lands in lane
  // (offset + i) mod 32. The data keeps the beat's own byte order, and each
  // slice rotates it by the offset that the lane carries.
  logic [5:0]  end_lane;
  logic [31:0] mask0;
  logic [31:0] mask1;

  assign end_lane = 6'(in_offset) + in_count;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      mask0[j] = (6'(j) >= 6'(in_offset)) && (6'(j) < end_lane);
      mask1[j] = (6'(j + 32) < end_lane);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic slot_gclk;

  junco_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gclk        (slot_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge slot_gclk) begin
    out_data  <= in_data;
    out_mask0 <= mask0;
    out_mask1 <= mask1;
    out_last  <= in_last;
  end

endmodule
