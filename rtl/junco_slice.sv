// ----------------------------------------------------------------------------
// junco_slice.sv  Slice partition with staging, packing and metadata
// ----------------------------------------------------------------------------

module junco_slice (
  input  logic           clk,
  input  logic           rst_n,

  // Test
  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out,

  input  logic [2:0]     slice_id,

  // Lane 0, west edge in, east edge out
  input  logic           lane0_in_valid,
  input  logic [1:0]     lane0_in_kind,
  input  logic [255:0]   lane0_in_data,
  input  logic [4:0]     lane0_in_offset,
  input  logic [31:0]    lane0_in_mask0,
  input  logic [31:0]    lane0_in_mask1,
  input  logic [2:0]     lane0_in_row,
  input  logic [2:0]     lane0_in_slice0,
  input  logic [11:0]    lane0_in_tile0,
  input  logic [2:0]     lane0_in_slice1,
  input  logic [11:0]    lane0_in_tile1,
  output logic           lane0_out_valid,
  output logic [1:0]     lane0_out_kind,
  output logic [255:0]   lane0_out_data,
  output logic [4:0]     lane0_out_offset,
  output logic [31:0]    lane0_out_mask0,
  output logic [31:0]    lane0_out_mask1,
  output logic [2:0]     lane0_out_row,
  output logic [2:0]     lane0_out_slice0,
  output logic [11:0]    lane0_out_tile0,
  output logic [2:0]     lane0_out_slice1,
  output logic [11:0]    lane0_out_tile1,

  // Lane 1, west edge in, east edge out
  input  logic           lane1_in_valid,
  input  logic [1:0]     lane1_in_kind,
  input  logic [255:0]   lane1_in_data,
  input  logic [4:0]     lane1_in_offset,
  input  logic [31:0]    lane1_in_mask0,
  input  logic [31:0]    lane1_in_mask1,
  input  logic [2:0]     lane1_in_row,
  input  logic [2:0]     lane1_in_slice0,
  input  logic [11:0]    lane1_in_tile0,
  input  logic [2:0]     lane1_in_slice1,
  input  logic [11:0]    lane1_in_tile1,
  output logic           lane1_out_valid,
  output logic [1:0]     lane1_out_kind,
  output logic [255:0]   lane1_out_data,
  output logic [4:0]     lane1_out_offset,
  output logic [31:0]    lane1_out_mask0,
  output logic [31:0]    lane1_out_mask1,
  output logic [2:0]     lane1_out_row,
  output logic [2:0]     lane1_out_slice0,
  output logic [11:0]    lane1_out_tile0,
  output logic [2:0]     lane1_out_slice1,
  output logic [11:0]    lane1_out_tile1,

  // Slot reserve
  output logic           hold,

  // Write-beat chain
  input  logic           chain_in_valid,
  input  logic [2:0]     chain_in_owner,
  input  logic           chain_in_kind,
  input  logic [2:0]     chain_in_slice,
  input  logic [1:0]     chain_in_index,
  input  logic [11:0]    chain_in_tile,
  input  logic [63:0]    chain_in_strb,
  input  logic [511:0]   chain_in_data,
  output logic           chain_out_valid,
  output logic [2:0]     chain_out_owner,
  output logic           chain_out_kind,
  output logic [2:0]     chain_out_slice,
  output logic [1:0]     chain_out_index,
  output logic [11:0]    chain_out_tile,
  output logic [63:0]    chain_out_strb,
  output logic [511:0]   chain_out_data,
  output logic           busy,
  input  logic [7:0]     busy_in,
  input  logic           chain_out_stall,
  output logic           chain_in_stall,

  // Metadata request chain
  input  logic           mdreq_in_valid,
  input  logic [2:0]     mdreq_in_slice,
  input  logic [7:0]     mdreq_in_word,
  output logic           mdreq_out_valid,
  output logic [2:0]     mdreq_out_slice,
  output logic [7:0]     mdreq_out_word,
  input  logic           mdreq_stall,

  // Metadata response chain
  input  logic           mdrsp_in_valid,
  input  logic [2:0]     mdrsp_in_slice,
  input  logic [63:0]    mdrsp_in_data,
  output logic           mdrsp_out_valid,
  output logic [2:0]     mdrsp_out_slice,
  output logic [63:0]    mdrsp_out_data,

  // Job end
  output logic           done,

  // Memory BIST
  input  logic           bist_en,
  input  logic           bist_valid,
  input  logic           bist_write,
  input  logic [1:0]     bist_mem,
  input  logic [7:0]     bist_addr,
  input  logic [1:0]     bist_data,
  input  logic           bist_clear,
  output logic           bist_fail
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // The lane inputs go straight to slice_input, whose slot registers drive
  // the lane outputs, and hold leaves from slice_stage's own register. One
  // more register on any of these paths would add rows in flight after hold
  // and break the slot reserve.

  logic       rst_n_q;
  logic [2:0] slice_id_q;
  logic       stall_q;
  logic       mdreq_stall_q;
  logic       bist_en_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [1:0] bist_mem_q;
  logic [7:0] bist_addr_q;
  logic [1:0] bist_data_q;
  logic       bist_clear_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // The slice index is a tie-off at the top. Its register has no reset, so
  // it holds the index from the first clock edge of the reset on, and the
  // piece selection and chain ownership start from a flop.
  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stall_q       <= 1'b0;
      mdreq_stall_q <= 1'b0;
      bist_en_q     <= 1'b0;
      bist_valid_q  <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      stall_q       <= chain_out_stall;
      mdreq_stall_q <= mdreq_stall;
      bist_en_q     <= bist_en;
      bist_valid_q  <= bist_valid;
      bist_clear_q  <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q <= bist_write;
    bist_mem_q   <= bist_mem;
    bist_addr_q  <= bist_addr;
    bist_data_q  <= bist_data;
  end

  assign scan_out = '0;

  // ==========================================================================
  // Internal connections
  // ==========================================================================

  // Rows into staging
  logic         row_valid;
  logic         row_ready;
  logic [11:0]  row_q;
  logic [2:0]   row_index;
  logic [255:0] row_data;
  logic [31:0]  row_mask;

  // Job state
  logic         job_start;
  logic         job_start_q;
  logic         end_seen;
  logic         input_empty;
  logic         stage_empty;
  logic         pack_idle;
  logic         egress_empty;

  // Tile hand-over and row reads
  logic         tile_valid;
  logic         tile_ready;
  logic [4:0]   tile_slot;
  logic [11:0]  tile_q;
  logic         tile_partial;
  logic [7:0]   tile_written;
  logic [31:0]  tile_min;
  logic [31:0]  tile_max;
  logic         tile_release;
  logic [4:0]   release_slot;
  logic         rd_req;
  logic         rd_gnt;
  logic [4:0]   rd_slot;
  logic [2:0]   rd_row;
  logic         rd_validity;
  logic         rd_data_valid;
  logic [255:0] rd_data;
  logic [31:0]  rd_valid_bits;

  // Beats
  logic         beat_valid;
  logic         beat_ready;
  logic [1:0]   beat_index;
  logic [11:0]  beat_q;
  logic [63:0]  beat_strb;
  logic [511:0] beat_data;

  // Metadata
  logic         alloc_valid;
  logic [7:0]   alloc_word;
  logic         upd_valid;
  logic [7:0]   upd_word;
  logic [3:0]   upd_nibble;
  logic [3:0]   upd_code;
  logic         upd_space;
  logic         req_valid;
  logic         req_ready;
  logic [7:0]   req_word;
  logic         rsp_valid;
  logic [63:0]  rsp_data;
  logic         wb_valid;
  logic         wb_ready;
  logic [7:0]   wb_word;
  logic [63:0]  wb_data;

  // Functional SRAM ports
  logic         stage_a_ce;
  logic         stage_a_we;
  logic [7:0]   stage_a_addr;
  logic [127:0] stage_a_wdata;
  logic [127:0] stage_a_rdata;
  logic         stage_b_ce;
  logic         stage_b_we;
  logic [7:0]   stage_b_addr;
  logic [127:0] stage_b_wdata;
  logic [127:0] stage_b_rdata;
  logic         valid_ce;
  logic         valid_we;
  logic [7:0]   valid_addr;
  logic [31:0]  valid_wdata;
  logic [31:0]  valid_rdata;
  logic         meta_ce;
  logic         meta_we;
  logic [7:0]   meta_addr;
  logic [63:0]  meta_wdata;
  logic [63:0]  meta_rdata;

  // SRAM wrapper ports
  logic         sram_a_ce;
  logic         sram_a_we;
  logic [7:0]   sram_a_addr;
  logic [127:0] sram_a_wdata;
  logic [127:0] sram_a_rdata;
  logic         sram_b_ce;
  logic         sram_b_we;
  logic [7:0]   sram_b_addr;
  logic [127:0] sram_b_wdata;
  logic [127:0] sram_b_rdata;
  logic         sram_valid_ce;
  logic         sram_valid_we;
  logic [7:0]   sram_valid_addr;
  logic [31:0]  sram_valid_wdata;
  logic [31:0]  sram_valid_rdata;
  logic         sram_meta_ce;
  logic         sram_meta_we;
  logic [7:0]   sram_meta_addr;
  logic [63:0]  sram_meta_wdata;
  logic [63:0]  sram_meta_rdata;

  // ==========================================================================
  // Open rows and input buffer
  // ==========================================================================

  slice_input u_input (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .slice_id         (slice_id_q),
    .lane0_valid      (lane0_in_valid),
    .lane0_kind       (lane0_in_kind),
    .lane0_data       (lane0_in_data),
    .lane0_offset     (lane0_in_offset),
    .lane0_mask0      (lane0_in_mask0),
    .lane0_mask1      (lane0_in_mask1),
    .lane0_row        (lane0_in_row),
    .lane0_slice0     (lane0_in_slice0),
    .lane0_tile0      (lane0_in_tile0),
    .lane0_slice1     (lane0_in_slice1),
    .lane0_tile1      (lane0_in_tile1),
    .lane1_valid      (lane1_in_valid),
    .lane1_kind       (lane1_in_kind),
    .lane1_data       (lane1_in_data),
    .lane1_offset     (lane1_in_offset),
    .lane1_mask0      (lane1_in_mask0),
    .lane1_mask1      (lane1_in_mask1),
    .lane1_row        (lane1_in_row),
    .lane1_slice0     (lane1_in_slice0),
    .lane1_tile0      (lane1_in_tile0),
    .lane1_slice1     (lane1_in_slice1),
    .lane1_tile1      (lane1_in_tile1),
    .lane0_out_valid  (lane0_out_valid),
    .lane0_out_kind   (lane0_out_kind),
    .lane0_out_data   (lane0_out_data),
    .lane0_out_offset (lane0_out_offset),
    .lane0_out_mask0  (lane0_out_mask0),
    .lane0_out_mask1  (lane0_out_mask1),
    .lane0_out_row    (lane0_out_row),
    .lane0_out_slice0 (lane0_out_slice0),
    .lane0_out_tile0  (lane0_out_tile0),
    .lane0_out_slice1 (lane0_out_slice1),
    .lane0_out_tile1  (lane0_out_tile1),
    .lane1_out_valid  (lane1_out_valid),
    .lane1_out_kind   (lane1_out_kind),
    .lane1_out_data   (lane1_out_data),
    .lane1_out_offset (lane1_out_offset),
    .lane1_out_mask0  (lane1_out_mask0),
    .lane1_out_mask1  (lane1_out_mask1),
    .lane1_out_row    (lane1_out_row),
    .lane1_out_slice0 (lane1_out_slice0),
    .lane1_out_tile0  (lane1_out_tile0),
    .lane1_out_slice1 (lane1_out_slice1),
    .lane1_out_tile1  (lane1_out_tile1),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_q            (row_q),
    .row_index        (row_index),
    .row_data         (row_data),
    .row_mask         (row_mask),
    .job_start        (job_start),
    .end_seen         (end_seen),
    .input_empty      (input_empty)
  );

  // The metadata flags clear one cycle after START, well before the first
  // row of the job can allocate a slot.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      job_start_q <= 1'b0;
    end else begin
      job_start_q <= job_start;
    end
  end

  // ==========================================================================
  // Tile slots
  // ==========================================================================

  slice_stage u_stage (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .slice_id      (slice_id_q),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_q         (row_q),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_mask      (row_mask),
    .end_seen      (end_seen),
    .input_empty   (input_empty),
    .stage_a_ce    (stage_a_ce),
    .stage_a_we    (stage_a_we),
    .stage_a_addr  (stage_a_addr),
    .stage_a_wdata (stage_a_wdata),
    .stage_a_rdata (stage_a_rdata),
    .stage_b_ce    (stage_b_ce),
    .stage_b_we    (stage_b_we),
    .stage_b_addr  (stage_b_addr),
    .stage_b_wdata (stage_b_wdata),
    .stage_b_rdata (stage_b_rdata),
    .valid_ce      (valid_ce),
    .valid_we      (valid_we),
    .valid_addr    (valid_addr),
    .valid_wdata   (valid_wdata),
    .valid_rdata   (valid_rdata),
    .alloc_valid   (alloc_valid),
    .alloc_word    (alloc_word),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_slot     (tile_slot),
    .tile_q        (tile_q),
    .tile_partial  (tile_partial),
    .tile_written  (tile_written),
    .tile_min      (tile_min),
    .tile_max      (tile_max),
    .tile_release  (tile_release),
    .release_slot  (release_slot),
    .rd_req        (rd_req),
    .rd_slot       (rd_slot),
    .rd_row        (rd_row),
    .rd_validity   (rd_validity),
    .rd_gnt        (rd_gnt),
    .rd_data       (rd_data),
    .rd_valid_bits (rd_valid_bits),
    .rd_data_valid (rd_data_valid),
    .pack_idle     (pack_idle),
    .hold          (hold),
    .stage_empty   (stage_empty)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================

  slice_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_slot     (tile_slot),
    .tile_q        (tile_q),
    .tile_partial  (tile_partial),
    .tile_written  (tile_written),
    .tile_min      (tile_min),
    .tile_max      (tile_max),
    .tile_release  (tile_release),
    .release_slot  (release_slot),
    .rd_req        (rd_req),
    .rd_gnt        (rd_gnt),
    .rd_slot       (rd_slot),
    .rd_row        (rd_row),
    .rd_validity   (rd_validity),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_valid_bits (rd_valid_bits),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_index    (beat_index),
    .beat_q        (beat_q),
    .beat_strb     (beat_strb),
    .beat_data     (beat_data),
    .upd_valid     (upd_valid),
    .upd_word      (upd_word),
    .upd_nibble    (upd_nibble),
    .upd_code      (upd_code),
    .upd_space     (upd_space),
    .pack_idle     (pack_idle)
  );

  // ==========================================================================
  // Metadata cache
  // ==========================================================================

  slice_meta u_meta (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .job_start    (job_start_q),
    .end_seen     (end_seen),
    .stage_empty  (stage_empty),
    .pack_idle    (pack_idle),
    .egress_empty (egress_empty),
    .done         (done),
    .alloc_valid  (alloc_valid),
    .alloc_word   (alloc_word),
    .tile_take    (tile_valid && tile_ready),
    .upd_valid    (upd_valid),
    .upd_word     (upd_word),
    .upd_nibble   (upd_nibble),
    .upd_code     (upd_code),
    .upd_space    (upd_space),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_word     (req_word),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_word      (wb_word),
    .wb_data      (wb_data),
    .meta_ce      (meta_ce),
    .meta_we      (meta_we),
    .meta_addr    (meta_addr),
    .meta_wdata   (meta_wdata),
    .meta_rdata   (meta_rdata)
  );

  // ==========================================================================
  // Chain stages
  // ==========================================================================

  slice_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .slice_id        (slice_id_q),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_index      (beat_index),
    .beat_q          (beat_q),
    .beat_strb       (beat_strb),
    .beat_data       (beat_data),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_word         (wb_word),
    .wb_data         (wb_data),
    .egress_empty    (egress_empty),
    .chain_in_valid  (chain_in_valid),
    .chain_in_owner  (chain_in_owner),
    .chain_in_kind   (chain_in_kind),
    .chain_in_slice  (chain_in_slice),
    .chain_in_index  (chain_in_index),
    .chain_in_tile   (chain_in_tile),
    .chain_in_strb   (chain_in_strb),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_owner (chain_out_owner),
    .chain_out_kind  (chain_out_kind),
    .chain_out_slice (chain_out_slice),
    .chain_out_index (chain_out_index),
    .chain_out_tile  (chain_out_tile),
    .chain_out_strb  (chain_out_strb),
    .chain_out_data  (chain_out_data),
    .busy_in         (busy_in),
    .stall           (stall_q),
    .stall_out       (chain_in_stall),
    .busy            (busy),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_word        (req_word),
    .mdreq_in_valid  (mdreq_in_valid),
    .mdreq_in_slice  (mdreq_in_slice),
    .mdreq_in_word   (mdreq_in_word),
    .mdreq_out_valid (mdreq_out_valid),
    .mdreq_out_slice (mdreq_out_slice),
    .mdreq_out_word  (mdreq_out_word),
    .mdreq_stall     (mdreq_stall_q),
    .mdrsp_in_valid  (mdrsp_in_valid),
    .mdrsp_in_slice  (mdrsp_in_slice),
    .mdrsp_in_data   (mdrsp_in_data),
    .mdrsp_out_valid (mdrsp_out_valid),
    .mdrsp_out_slice (mdrsp_out_slice),
    .mdrsp_out_data  (mdrsp_out_data),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data)
  );

  // ==========================================================================
  // BIST collar and SRAMs
  // ==========================================================================

  slice_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .bist_en          (bist_en_q),
    .bist_valid       (bist_valid_q),
    .bist_write       (bist_write_q),
    .bist_mem         (bist_mem_q),
    .bist_addr        (bist_addr_q),
    .bist_data        (bist_data_q),
    .bist_clear       (bist_clear_q),
    .bist_fail        (bist_fail),
    .stage_a_ce       (stage_a_ce),
    .stage_a_we       (stage_a_we),
    .stage_a_addr     (stage_a_addr),
    .stage_a_wdata    (stage_a_wdata),
    .stage_a_rdata    (stage_a_rdata),
    .stage_b_ce       (stage_b_ce),
    .stage_b_we       (stage_b_we),
    .stage_b_addr     (stage_b_addr),
    .stage_b_wdata    (stage_b_wdata),
    .stage_b_rdata    (stage_b_rdata),
    .valid_ce         (valid_ce),
    .valid_we         (valid_we),
    .valid_addr       (valid_addr),
    .valid_wdata      (valid_wdata),
    .valid_rdata      (valid_rdata),
    .meta_ce          (meta_ce),
    .meta_we          (meta_we),
    .meta_addr        (meta_addr),
    .meta_wdata       (meta_wdata),
    .meta_rdata       (meta_rdata),
    .sram_a_ce        (sram_a_ce),
    .sram_a_we        (sram_a_we),
    .sram_a_addr      (sram_a_addr),
    .sram_a_wdata     (sram_a_wdata),
    .sram_a_rdata     (sram_a_rdata),
    .sram_b_ce        (sram_b_ce),
    .sram_b_we        (sram_b_we),
    .sram_b_addr      (sram_b_addr),
    .sram_b_wdata     (sram_b_wdata),
    .sram_b_rdata     (sram_b_rdata),
    .sram_valid_ce    (sram_valid_ce),
    .sram_valid_we    (sram_valid_we),
    .sram_valid_addr  (sram_valid_addr),
    .sram_valid_wdata (sram_valid_wdata),
    .sram_valid_rdata (sram_valid_rdata),
    .sram_meta_ce     (sram_meta_ce),
    .sram_meta_we     (sram_meta_we),
    .sram_meta_addr   (sram_meta_addr),
    .sram_meta_wdata  (sram_meta_wdata),
    .sram_meta_rdata  (sram_meta_rdata)
  );

  junco_sram_256x128 u_sram_stage_a (
    .clk   (clk),
    .ce    (sram_a_ce),
    .we    (sram_a_we),
    .addr  (sram_a_addr),
    .wdata (sram_a_wdata),
    .rdata (sram_a_rdata)
  );

  junco_sram_256x128 u_sram_stage_b (
    .clk   (clk),
    .ce    (sram_b_ce),
    .we    (sram_b_we),
    .addr  (sram_b_addr),
    .wdata (sram_b_wdata),
    .rdata (sram_b_rdata)
  );

  junco_sram_256x32 u_sram_valid (
    .clk   (clk),
    .ce    (sram_valid_ce),
    .we    (sram_valid_we),
    .addr  (sram_valid_addr),
    .wdata (sram_valid_wdata),
    .rdata (sram_valid_rdata)
  );

  junco_sram_256x64 u_sram_meta (
    .clk   (clk),
    .ce    (sram_meta_ce),
    .we    (sram_meta_we),
    .addr  (sram_meta_addr),
    .wdata (sram_meta_wdata),
    .rdata (sram_meta_rdata)
  );

endmodule
