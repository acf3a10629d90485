// ----------------------------------------------------------------------------
// slice_scan_tb.sv  Scan shift of the routed slice netlist
// ----------------------------------------------------------------------------

module slice_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Functional inputs stay open: in shift every scan flop takes SI and every
  // clock gate is enabled by scan_en.
  junco_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .bist_en  (1'b0),
    .slice_id (3'd0)
  );

  scan_flush #(.WIDTH(4)) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
