// ----------------------------------------------------------------------------
// drw_apb_regs.sv  APB register file in the apb_clk domain
// ----------------------------------------------------------------------------

module drw_apb_regs #(
  parameter int NUM_SLICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Commands to the core
  output logic        job_toggle,
  output logic        bist_toggle,
  output logic        clear_toggle,
  input  logic        job_ack,
  input  logic        bist_ack,
  input  logic        clear_ack,
  input  logic        core_ready,

  // Status from the core, synchronised
  input  logic        job_busy,
  input  logic        job_done,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        start_refused,
  input  logic        window_err,
  input  logic        beat_err,
  input  logic [7:0]  bist_result,

  // Job registers
  output logic [39:8] surf_base,
  output logic [15:0] window,
  output logic [39:6] md_base
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_NUM_SLICES   = 12'h004;
  localparam logic [11:0] ADDR_CONTROL      = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_SURF_BASE_LO = 12'h010;
  localparam logic [11:0] ADDR_SURF_BASE_HI = 12'h014;
  localparam logic [11:0] ADDR_WINDOW       = 12'h018;
  localparam logic [11:0] ADDR_MD_BASE_LO   = 12'h01C;
  localparam logic [11:0] ADDR_MD_BASE_HI   = 12'h020;
  localparam logic [11:0] ADDR_BIST_RESULT  = 12'h024;

  localparam logic [31:0] ID_VALUE          = 32'h4A44_5257;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic write_access;
  logic pready_q;
  logic job_unacked;
  logic bist_unacked;
  logic job_pending;
  logic bist_pending;
  logic clear_pending;
  logic config_locked;

  // A transfer completes only with pready, which is low from the cycle in
  // which the synchronised reset falls until the logic has left reset. A
  // transfer that would complete at the edge that resets the register file
  // is therefore held over the reset and acts once, after it.
  assign pready        = pready_q && rst_n;
  assign write_access  = psel && penable && pwrite && pready;
  assign job_unacked   = (job_toggle != job_ack);
  assign bist_unacked  = (bist_toggle != bist_ack);
  assign job_pending   = job_unacked && core_ready;
  assign bist_pending  = bist_unacked && core_ready;
  assign clear_pending = (clear_toggle != clear_ack);
  assign config_locked = job_busy || job_pending;

  // ==========================================================================
  // Commands
  // ==========================================================================

  // A command toggle flips once per accepted command. While the core is out
  // of service the toggles are returned to zero, which is the value the
  // core side assumes after its own reset. The snapshot that first shows
  // the core out of service carries the starts it took before, so a start
  // still unacknowledged then was never taken and is refused.
  logic refused_local;
  logic core_was_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_was_ready <= 1'b1;
    end else begin
      core_was_ready <= core_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_toggle    <= 1'b0;
      bist_toggle   <= 1'b0;
      clear_toggle  <= 1'b0;
      refused_local <= 1'b0;
    end else if (!core_ready) begin
      job_toggle    <= 1'b0;
      bist_toggle   <= 1'b0;
      clear_toggle  <= 1'b0;
      if (core_was_ready && (job_unacked || bist_unacked)) begin
        refused_local <= 1'b1;
      end
      if (write_access && paddr == ADDR_CONTROL && (pwdata[0] || pwdata[1])) begin
        refused_local <= 1'b1;
      end
    end else if (write_access && paddr == ADDR_CONTROL) begin
      if (pwdata[2]) begin
        refused_local <= 1'b0;
        if (!clear_pending) begin
          clear_toggle <= !clear_toggle;
        end
      end

      if (pwdata[0]) begin
        if (job_pending) begin
          refused_local <= 1'b1;
        end else begin
          job_toggle <= !job_toggle;
        end
      end

      if (pwdata[1]) begin
        if (bist_pending) begin
          refused_local <= 1'b1;
        end else begin
          bist_toggle <= !bist_toggle;
        end
      end
    end
  end

  // ==========================================================================
  // Job registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surf_base <= '0;
      window    <= '0;
      md_base   <= '0;
    end else if (write_access && !config_locked) begin
      case (paddr)
        ADDR_SURF_BASE_LO: surf_base[31:8]  <= pwdata[31:8];
        ADDR_SURF_BASE_HI: surf_base[39:32] <= pwdata[7:0];
        ADDR_WINDOW:       window           <= pwdata[15:0];
        ADDR_MD_BASE_LO:   md_base[31:6]    <= pwdata[31:6];
        ADDR_MD_BASE_HI:   md_base[39:32]   <= pwdata[7:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A start in flight reads as busy, so that software polling STATUS right
  // after the write never sees the previous job's done flag.
  logic [31:0] status_word;
  logic [31:0] read_word;

  always_comb begin
    status_word     = '0;
    status_word[0]  = job_busy || job_pending;
    status_word[1]  = job_done && !job_pending;
    status_word[2]  = bist_busy || bist_pending;
    status_word[3]  = bist_done && !bist_pending;
    status_word[4]  = bist_fail && !bist_pending;
    status_word[5]  = !core_ready;
    status_word[8]  = start_refused || refused_local;
    status_word[9]  = window_err;
    status_word[10] = beat_err;
  end

  always_comb begin
    case (paddr)
      ADDR_ID:           read_word = ID_VALUE;
      ADDR_NUM_SLICES:   read_word = 32'(NUM_SLICES);
      ADDR_STATUS:       read_word = status_word;
      ADDR_SURF_BASE_LO: read_word = {surf_base[31:8], 8'h00};
      ADDR_SURF_BASE_HI: read_word = {24'h0, surf_base[39:32]};
      ADDR_WINDOW:       read_word = {16'h0, window};
      ADDR_MD_BASE_LO:   read_word = {md_base[31:6], 6'h00};
      ADDR_MD_BASE_HI:   read_word = {24'h0, md_base[39:32]};
      ADDR_BIST_RESULT:  read_word = {24'h0, bist_result};
      default:           read_word = '0;
    endcase
  end

  // prdata is registered in the setup phase, so the access phase needs no
  // wait state. An access whose setup phase fell into the reset is waited
  // until the logic is out of reset, and its data is loaded in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata   <= '0;
      pready_q <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      if (psel && (!penable || !pready_q)) begin
        prdata <= read_word;
      end
    end
  end

  assign pslverr = 1'b0;

endmodule
