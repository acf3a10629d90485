// ----------------------------------------------------------------------------
// drw_lane_stage.sv  One clock-gated register stage of a lane
// ----------------------------------------------------------------------------

module drw_lane_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [255:0] in_data,
  input  logic [4:0]   in_offset,
  input  logic [31:0]  in_mask0,
  input  logic [31:0]  in_mask1,
  input  logic [2:0]   in_row,
  input  logic [2:0]   in_slice0,
  input  logic [11:0]  in_tile0,
  input  logic [2:0]   in_slice1,
  input  logic [11:0]  in_tile1,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [255:0] out_data,
  output logic [4:0]   out_offset,
  output logic [31:0]  out_mask0,
  output logic [31:0]  out_mask1,
  output logic [2:0]   out_row,
  output logic [2:0]   out_slice0,
  output logic [11:0]  out_tile0,
  output logic [2:0]   out_slice1,
  output logic [11:0]  out_tile1
);

  logic slot_gclk;

  junco_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (slot_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Slot fields keep their last value while the lane is idle
  always_ff @(posedge slot_gclk) begin
    out_kind   <= in_kind;
    out_data   <= in_data;
    out_offset <= in_offset;
    out_mask0  <= in_mask0;
    out_mask1  <= in_mask1;
    out_row    <= in_row;
    out_slice0 <= in_slice0;
    out_tile0  <= in_tile0;
    out_slice1 <= in_slice1;
    out_tile1  <= in_tile1;
  end

endmodule
