// ----------------------------------------------------------------------------
// drw_stall_tree.sv  Equal-latency metadata stall across the strip
// ----------------------------------------------------------------------------

module drw_stall_tree #(
  parameter int NUM_SLICES  = 8,
  parameter int STAGES      = 3,
  parameter int SLICE_DELAY = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  md_stall_q,
  output logic [NUM_SLICES-1:0] slice_mdreq_stall,
  output logic                  east_md_stall
);

  // A separate register chain feeds every destination, so each chain can be
  // placed along its own route. The copies are equal by construction and
  // must be kept apart in synthesis.

  // ==========================================================================
  // Slice taps
  // ==========================================================================

  for (genvar k = 0; k < NUM_SLICES; k++) begin : gen_slice
    logic [STAGES-1:0] md_pipe;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        md_pipe <= '0;
      end else begin
        md_pipe <= {md_pipe[STAGES-2:0], md_stall_q};
      end
    end

    assign slice_mdreq_stall[k] = md_pipe[STAGES-1];
  end

  // ==========================================================================
  // East end tap
  // ==========================================================================

  // This copy also counts the slice's own input register, so that it
  // matches the cycle in which the request chain registers hold.
  localparam int LOCAL_STAGES = STAGES + SLICE_DELAY;

  logic [LOCAL_STAGES-1:0] east_md_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_md_pipe <= '0;
    end else begin
      east_md_pipe <= {east_md_pipe[LOCAL_STAGES-2:0], md_stall_q};
    end
  end

  assign east_md_stall = east_md_pipe[LOCAL_STAGES-1];

endmodule
