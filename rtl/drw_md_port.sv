// ----------------------------------------------------------------------------
// drw_md_port.sv  Metadata read port at the east end
// ----------------------------------------------------------------------------

module drw_md_port #(
  parameter int NUM_SLICES = 8,
  parameter int DEPTH      = 7,
  parameter int D_FILL     = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [39:6] md_base,

  // Request chain end
  input  logic        mdreq_valid,
  input  logic [2:0]  mdreq_slice,
  input  logic [7:0]  mdreq_word,
  input  logic        east_md_stall,
  output logic        md_stall_q,

  // Response chain head
  output logic        mdrsp_valid,
  output logic [2:0]  mdrsp_slice,
  output logic [63:0] mdrsp_data,

  // Read port
  output logic        md_req_valid,
  input  logic        md_req_ready,
  output logic [39:0] md_req_addr,
  input  logic        md_rsp_valid,
  output logic        md_rsp_ready,
  input  logic [63:0] md_rsp_data,

  output logic        port_empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int TAG_BITS   = $clog2(NUM_SLICES * D_FILL);
  localparam int TAG_DEPTH  = 2 ** TAG_BITS;

  // ==========================================================================
  // Request capture and word number
  // ==========================================================================

  logic        e1_valid;
  logic [2:0]  e1_slice;
  logic [7:0]  e1_word;
  logic        e2_valid;
  logic [2:0]  e2_slice;
  logic [10:0] e2_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      e1_valid <= mdreq_valid && !east_md_stall;
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_slice  <= mdreq_slice;
    e1_word   <= mdreq_word;
    e2_slice  <= e1_slice;
    e2_number <= 11'(e1_word) * 11'(NUM_SLICES) + 11'(e1_slice);
  end

  logic [39:3] push_word;

  assign push_word = {md_base, 3'b0} + 37'(e2_number);

  // ==========================================================================
  // Request buffer
  // ==========================================================================

  // Every request is written into the buffer, whatever md_req_ready does, and
  // one that finds the buffer empty also passes straight to the request
  // register. Its entry is then dropped at once, so ready reaches only the
  // request register and the read side.
  logic                  load_en;
  logic [COUNT_BITS-1:0] count;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic                  buffer_empty;
  logic                  buffer_full;
  logic                  buffer_read;
  logic [36:0]           entry_word  [DEPTH];
  logic [2:0]            entry_slice [DEPTH];

  assign load_en      = md_req_ready || !md_req_valid;
  assign buffer_empty = (count == '0);
  assign buffer_full  = (count == COUNT_BITS'(DEPTH));
  assign buffer_read  = load_en && (!buffer_empty || e2_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      read_ptr  <= '0;
      write_ptr <= '0;
    end else begin
      if (e2_valid && !buffer_read) begin
        count <= count + 1'b1;
      end else if (buffer_read && !e2_valid) begin
        count <= count - 1'b1;
      end

      if (e2_valid) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end

      if (buffer_read) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e2_valid) begin
      entry_word[write_ptr]  <= push_word;
      entry_slice[write_ptr] <= e2_slice;
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  // md_req_ready enables the request register through its clock gate, as
  // wr_ready does on the write port. A registered ready could not decide the
  // transfer.
  logic        out_clk;
  logic [36:0] out_word;
  logic [2:0]  out_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_req_valid <= 1'b0;
      md_stall_q   <= 1'b0;
    end else begin
      if (load_en) begin
        md_req_valid <= !buffer_empty || e2_valid;
      end
      md_stall_q <= !load_en;
    end
  end

  junco_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (buffer_read),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!buffer_empty) begin
      out_word  <= entry_word[read_ptr];
      out_slice <= entry_slice[read_ptr];
    end else begin
      out_word  <= push_word;
      out_slice <= e2_slice;
    end
  end

  assign md_req_addr = {out_word, 3'b0};

  // ==========================================================================
  // Tag buffer
  // ==========================================================================

  // Responses come back in request order, so the slice of every accepted
  // request is queued and matched to the next response.
  logic [2:0]          tag_slice [TAG_DEPTH];
  logic [TAG_BITS-1:0] tag_write_ptr;
  logic [TAG_BITS-1:0] tag_read_ptr;
  logic [TAG_BITS:0]   tag_count;
  logic                tag_push;
  logic                tag_pop;

  logic                rsp_valid_q;
  logic [63:0]         rsp_data_q;

  assign tag_push = md_req_valid && md_req_ready;
  assign tag_pop  = rsp_valid_q && (tag_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_ptr <= '0;
      tag_read_ptr  <= '0;
      tag_count     <= '0;
    end else begin
      if (tag_push) begin
        tag_write_ptr <= tag_write_ptr + 1'b1;
      end
      if (tag_pop) begin
        tag_read_ptr <= tag_read_ptr + 1'b1;
      end
      if (tag_push && !tag_pop) begin
        tag_count <= tag_count + 1'b1;
      end else if (tag_pop && !tag_push) begin
        tag_count <= tag_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_slice[tag_write_ptr] <= out_slice;
    end
  end

  // ==========================================================================
  // Response path
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_rsp_ready <= 1'b0;
      rsp_valid_q  <= 1'b0;
      mdrsp_valid  <= 1'b0;
    end else begin
      md_rsp_ready <= 1'b1;
      rsp_valid_q  <= md_rsp_valid && md_rsp_ready;
      mdrsp_valid  <= tag_pop;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q  <= md_rsp_data;
    mdrsp_slice <= tag_slice[tag_read_ptr];
    mdrsp_data  <= rsp_data_q;
  end

  assign port_empty = !e1_valid && !e2_valid && buffer_empty && !md_req_valid
                   && (tag_count == '0) && !rsp_valid_q && !mdrsp_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks are armed once reset has been seen, so that a random state
  // before the first reset is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  overflow_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(e2_valid && buffer_full));

  tag_overflow_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(tag_push && !tag_pop && tag_count == (TAG_BITS+1)'(TAG_DEPTH)));

  orphan_response_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(rsp_valid_q && tag_count == '0));

endmodule
