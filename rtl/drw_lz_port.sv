// ----------------------------------------------------------------------------
// drw_lz_port.sv  LZ decoder port with skid buffer and beat checks
// ----------------------------------------------------------------------------

module drw_lz_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_open,
  input  logic         advance,

  input  logic         lz_valid,
  output logic         lz_ready,
  input  logic [255:0] lz_data,
  input  logic [39:0]  lz_addr,
  input  logic [5:0]   lz_count,
  input  logic         lz_last,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [39:0]  beat_addr,
  output logic [5:0]   beat_count,
  output logic         beat_last,
  output logic         beat_error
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
  // Buffer entries, loaded from the pins
  // --------------------------------------------------------------------------

  logic [255:0] entry0_data;
  logic [39:0]  entry0_addr;
  logic [5:0]   entry0_count;
  logic         entry0_last;
  logic [255:0] entry1_data;
  logic [39:0]  entry1_addr;
  logic [5:0]   entry1_count;
  logic         entry1_last;
  logic         entry0_gclk;
  logic         entry1_gclk;

  logic [1:0]   used_q;
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic         last_taken_q;

  logic         push;
  logic         pop;
  logic [1:0]   used_next;
  logic         last_next;

  assign push = lz_valid && lz_ready;

  junco_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push && !write_ptr_q),
    .test_enable (scan_en),
    .gclk        (entry0_gclk)
  );

  junco_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push && write_ptr_q),
    .test_enable (scan_en),
    .gclk        (entry1_gclk)
  );

  always_ff @(posedge entry0_gclk) begin
    entry0_data  <= lz_data;
    entry0_addr  <= lz_addr;
    entry0_count <= lz_count;
    entry0_last  <= lz_last;
  end

  always_ff @(posedge entry1_gclk) begin
    entry1_data  <= lz_data;
    entry1_addr  <= lz_addr;
    entry1_count <= lz_count;
    entry1_last  <= lz_last;
  end

  // --------------------------------------------------------------------------
  // Head of the buffer and beat checks
  // --------------------------------------------------------------------------

  logic [5:0] head_count;
  logic       head_last;
  logic       head_too_long;
  logic       head_empty_without_last;
  logic       head_bad;

  assign head_count              = read_ptr_q ? entry1_count : entry0_count;
  assign head_last               = read_ptr_q ? entry1_last : entry0_last;
  assign head_too_long           = head_count > 6'd32;
  assign head_empty_without_last = (head_count == 6'd0) && !head_last;
  assign head_bad                = head_too_long || head_empty_without_last;

  // A bad beat that carries last still ends the decoder's share, as an empty last
  assign beat_valid = (used_q != 2'd0) && !(head_bad && !head_last);
  assign beat_data  = read_ptr_q ? entry1_data : entry0_data;
  assign beat_addr  = read_ptr_q ? entry1_addr : entry0_addr;
  assign beat_count = head_too_long ? 6'd0 : head_count;
  assign beat_last  = head_last;

  assign pop = advance && (used_q != 2'd0);

  // --------------------------------------------------------------------------
  // Pointers, ready and the last flag
  // --------------------------------------------------------------------------

  // Both fills are formed ahead of the distributor's late advance, which
  // then only selects between them.
  logic [1:0] used_kept;
  logic [1:0] used_popped;

  assign used_kept   = used_q + 2'(push);
  assign used_popped = used_kept - 2'(used_q != 2'd0);
  assign used_next   = advance ? used_popped : used_kept;
  assign last_next   = last_taken_q || (push && lz_last);

  // Ready falls in the cycle after the lane's head slot was held, whatever
  // the fill, so the ready loop of the specification stays at 4 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q       <= 2'd0;
      write_ptr_q  <= 1'b0;
      read_ptr_q   <= 1'b0;
      last_taken_q <= 1'b0;
      lz_ready     <= 1'b0;
      beat_error   <= 1'b0;
    end else begin
      used_q       <= used_next;
      write_ptr_q  <= write_ptr_q ^ push;
      read_ptr_q   <= read_ptr_q ^ pop;
      last_taken_q <= job_open && last_next;
      lz_ready     <= advance && job_open && !last_next && (used_popped <= 2'd1);
      beat_error   <= pop && head_bad;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  property p_no_overrun;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) push |-> (used_q != 2'd2);
  endproperty
  assert property (p_no_overrun);

  property p_ready_follows_hold;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !advance |=> !lz_ready;
  endproperty
  assert property (p_ready_follows_hold);

endmodule
