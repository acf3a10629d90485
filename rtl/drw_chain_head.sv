// ----------------------------------------------------------------------------
// drw_chain_head.sv  West heads of the write and request chains
// ----------------------------------------------------------------------------

module drw_chain_head #(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,

  // Write chain
  output logic         chain_valid,
  output logic [2:0]   chain_owner,
  output logic         chain_kind,
  output logic [2:0]   chain_slice,
  output logic [1:0]   chain_index,
  output logic [11:0]  chain_tile,
  output logic [63:0]  chain_strb,
  output logic [511:0] chain_data,

  // Metadata request chain
  output logic         mdreq_valid,
  output logic [2:0]   mdreq_slice,
  output logic [7:0]   mdreq_word
);

  // ==========================================================================
  // Owner rotation
  // ==========================================================================

  // The owner only moves when slice 0 takes the slot, so the rotation seen
  // by the slices has no gaps across a stall. Slice 0 takes the slot in
  // every cycle in which its stall, registered here at the pin, is low.
  logic [2:0] owner_q;
  logic       stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_q <= '0;
    end else if (!stall_q) begin
      if (owner_q == 3'(NUM_SLICES - 1)) begin
        owner_q <= '0;
      end else begin
        owner_q <= owner_q + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Empty slots
  // ==========================================================================

  assign chain_valid = 1'b0;
  assign chain_owner = owner_q;
  assign chain_kind  = 1'b0;
  assign chain_slice = '0;
  assign chain_index = '0;
  assign chain_tile  = '0;
  assign chain_strb  = '0;
  assign chain_data  = '0;

  assign mdreq_valid = 1'b0;
  assign mdreq_slice = '0;
  assign mdreq_word  = '0;

endmodule
