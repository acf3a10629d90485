// ----------------------------------------------------------------------------
// slice_egress.sv  Write-beat and metadata chain stages of a slice
// ----------------------------------------------------------------------------

module slice_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  // Tile beats from slice_pack
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [1:0]   beat_index,
  input  logic [11:0]  beat_q,
  input  logic [63:0]  beat_strb,
  input  logic [511:0] beat_data,

  // Metadata write-backs from slice_meta
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [7:0]   wb_word,
  input  logic [63:0]  wb_data,
  output logic         egress_empty,

  // Write-beat chain
  input  logic         chain_in_valid,
  input  logic [2:0]   chain_in_owner,
  input  logic         chain_in_kind,
  input  logic [2:0]   chain_in_slice,
  input  logic [1:0]   chain_in_index,
  input  logic [11:0]  chain_in_tile,
  input  logic [63:0]  chain_in_strb,
  input  logic [511:0] chain_in_data,
  output logic         chain_out_valid,
  output logic [2:0]   chain_out_owner,
  output logic         chain_out_kind,
  output logic [2:0]   chain_out_slice,
  output logic [1:0]   chain_out_index,
  output logic [11:0]  chain_out_tile,
  output logic [63:0]  chain_out_strb,
  output logic [511:0] chain_out_data,
  input  logic [7:0]   busy_in,
  input  logic         stall,
  output logic         stall_out,
  output logic         busy,

  // Fill requests from slice_meta
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_word,

  // Metadata request chain
  input  logic         mdreq_in_valid,
  input  logic [2:0]   mdreq_in_slice,
  input  logic [7:0]   mdreq_in_word,
  output logic         mdreq_out_valid,
  output logic [2:0]   mdreq_out_slice,
  output logic [7:0]   mdreq_out_word,
  input  logic         mdreq_stall,

  // Metadata response chain
  input  logic         mdrsp_in_valid,
  input  logic [2:0]   mdrsp_in_slice,
  input  logic [63:0]  mdrsp_in_data,
  output logic         mdrsp_out_valid,
  output logic [2:0]   mdrsp_out_slice,
  output logic [63:0]  mdrsp_out_data,

  // Fill responses to slice_meta
  output logic         rsp_valid,
  output logic [63:0]  rsp_data
);

  localparam int DEPTH = 2;

  localparam logic KIND_TILE = 1'b0;
  localparam logic KIND_META = 1'b1;

  // --------------------------------------------------------------------------
  // Tile beat FIFO
  // --------------------------------------------------------------------------

  logic [1:0]   fifo_index [DEPTH];
  logic [11:0]  fifo_q     [DEPTH];
  logic [63:0]  fifo_strb  [DEPTH];
  logic [511:0] fifo_data  [DEPTH];
  logic         fifo_wr_ptr;
  logic         fifo_rd_ptr;
  logic [1:0]   fifo_count;
  logic         fifo_push;
  logic         fifo_pop;
  logic         have_tile;

  assign beat_ready   = (fifo_count != 2'(DEPTH));
  assign fifo_push    = beat_valid && beat_ready;
  assign have_tile    = (fifo_count != 2'd0);
  assign egress_empty = !have_tile;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_fifo
    logic         entry_clk;
    logic [1:0]   entry_index;
    logic [11:0]  entry_q;
    logic [63:0]  entry_strb;
    logic [511:0] entry_data;

    junco_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && fifo_wr_ptr == 1'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_index <= beat_index;
      entry_q     <= beat_q;
      entry_strb  <= beat_strb;
      entry_data  <= beat_data;
    end

    assign fifo_index[e] = entry_index;
    assign fifo_q[e]     = entry_q;
    assign fifo_strb[e]  = entry_strb;
    assign fifo_data[e]  = entry_data;
  end

  // The count is prepared for both outcomes of the pop, which settles late
  // from the chain pins
  logic [1:0] fifo_count_kept;
  logic [1:0] fifo_count_popped;

  assign fifo_count_kept   = fifo_count + 2'(fifo_push);
  assign fifo_count_popped = fifo_count_kept - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_ptr <= 1'b0;
      fifo_rd_ptr <= 1'b0;
      fifo_count  <= '0;
    end else begin
      if (fifo_push) begin
        fifo_wr_ptr <= !fifo_wr_ptr;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= !fifo_rd_ptr;
        fifo_count  <= fifo_count_popped;
      end else begin
        fifo_count  <= fifo_count_kept;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-beat chain stage
  // --------------------------------------------------------------------------

  // Every chain register always holds a slot, empty or with a beat. The
  // register passes its slot east in every cycle in which the registered
  // stall from the east (stall) is low. That register also drives stall_out,
  // so the stall travels west one slice a cycle, and the west neighbour,
  // which registers it at its pin, passes one more slot after this stage
  // has stopped. The skid takes that slot, and it holds exactly the last
  // cycle's stall, so one entry is enough and a departing register always
  // finds a slot. stall_mirror repeats the west neighbour's pin register, so
  // both sides agree on every hand-over.

  logic         depart;
  logic         arrive;
  logic         stall_mirror;
  logic         skid_full;

  logic         skid_valid;
  logic [2:0]   skid_owner;
  logic         skid_kind;
  logic [2:0]   skid_slice;
  logic [1:0]   skid_index;
  logic [11:0]  skid_tile;
  logic [63:0]  skid_strb;
  logic [511:0] skid_data;
  logic         skid_clk;

  assign depart    = !stall;
  assign arrive    = !stall_mirror;
  assign stall_out = stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_mirror <= 1'b0;
      skid_full    <= 1'b0;
    end else begin
      stall_mirror <= stall;
      skid_full    <= !depart && (arrive || skid_full);
    end
  end

  junco_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (arrive && !depart),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_valid <= chain_in_valid;
    skid_owner <= chain_in_owner;
    skid_kind  <= chain_in_kind;
    skid_slice <= chain_in_slice;
    skid_index <= chain_in_index;
    skid_tile  <= chain_in_tile;
    skid_strb  <= chain_in_strb;
    skid_data  <= chain_in_data;
  end

  // Slot that the chain register takes when it moves
  logic         next_valid;
  logic [2:0]   next_owner;
  logic         next_kind;
  logic [2:0]   next_slice;
  logic [1:0]   next_index;
  logic [11:0]  next_tile;
  logic [63:0]  next_strb;
  logic [511:0] next_data;

  assign next_valid = skid_full ? skid_valid : chain_in_valid;
  assign next_owner = skid_full ? skid_owner : chain_in_owner;
  assign next_kind  = skid_full ? skid_kind  : chain_in_kind;
  assign next_slice = skid_full ? skid_slice : chain_in_slice;
  assign next_index = skid_full ? skid_index : chain_in_index;
  assign next_tile  = skid_full ? skid_tile  : chain_in_tile;
  assign next_strb  = skid_full ? skid_strb  : chain_in_strb;
  assign next_data  = skid_full ? skid_data  : chain_in_data;

  // A slot may be taken when it is empty and either owned by this slice or
  // owned by a slice whose busy line is low. The owner test is registered
  // per owner at the pins, so the slot's owner field only selects one bit.
  // Tile beats go before write-backs.

  logic [7:0] owner_open;
  logic       have_beat;
  logic       insert;
  logic       insert_meta;
  logic       chain_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_open <= '0;
    end else begin
      for (int o = 0; o < 8; o++) begin
        owner_open[o] <= (slice_id == 3'(o)) || !busy_in[o];
      end
    end
  end

  assign have_beat   = (have_tile || wb_valid) && depart;
  assign insert      = !next_valid && owner_open[next_owner] && have_beat;
  assign insert_meta = insert && !have_tile;
  assign fifo_pop    = insert && have_tile;
  assign wb_ready    = insert_meta;

  // The register holds while the east stalls by gating its clock
  junco_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (depart || !rst_n),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= next_valid || insert;
    end
  end

  // The data multiplexer is steered by the slot's valid bit alone, so the
  // owner test only reaches the valid bit and the FIFO pointer. An empty slot
  // that is not taken carries the offered beat as don't-care data.
  always_ff @(posedge chain_clk) begin
    chain_out_owner <= next_owner;
    if (next_valid || !have_beat) begin
      chain_out_kind  <= next_kind;
      chain_out_slice <= next_slice;
      chain_out_index <= next_index;
      chain_out_tile  <= next_tile;
      chain_out_strb  <= next_strb;
      chain_out_data  <= next_data;
    end else if (have_tile) begin
      chain_out_kind  <= KIND_TILE;
      chain_out_slice <= slice_id;
      chain_out_index <= fifo_index[fifo_rd_ptr];
      chain_out_tile  <= fifo_q[fifo_rd_ptr];
      chain_out_strb  <= fifo_strb[fifo_rd_ptr];
      chain_out_data  <= fifo_data[fifo_rd_ptr];
    end else begin
      chain_out_kind  <= KIND_META;
      chain_out_slice <= slice_id;
      chain_out_index <= 2'd0;
      chain_out_tile  <= {4'd0, wb_word};
      chain_out_strb  <= {56'd0, 8'hFF};
      chain_out_data  <= {448'd0, wb_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= have_tile || wb_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Metadata request chain stage
  // --------------------------------------------------------------------------

  assign req_ready = req_valid && !mdreq_in_valid && !mdreq_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mdreq_out_valid <= 1'b0;
    end else if (!mdreq_stall) begin
      mdreq_out_valid <= mdreq_in_valid || req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!mdreq_stall) begin
      if (mdreq_in_valid) begin
        mdreq_out_slice <= mdreq_in_slice;
        mdreq_out_word  <= mdreq_in_word;
      end else begin
        mdreq_out_slice <= slice_id;
        mdreq_out_word  <= req_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Metadata response chain stage
  // --------------------------------------------------------------------------

  // The response is taken from this stage's own register and also passed on
  // west, where no other slice matches it.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mdrsp_out_valid <= 1'b0;
    end else begin
      mdrsp_out_valid <= mdrsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    mdrsp_out_slice <= mdrsp_in_slice;
    mdrsp_out_data  <= mdrsp_in_data;
  end

  assign rsp_valid = mdrsp_out_valid && mdrsp_out_slice == slice_id;
  assign rsp_data  = mdrsp_out_data;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks are armed once reset has been seen, so that a random state
  // before the first reset is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A slot arrives while the register holds only into an empty skid, and a
  // moving register always finds a slot
  skid_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(arrive && !depart && skid_full));

  skid_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    depart |-> (skid_full || arrive));

endmodule
