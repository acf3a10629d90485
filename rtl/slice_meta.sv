// ----------------------------------------------------------------------------
// slice_meta.sv  Metadata word cache with fills and write-back
// ----------------------------------------------------------------------------

module slice_meta (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Job control
  input  logic        job_start,
  input  logic        end_seen,
  input  logic        stage_empty,
  input  logic        pack_idle,
  input  logic        egress_empty,
  output logic        done,

  // Slot allocation from slice_stage
  input  logic        alloc_valid,
  input  logic [7:0]  alloc_word,

  // Tile hand-over to slice_pack, reserves an update entry
  input  logic        tile_take,

  // Code updates from slice_pack
  input  logic        upd_valid,
  input  logic [7:0]  upd_word,
  input  logic [3:0]  upd_nibble,
  input  logic [3:0]  upd_code,
  output logic        upd_space,

  // Fill requests to the request chain
  output logic        req_valid,
  input  logic        req_ready,
  output logic [7:0]  req_word,

  // Fill responses from the response chain
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,

  // Write-back beats to slice_egress
  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [7:0]  wb_word,
  output logic [63:0] wb_data,

  // Metadata SRAM port
  output logic        meta_ce,
  output logic        meta_we,
  output logic [7:0]  meta_addr,
  output logic [63:0] meta_wdata,
  input  logic [63:0] meta_rdata
);

  // Checks are armed once reset has been seen, so that a random state
  // before the first reset is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int UPD_DEPTH  = 4;
  localparam int FILL_DEPTH = 8;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [63:0] insert_nibble(input logic [63:0] word,
                                                input logic [3:0]  nibble,
                                                input logic [3:0]  code);
    logic [63:0] result;
    for (int k = 0; k < 16; k++) begin
      result[4*k +: 4] = (nibble == 4'(k)) ? code : word[4*k +: 4];
    end
    return result;
  endfunction

  // Lowest set bit, as a tree of 4-way encoders
  function automatic logic [1:0] first_of_four(input logic [3:0] bits);
    casez (bits)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [3:0] first_of_sixteen(input logic [15:0] bits);
    logic [3:0] group_any;
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[4*g +: 4];
    end
    group = first_of_four(group_any);
    return {group, first_of_four(bits[4*group +: 4])};
  endfunction


  // --------------------------------------------------------------------------
  // Entry flags
  // --------------------------------------------------------------------------

  logic [255:0] entry_valid;
  logic [255:0] entry_pending;
  logic [255:0] entry_dirty;
  logic [255:0] fill_wanted;

  // Fill stage and its write
  logic         fill_load;
  logic         fill_valid;
  logic [7:0]   fill_word;
  logic [63:0]  fill_response;
  logic         fill_go;

  // --------------------------------------------------------------------------
  // Update queue and reservations
  // --------------------------------------------------------------------------

  logic [7:0] queue_word   [UPD_DEPTH];
  logic       queue_known  [UPD_DEPTH];
  logic [3:0] queue_nibble [UPD_DEPTH];
  logic [3:0] queue_code   [UPD_DEPTH];
  logic [1:0] queue_rd_ptr;
  logic [1:0] queue_wr_ptr;
  logic [2:0] queue_count;
  logic [2:0] reserved_count;

  logic       head_present;
  logic [7:0] head_word;
  logic [3:0] head_nibble;
  logic [3:0] head_code;
  logic       head_valid_word;
  logic       queue_pop;

  assign head_present    = (queue_count != 3'd0);
  assign head_word       = queue_word[queue_rd_ptr];
  assign head_nibble     = queue_nibble[queue_rd_ptr];
  assign head_code       = queue_code[queue_rd_ptr];
  assign head_valid_word = queue_known[queue_rd_ptr];

  assign upd_space = (4'(queue_count) + 4'(reserved_count)) < 4'(UPD_DEPTH);

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      queue_word[queue_wr_ptr]   <= upd_word;
      queue_nibble[queue_wr_ptr] <= upd_nibble;
      queue_code[queue_wr_ptr]   <= upd_code;
    end
  end

  // Each entry keeps its word's valid flag, so the head decision does not
  // wait for a 256-way lookup.
  always_ff @(posedge clk) begin
    for (int e = 0; e < UPD_DEPTH; e++) begin
      if (upd_valid && queue_wr_ptr == 2'(e)) begin
        queue_known[e] <= entry_valid[upd_word] || (fill_go && fill_word == upd_word);
      end else if (fill_go && fill_word == queue_word[e]) begin
        queue_known[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_rd_ptr   <= '0;
      queue_wr_ptr   <= '0;
      queue_count    <= '0;
      reserved_count <= '0;
    end else begin
      if (upd_valid) begin
        queue_wr_ptr <= queue_wr_ptr + 2'd1;
      end
      if (queue_pop) begin
        queue_rd_ptr <= queue_rd_ptr + 2'd1;
      end
      queue_count <= queue_count + 3'(upd_valid) - 3'(queue_pop);

      // A tile taken by slice_pack holds one entry until its update arrives
      reserved_count <= reserved_count + 3'(tile_take) - 3'(upd_valid && (reserved_count != 3'd0 || tile_take));
    end
  end

  // --------------------------------------------------------------------------
  // Fill requests and outstanding fills
  // --------------------------------------------------------------------------

  logic [7:0]  outstanding_word [FILL_DEPTH];
  logic [2:0]  outstanding_rd_ptr;
  logic [2:0]  outstanding_wr_ptr;
  logic [3:0]  outstanding_count;
  logic        req_load;
  logic [7:0]  req_next_word;
  logic [3:0]  want_group;
  logic [15:0] want_bits;
  logic        want_found;

  // Wanted words are found 16 at a time and the find is registered. The
  // group pointer moves on while its group is empty, which adds at most 16
  // cycles to a fill. The registered find is one cycle old, which is safe
  // because the request register is still full in the cycle after a load.
  assign want_bits = fill_wanted[16*want_group +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_group <= '0;
    end else if (want_bits == 16'd0) begin
      want_group <= want_group + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      want_found <= 1'b0;
    end else begin
      want_found <= (want_bits != 16'd0);
    end
    req_next_word <= {want_group, first_of_sixteen(want_bits)};
  end

  // Requests are loaded only into an empty register, so the chain's ready
  // never reaches the 256 request bits in the same cycle.
  assign req_load = want_found && !req_valid && (outstanding_count < 4'(FILL_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (req_load) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      req_word                             <= req_next_word;
      outstanding_word[outstanding_wr_ptr] <= req_next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_rd_ptr <= '0;
      outstanding_wr_ptr <= '0;
      outstanding_count  <= '0;
    end else begin
      if (req_load) begin
        outstanding_wr_ptr <= outstanding_wr_ptr + 3'd1;
      end
      if (fill_load) begin
        outstanding_rd_ptr <= outstanding_rd_ptr + 3'd1;
      end
      outstanding_count <= outstanding_count + 4'(req_load) - 4'(fill_go);
    end
  end

  // --------------------------------------------------------------------------
  // Response FIFO
  // --------------------------------------------------------------------------

  logic [63:0] response_data [FILL_DEPTH];
  logic [2:0]  response_rd_ptr;
  logic [2:0]  response_wr_ptr;
  logic [3:0]  response_count;
  logic [63:0] fill_data;

  for (genvar e = 0; e < FILL_DEPTH; e++) begin : gen_response
    logic        entry_clk;
    logic [63:0] entry_data;

    junco_clock_gate u_gate (
      .clk         (clk),
      .enable      (rsp_valid && response_wr_ptr == 3'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= rsp_data;
    end

    assign response_data[e] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_rd_ptr <= '0;
      response_wr_ptr <= '0;
      response_count  <= '0;
    end else begin
      if (rsp_valid) begin
        response_wr_ptr <= response_wr_ptr + 3'd1;
      end
      if (fill_load) begin
        response_rd_ptr <= response_rd_ptr + 3'd1;
      end
      response_count <= response_count + 4'(rsp_valid) - 4'(fill_load);
    end
  end

  // --------------------------------------------------------------------------
  // Fill stage
  // --------------------------------------------------------------------------

  // The oldest response and its word are registered before the write, so the
  // flag decoders start from a register.

  assign fill_load = (response_count != 4'd0) && !fill_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (fill_load) begin
      fill_valid <= 1'b1;
    end else if (fill_go) begin
      fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_word     <= outstanding_word[outstanding_rd_ptr];
      fill_response <= response_data[response_rd_ptr];
    end
  end

  // --------------------------------------------------------------------------
  // Merge register
  // --------------------------------------------------------------------------

  logic        merge_valid;
  logic [7:0]  merge_word;
  logic [15:0] merge_mask;
  logic [63:0] merge_data;
  logic        merge_go;
  logic        merge_hit;
  logic        merge_clk;

  junco_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_go),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= insert_nibble(merge_data, head_nibble, head_code);
  end

  assign merge_hit = merge_valid && (merge_word == fill_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_mask  <= '0;
      merge_word  <= '0;
    end else if (merge_go) begin
      merge_valid <= 1'b1;
      merge_word  <= head_word;
      merge_mask  <= (merge_valid ? merge_mask : 16'h0000) | (16'h0001 << head_nibble);
    end else if (fill_go && merge_hit) begin
      merge_valid <= 1'b0;
      merge_mask  <= '0;
    end
  end

  // Fill data with merged nibbles applied
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (merge_hit && merge_mask[k]) begin
        fill_data[4*k +: 4] = merge_data[4*k +: 4];
      end else begin
        fill_data[4*k +: 4] = fill_response[4*k +: 4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write pipeline
  // --------------------------------------------------------------------------

  // The read of an update can be issued in the cycle before the previous
  // update writes the same word, so the write-back register is forwarded.

  logic        read_valid;
  logic [7:0]  read_word;
  logic [3:0]  read_nibble;
  logic [3:0]  read_code;
  logic        write_valid;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic        forward;
  logic        port_free;
  logic        rmw_go;

  assign fill_go   = fill_valid && !write_valid;
  assign port_free = !write_valid && !fill_go;
  assign rmw_go    = head_present && head_valid_word && port_free;
  assign merge_go  = head_present && !head_valid_word && !fill_go &&
                     (!merge_valid || merge_word == head_word);
  assign queue_pop = rmw_go || merge_go;
  assign forward   = write_valid && (write_word == read_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= rmw_go;
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_go) begin
      read_word   <= head_word;
      read_nibble <= head_nibble;
      read_code   <= head_code;
    end
    if (read_valid) begin
      write_word <= read_word;
      write_data <= insert_nibble(forward ? write_data : meta_rdata, read_nibble, read_code);
    end
  end

  // --------------------------------------------------------------------------
  // Job end write-back
  // --------------------------------------------------------------------------

  logic       job_active;
  logic       flush_ready;
  logic       flush_go;
  logic       flush_inflight;
  logic [7:0] flush_word;

  assign flush_ready = job_active && end_seen && stage_empty && pack_idle &&
                       !head_present && reserved_count == 3'd0 && !merge_valid &&
                       !(|entry_pending) && !read_valid && !write_valid &&
                       outstanding_count == 4'd0;
  logic [3:0]  dirty_group;
  logic [15:0] dirty_bits;
  logic        dirty_found;

  // Found like the wanted words. Flushes are at least three cycles apart,
  // so the one-cycle-old find never names a word already flushed.
  assign dirty_bits = entry_dirty[16*dirty_group +: 16];
  assign flush_go   = flush_ready && dirty_found && !flush_inflight && !wb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_group <= '0;
    end else if (dirty_bits == 16'd0) begin
      dirty_group <= dirty_group + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      dirty_found <= 1'b0;
    end else begin
      dirty_found <= (dirty_bits != 16'd0);
    end
    flush_word <= {dirty_group, first_of_sixteen(dirty_bits)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_inflight <= 1'b0;
      wb_valid       <= 1'b0;
    end else begin
      flush_inflight <= flush_go;
      if (flush_inflight) begin
        wb_valid <= 1'b1;
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_go) begin
      wb_word <= flush_word;
    end
    if (flush_inflight) begin
      wb_data <= meta_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      done       <= 1'b0;
    end else if (job_start) begin
      job_active <= 1'b1;
      done       <= 1'b0;
    end else if (flush_ready && !(|entry_dirty) && !flush_inflight && !wb_valid && egress_empty) begin
      job_active <= 1'b0;
      done       <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  always_comb begin
    meta_ce    = 1'b0;
    meta_we    = 1'b0;
    meta_addr  = head_word;
    meta_wdata = write_data;
    if (write_valid) begin
      meta_ce   = 1'b1;
      meta_we   = 1'b1;
      meta_addr = write_word;
    end else if (fill_go) begin
      meta_ce    = 1'b1;
      meta_we    = 1'b1;
      meta_addr  = fill_word;
      meta_wdata = fill_data;
    end else if (rmw_go) begin
      meta_ce = 1'b1;
    end else if (flush_go) begin
      meta_ce   = 1'b1;
      meta_addr = flush_word;
    end
  end

  // --------------------------------------------------------------------------
  // Flag updates
  // --------------------------------------------------------------------------

  logic [255:0] alloc_hit;
  logic [255:0] head_hit;
  logic [255:0] fill_hit;
  logic [255:0] request_hit;
  logic [255:0] read_hit;
  logic [255:0] flush_hit;
  logic [255:0] set_pending;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      alloc_hit[i]   = alloc_valid && alloc_word == 8'(i);
      head_hit[i]    = merge_go && head_word == 8'(i);
      fill_hit[i]    = fill_go && fill_word == 8'(i);
      request_hit[i] = req_load && req_next_word == 8'(i);
      read_hit[i]    = read_valid && read_word == 8'(i);
      flush_hit[i]   = flush_go && flush_word == 8'(i);
    end
  end

  assign set_pending = (alloc_hit | head_hit) & ~entry_valid & ~entry_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      entry_valid   <= '0;
      entry_pending <= '0;
      entry_dirty   <= '0;
      fill_wanted   <= '0;
    end else begin
      entry_valid   <= entry_valid | fill_hit;
      entry_pending <= (entry_pending | set_pending) & ~fill_hit;
      fill_wanted   <= (fill_wanted & ~request_hit) | set_pending;
      entry_dirty   <= (entry_dirty & ~flush_hit) | read_hit | (merge_hit ? fill_hit : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic       outstanding_match;
  logic [3:0] awaiting_count;

  always_comb begin
    outstanding_match = fill_valid && fill_word == req_next_word;
    for (int j = 0; j < FILL_DEPTH; j++) begin
      if (4'(3'(j - int'(outstanding_rd_ptr))) < outstanding_count - 4'(fill_valid) &&
          outstanding_word[j] == req_next_word) begin
        outstanding_match = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_count <= '0;
    end else begin
      awaiting_count <= awaiting_count + 4'(req_valid && req_ready) - 4'(rsp_valid);
    end
  end

  no_second_fill : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    req_load |-> !outstanding_match && entry_pending[req_next_word]);

  no_fill_of_settled_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    fill_go |-> entry_pending[fill_word] && !entry_valid[fill_word]);

  no_queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    upd_valid |-> queue_count < 3'(UPD_DEPTH));

  no_take_without_space : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    tile_take |-> upd_space);

  no_update_without_reservation : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    upd_valid |-> reserved_count != 3'd0 || tile_take);

  no_orphan_response : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    rsp_valid |-> awaiting_count != 4'd0);

endmodule
