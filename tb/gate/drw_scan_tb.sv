// ----------------------------------------------------------------------------
// drw_scan_tb.sv  Scan shift of the top netlist and its slices
// ----------------------------------------------------------------------------

module drw_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int SLICES = 6;

  localparam int WIDTH = 4 * SLICES + 4;

  logic             clk;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;

  // test_mode puts the APB domain on clk, so apb_clk stays low
  junco_drw dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .apb_clk   (1'b0),
    .apb_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_flush #(.WIDTH(WIDTH)) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
