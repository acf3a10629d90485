// ----------------------------------------------------------------------------
// junco_tb_probes.sv  Lane, buffer and slot monitors inside the slices
// ----------------------------------------------------------------------------

// These monitors reach inside the design, which the sign-off bench must not
// do, so only the project's own bench builds compile this file. They define
// JUNCO_TB_PROBES, which turns on the checks of junco_drw_tb that read the
// results.

package junco_tb_probe_pkg;

  localparam int MAX_SLICES   = 8;
  localparam int SLOTS        = 32;
  localparam int DEEP_SLOTS   = 28;
  localparam int BUFFER_ROWS  = 10;
  localparam int HISTORY      = MAX_SLICES + 2;

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [255:0] data;
    logic [4:0]   offset;
    logic [31:0]  mask0;
    logic [31:0]  mask1;
    logic [2:0]   row;
    logic [2:0]   slice0;
    logic [11:0]  tile0;
    logic [2:0]   slice1;
    logic [11:0]  tile1;
  } lane_slot_t;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  int         slices_bound = 0;
  int         sources_bound = 0;
  int         errors = 0;

  // Distributor output of both lanes, entry d from d edges ago
  lane_slot_t history [2][HISTORY];
  int         distributor_run = 0;

  longint     lane_checks [MAX_SLICES];
  int         buffer_peak [MAX_SLICES];
  int         slots_peak [MAX_SLICES];
  longint     deep_cycles [MAX_SLICES];
  bit         hold_level [MAX_SLICES];
  longint     evictions [MAX_SLICES];
  longint     split_tiles [MAX_SLICES];
  longint     handover_rows [MAX_SLICES];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR: probe: %s", text);
  endfunction

  function automatic string slot_difference(lane_slot_t seen, lane_slot_t sent);
    string fields;
    fields = "";
    if (seen.valid  !== sent.valid)  fields = {fields, " valid"};
    if (seen.kind   !== sent.kind)   fields = {fields, " kind"};
    if (seen.data   !== sent.data)   fields = {fields, " data"};
    if (seen.offset !== sent.offset) fields = {fields, " offset"};
    if (seen.mask0  !== sent.mask0)  fields = {fields, " mask0"};
    if (seen.mask1  !== sent.mask1)  fields = {fields, " mask1"};
    if (seen.row    !== sent.row)    fields = {fields, " row"};
    if (seen.slice0 !== sent.slice0) fields = {fields, " slice0"};
    if (seen.tile0  !== sent.tile0)  fields = {fields, " tile0"};
    if (seen.slice1 !== sent.slice1) fields = {fields, " slice1"};
    if (seen.tile1  !== sent.tile1)  fields = {fields, " tile1"};
    return fields;
  endfunction

  // Counters that a test reads around one job
  function automatic void clear_counts();
    for (int k = 0; k < MAX_SLICES; k++) begin
      buffer_peak[k] = 0;
      slots_peak[k] = 0;
      deep_cycles[k] = 0;
      evictions[k] = 0;
      split_tiles[k] = 0;
      handover_rows[k] = 0;
    end
  endfunction

endpackage

// ============================================================================
// Distributor output
// ============================================================================

