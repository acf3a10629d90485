// ----------------------------------------------------------------------------
// drw_write_port.sv  East end of the write chain and the write port
// ----------------------------------------------------------------------------

module drw_write_port #(
  parameter int NUM_SLICES = 8,
  parameter int DEPTH      = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Chain end
  input  logic         chain_valid,
  input  logic         chain_kind,
  input  logic [2:0]   chain_slice,
  input  logic [1:0]   chain_index,
  input  logic [11:0]  chain_tile,
  input  logic [63:0]  chain_strb,
  input  logic [511:0] chain_data,

  // Job
  input  logic [39:8]  surf_base,
  input  logic [39:6]  md_base,
  output logic         port_empty,

  // Stall register
  output logic         stall_q,

  // Write port
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [39:0]  wr_addr,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_strb
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PTR_BITS   = $clog2(DEPTH);

  // ==========================================================================
  // Chain end
  // ==========================================================================

  // The last slice passes its chain register east in every cycle in which
  // its pin register of stall_q is low. stall_mirror repeats that register,
  // so a beat is taken exactly once. The slice registers its chain outputs,
  // so the beat goes straight to the merge register.
  logic         stall_mirror;
  logic         e1_valid;
  logic         e1_kind;
  logic [2:0]   e1_slice;
  logic [1:0]   e1_index;
  logic [11:0]  e1_tile;
  logic [63:0]  e1_strb;
  logic [511:0] e1_data;

  assign e1_valid = chain_valid && !stall_mirror;
  assign e1_kind  = chain_kind;
  assign e1_slice = chain_slice;
  assign e1_index = chain_index;
  assign e1_tile  = chain_tile;
  assign e1_strb  = chain_strb;
  assign e1_data  = chain_data;

  // ==========================================================================
  // Tile number and word placement
  // ==========================================================================

  // TILE: number = tile*N + slice. META: number = word w, whose 64 B line is
  // w >> 3 and whose position in the line is w[2:0].
  logic [11:0]  product_source;
  logic [14:0]  e1_number;
  logic [2:0]   e1_position;
  logic [63:0]  placed_strb;
  logic [511:0] placed_data;

  assign product_source = e1_kind ? {4'b0, e1_tile[7:0]} : e1_tile;
  assign e1_number      = 15'(product_source) * 15'(NUM_SLICES) + 15'(e1_slice);
  assign e1_position    = e1_number[2:0];

  always_comb begin
    if (e1_kind) begin
      for (int j = 0; j < 8; j++) begin
        placed_data[64*j +: 64] = e1_data[63:0];
        placed_strb[8*j +: 8]   = (e1_position == 3'(j)) ? e1_strb[7:0] : 8'h00;
      end
    end else begin
      placed_data = e1_data;
      placed_strb = e1_strb;
    end
  end

  // ==========================================================================
  // Metadata line merge
  // ==========================================================================

  // Every beat passes the merge register. A META beat for the line held there
  // is folded in, anything else pushes the held beat on. A push therefore
  // always follows the arrival of its last beat by one cycle.
  logic         m_valid;
  logic         m_kind;
  logic [14:0]  m_number;
  logic [1:0]   m_index;
  logic [63:0]  m_strb;
  logic [511:0] m_data;
  logic         merge;
  logic         push;
  logic [7:0]   word_load;
  logic [7:0]   word_clk;

  assign merge = e1_valid && m_valid && e1_kind && m_kind
              && (e1_number[14:3] == m_number[14:3]);
  assign push  = m_valid && !merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid && !merge) begin
      m_kind   <= e1_kind;
      m_number <= e1_number;
      m_index  <= e1_index;
      m_strb   <= placed_strb;
    end else if (merge) begin
      m_strb   <= m_strb | placed_strb;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : gen_merge_word
    assign word_load[j] = e1_valid && (!merge || (placed_strb[8*j +: 8] != 8'h00));

    junco_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[j]),
      .test_enable (scan_en),
      .gclk        (word_clk[j])
    );

    logic [63:0] word_q;

    always_ff @(posedge word_clk[j]) begin
      word_q <= placed_data[64*j +: 64];
    end

    assign m_data[64*j +: 64] = word_q;
  end

  // ==========================================================================
  // Address
  // ==========================================================================

  logic [39:6] push_line;
  logic [31:0] surface_tile;
  logic [33:0] md_line;

  assign surface_tile = surf_base + 32'(m_number);
  assign md_line      = md_base + 34'(m_number[14:3]);
  assign push_line    = m_kind ? md_line : {surface_tile, m_index};

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  logic                  load_en;
  logic [COUNT_BITS-1:0] count;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic                  buffer_empty;
  logic                  buffer_full;
  logic                  buffer_write;
  logic                  buffer_read;
  logic [33:0]           entry_line [DEPTH];
  logic [63:0]           entry_strb [DEPTH];
  logic [511:0]          entry_data [DEPTH];

  assign load_en      = wr_ready || !wr_valid;
  assign buffer_empty = (count == '0);
  assign buffer_full  = (count == COUNT_BITS'(DEPTH));
  assign buffer_read  = load_en && !buffer_empty;
  assign buffer_write = push && !(load_en && buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      read_ptr  <= '0;
      write_ptr <= '0;
    end else begin
      if (buffer_write && !buffer_read) begin
        count <= count + 1'b1;
      end else if (buffer_read && !buffer_write) begin
        count <= count - 1'b1;
      end

      if (buffer_write) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end

      if (buffer_read) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // An entry takes every pushed beat at the write pointer, also one that
  // passes straight to the output register and is not counted, so that
  // wr_ready reaches only the output register's clock gates.
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    for (genvar w = 0; w < 8; w++) begin : gen_word
      logic        gated_clk;
      logic [7:0]  strb_q;
      logic [63:0] data_q;

      junco_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && (write_ptr == PTR_BITS'(k))),
        .test_enable (scan_en),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        strb_q <= m_strb[8*w +: 8];
        data_q <= m_data[64*w +: 64];
      end

      assign entry_strb[k][8*w +: 8]   = strb_q;
      assign entry_data[k][64*w +: 64] = data_q;

      if (w == 0) begin : gen_line
        logic [33:0] line_q;

        always_ff @(posedge gated_clk) begin
          line_q <= push_line;
        end

        assign entry_line[k] = line_q;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // wr_ready enables this register directly. The stall register uses the same
  // term, so a receiver that raises ready only after valid still sees the
  // first beat.
  logic        out_load;
  logic [33:0] out_line;

  assign out_load = load_en && (!buffer_empty || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid     <= 1'b0;
      stall_q      <= 1'b0;
      stall_mirror <= 1'b0;
    end else begin
      if (load_en) begin
        wr_valid <= !buffer_empty || push;
      end
      stall_q      <= !load_en;
      stall_mirror <= stall_q;
    end
  end

  // The source of the output register is kept one-hot in registers, one copy
  // for each half of the data (bytes 0 to 31 and 32 to 63), which are placed
  // apart. Bit DEPTH selects the beat being pushed, when the buffer is empty.
  logic [COUNT_BITS-1:0] next_count;
  logic [PTR_BITS-1:0]   next_read_ptr;
  logic [DEPTH:0]        next_source;
  logic [DEPTH:0]        source_low_q;
  logic [DEPTH:0]        source_high_q;
  logic [33:0]           select_line;
  logic [63:0]           select_strb;
  logic [511:0]          select_data;

  always_comb begin
    next_count = count;
    if (buffer_write && !buffer_read) begin
      next_count = count + 1'b1;
    end else if (buffer_read && !buffer_write) begin
      next_count = count - 1'b1;
    end
    next_read_ptr = read_ptr;
    if (buffer_read) begin
      next_read_ptr = (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
    end
    next_source = '0;
    if (next_count == '0) begin
      next_source[DEPTH] = 1'b1;
    end else begin
      next_source[COUNT_BITS'(next_read_ptr)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_low_q  <= (DEPTH+1)'(1) << DEPTH;
      source_high_q <= (DEPTH+1)'(1) << DEPTH;
    end else begin
      source_low_q  <= next_source;
      source_high_q <= next_source;
    end
  end

  always_comb begin
    select_line          = source_low_q[DEPTH] ? push_line : '0;
    select_strb[31:0]    = source_low_q[DEPTH] ? m_strb[31:0] : '0;
    select_strb[63:32]   = source_high_q[DEPTH] ? m_strb[63:32] : '0;
    select_data[255:0]   = source_low_q[DEPTH] ? m_data[255:0] : '0;
    select_data[511:256] = source_high_q[DEPTH] ? m_data[511:256] : '0;
    for (int k = 0; k < DEPTH; k++) begin
      select_line          = select_line | (source_low_q[k] ? entry_line[k] : '0);
      select_strb[31:0]    = select_strb[31:0] | (source_low_q[k] ? entry_strb[k][31:0] : '0);
      select_strb[63:32]   = select_strb[63:32] | (source_high_q[k] ? entry_strb[k][63:32] : '0);
      select_data[255:0]   = select_data[255:0] | (source_low_q[k] ? entry_data[k][255:0] : '0);
      select_data[511:256] = select_data[511:256] | (source_high_q[k] ? entry_data[k][511:256] : '0);
    end
  end

  for (genvar w = 0; w < 8; w++) begin : gen_out_word
    logic        gated_clk;
    logic [7:0]  strb_q;
    logic [63:0] data_q;

    junco_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      strb_q <= select_strb[8*w +: 8];
      data_q <= select_data[64*w +: 64];
    end

    assign wr_strb[8*w +: 8]   = strb_q;
    assign wr_data[64*w +: 64] = data_q;

    if (w == 0) begin : gen_line
      always_ff @(posedge gated_clk) begin
        out_line <= select_line;
      end
    end
  end

  assign wr_addr = {out_line, 6'b0};

  assign port_empty = !chain_valid && !m_valid && buffer_empty && !wr_valid;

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
    !(buffer_write && buffer_full));

  source_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (source_low_q == source_high_q)
    && (source_low_q[DEPTH] == buffer_empty)
    && (buffer_empty || source_low_q[COUNT_BITS'(read_ptr)]));

endmodule