module junco_tb_lane_source (
  input logic                          clk,
  input logic                          rst_n,
  input junco_tb_probe_pkg::lane_slot_t lane0,
  input junco_tb_probe_pkg::lane_slot_t lane1
);

  import junco_tb_probe_pkg::*;

  bit reset_seen;

  initial begin
    sources_bound++;
    reset_seen = 1'b0;
  end

  // The reset registers start from random values and can read high before the
  // first reset, so the run is counted only once rst_n has been seen low.
  always @(posedge clk) begin
    for (int d = HISTORY - 1; d > 0; d--) begin
      history[0][d] = history[0][d - 1];
      history[1][d] = history[1][d - 1];
    end
    history[0][0] = lane0;
    history[1][0] = lane1;
    if (rst_n === 1'b0) reset_seen = 1'b1;
    distributor_run = rst_n === 1'b1 && reset_seen ? distributor_run + 1 : 0;
  end

endmodule

// ============================================================================
// One slice
// ============================================================================

module junco_tb_slice_probe (
  input logic                          clk,
  input logic                          rst_n,
  input logic [2:0]                    slice_id,
  input junco_tb_probe_pkg::lane_slot_t lane0_in,
  input junco_tb_probe_pkg::lane_slot_t lane1_in,
  input logic [3:0]                    buffer_count,
  input logic [2:0]                    buffer_writes,
  input logic                          buffer_pop,
  input logic                          job_start,
  input logic [5:0]                    free_count,
  input logic                          hold,
  input logic                          handover,
  input logic                          tile_partial,
  input logic                          flush_mode,
  input logic [11:0]                   tile_q,
  input logic                          allocate,
  input logic [11:0]                   row_q
);

  import junco_tb_probe_pkg::*;

  int         slice;
  bit         reset_seen;
  int         reset_run;
  lane_slot_t seen [2];
  bit         evicted [int];

  assign slice = int'(slice_id);

  initial begin
    slices_bound++;
    reset_seen = 1'b0;
    reset_run = 0;
  end

  // Checks armed after the first low rst_n
  always @(posedge clk) begin
    int occupancy;
    int in_use;
    if (rst_n === 1'b0) reset_seen = 1'b1;
    reset_run = rst_n === 1'b1 && reset_seen ? reset_run + 1 : 0;
    seen[0] = lane0_in;
    seen[1] = lane1_in;

    if (reset_run > 2) begin
      occupancy = int'(buffer_count) + int'(buffer_writes) - int'(buffer_pop);
      if (occupancy > buffer_peak[slice]) buffer_peak[slice] = occupancy;
      if (occupancy > BUFFER_ROWS)
        fail($sformatf("slice %0d input buffer holds %0d rows after this edge", slice, occupancy));

      in_use = SLOTS - int'(free_count);
      if (in_use > slots_peak[slice]) slots_peak[slice] = in_use;
      if (in_use >= DEEP_SLOTS) deep_cycles[slice]++;

      // A partial tile handed over outside the job-end flush is an eviction
      if (job_start) evicted.delete();
      if (handover && tile_partial && !flush_mode) begin
        evictions[slice]++;
        evicted[int'(tile_q)] = 1'b1;
      end
      // A row of the tile that leaves its slot in this very cycle
      if (allocate && handover && tile_partial && row_q == tile_q) handover_rows[slice]++;
      if (allocate && evicted.exists(int'(row_q))) begin
        split_tiles[slice]++;
        evicted.delete(int'(row_q));
      end
    end
  end

  // Values of this cycle, compared after both edge processes have run
  always @(negedge clk) begin
    hold_level[slice] = hold === 1'b1;
    if (reset_run > slice + 2 && distributor_run > slice + 2) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (seen[lane] !== history[lane][slice]) begin
          fail($sformatf("slice %0d lane %0d input differs from the distributor's output %0d cycles earlier in:%s",
                         slice, lane, slice, slot_difference(seen[lane], history[lane][slice])));
        end
      end
      lane_checks[slice]++;
    end
  end

endmodule

bind drw_distributor junco_tb_lane_source u_tb_lane_source (
  .clk   (clk),
  .rst_n (rst_n),
  .lane0 ({lane0_valid, lane0_kind, lane0_data, lane0_offset, lane0_mask0, lane0_mask1, lane0_row, lane0_slice0,
           lane0_tile0, lane0_slice1, lane0_tile1}),
  .lane1 ({lane1_valid, lane1_kind, lane1_data, lane1_offset, lane1_mask0, lane1_mask1, lane1_row, lane1_slice0,
           lane1_tile0, lane1_slice1, lane1_tile1})
);

bind junco_slice junco_tb_slice_probe u_tb_probe (
  .clk           (clk),
  .rst_n         (rst_n_q),
  .slice_id      (slice_id),
  .lane0_in      ({lane0_in_valid, lane0_in_kind, lane0_in_data, lane0_in_offset, lane0_in_mask0, lane0_in_mask1,
                   lane0_in_row, lane0_in_slice0, lane0_in_tile0, lane0_in_slice1, lane0_in_tile1}),
  .lane1_in      ({lane1_in_valid, lane1_in_kind, lane1_in_data, lane1_in_offset, lane1_in_mask0, lane1_in_mask1,
                   lane1_in_row, lane1_in_slice0, lane1_in_tile0, lane1_in_slice1, lane1_in_tile1}),
  .buffer_count  (u_input.count),
  .buffer_writes (u_input.write_count),
  .buffer_pop    (u_input.pop),
  .job_start     (u_input.job_start),
  .free_count    (u_stage.free_count),
  .hold          (u_stage.hold),
  .handover      (u_stage.handover),
  .tile_partial  (u_stage.tile_partial),
  .flush_mode    (u_stage.flush_mode),
  .tile_q        (u_stage.tile_q),
  .allocate      (u_stage.allocate),
  .row_q         (u_stage.row_q)
);
