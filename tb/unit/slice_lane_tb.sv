// ----------------------------------------------------------------------------
// slice_lane_tb.sv  Unit testbench for the lane stage through slice_input
// ----------------------------------------------------------------------------

module tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // Three slices in a row, as at the top: each one's lane outputs feed the
  // next one's inputs
  localparam int SLICES = 3;
  localparam int CYCLES = 20000;
  localparam int FIELDS = 11;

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
  } slot_t;

  string field_names [FIELDS] = '{"valid", "kind", "data", "offset", "mask0", "mask1", "row", "slice0", "tile0",
                                  "slice1", "tile1"};

  // --------------------------------------------------------------------------
  // Clock, reset and the units
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = !clk;

  slot_t lane_in  [SLICES][2];
  slot_t lane_out [SLICES][2];
  slot_t source   [2];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    if (k == 0) begin : g_first
      assign lane_in[k][0] = source[0];
      assign lane_in[k][1] = source[1];
    end else begin : g_next
      assign lane_in[k][0] = lane_out[k - 1][0];
      assign lane_in[k][1] = lane_out[k - 1][1];
    end

    slice_input dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .slice_id         (3'(k)),
      .lane0_valid      (lane_in[k][0].valid),
      .lane0_kind       (lane_in[k][0].kind),
      .lane0_data       (lane_in[k][0].data),
      .lane0_offset     (lane_in[k][0].offset),
      .lane0_mask0      (lane_in[k][0].mask0),
      .lane0_mask1      (lane_in[k][0].mask1),
      .lane0_row        (lane_in[k][0].row),
      .lane0_slice0     (lane_in[k][0].slice0),
      .lane0_tile0      (lane_in[k][0].tile0),
      .lane0_slice1     (lane_in[k][0].slice1),
      .lane0_tile1      (lane_in[k][0].tile1),
      .lane0_out_valid  (lane_out[k][0].valid),
      .lane0_out_kind   (lane_out[k][0].kind),
      .lane0_out_data   (lane_out[k][0].data),
      .lane0_out_offset (lane_out[k][0].offset),
      .lane0_out_mask0  (lane_out[k][0].mask0),
      .lane0_out_mask1  (lane_out[k][0].mask1),
      .lane0_out_row    (lane_out[k][0].row),
      .lane0_out_slice0 (lane_out[k][0].slice0),
      .lane0_out_tile0  (lane_out[k][0].tile0),
      .lane0_out_slice1 (lane_out[k][0].slice1),
      .lane0_out_tile1  (lane_out[k][0].tile1),
      .lane1_valid      (lane_in[k][1].valid),
      .lane1_kind       (lane_in[k][1].kind),
      .lane1_data       (lane_in[k][1].data),
      .lane1_offset     (lane_in[k][1].offset),
      .lane1_mask0      (lane_in[k][1].mask0),
      .lane1_mask1      (lane_in[k][1].mask1),
      .lane1_row        (lane_in[k][1].row),
      .lane1_slice0     (lane_in[k][1].slice0),
      .lane1_tile0      (lane_in[k][1].tile0),
      .lane1_slice1     (lane_in[k][1].slice1),
      .lane1_tile1      (lane_in[k][1].tile1),
      .lane1_out_valid  (lane_out[k][1].valid),
      .lane1_out_kind   (lane_out[k][1].kind),
      .lane1_out_data   (lane_out[k][1].data),
      .lane1_out_offset (lane_out[k][1].offset),
      .lane1_out_mask0  (lane_out[k][1].mask0),
      .lane1_out_mask1  (lane_out[k][1].mask1),
      .lane1_out_row    (lane_out[k][1].row),
      .lane1_out_slice0 (lane_out[k][1].slice0),
      .lane1_out_tile0  (lane_out[k][1].tile0),
      .lane1_out_slice1 (lane_out[k][1].slice1),
      .lane1_out_tile1  (lane_out[k][1].tile1),
      .row_valid        (),
      .row_ready        (1'b1),
      .row_q            (),
      .row_index        (),
      .row_data         (),
      .row_mask         (),
      .job_start        (),
      .end_seen         (),
      .input_empty      ()
    );
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // A local generator gives the same stimulus in every simulator
  bit [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  // Every field is random. A piece for one of the slices here has its mask
  // cleared, so that no row enters an input buffer that nothing drains in
  // step with a distributor.
  function automatic slot_t random_slot();
    slot_t slot;
    slot.valid  = random32() % 4 != 0;
    slot.kind   = 2'(random32());
    for (int i = 0; i < 8; i++) slot.data[32*i +: 32] = random32();
    slot.offset = 5'(random32());
    slot.mask0  = random32();
    slot.mask1  = random32();
    slot.row    = 3'(random32());
    slot.slice0 = 3'(random32());
    slot.tile0  = 12'(random32());
    slot.slice1 = 3'(random32());
    slot.tile1  = 12'(random32());
    if (int'(slot.slice0) < SLICES) slot.mask0 = '0;
    if (int'(slot.slice1) < SLICES) slot.mask1 = '0;
    return slot;
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic logic [FIELDS-1:0] differences(slot_t seen, slot_t want);
    logic [FIELDS-1:0] fields;
    fields[0]  = seen.valid  !== want.valid;
    fields[1]  = seen.kind   !== want.kind;
    fields[2]  = seen.data   !== want.data;
    fields[3]  = seen.offset !== want.offset;
    fields[4]  = seen.mask0  !== want.mask0;
    fields[5]  = seen.mask1  !== want.mask1;
    fields[6]  = seen.row    !== want.row;
    fields[7]  = seen.slice0 !== want.slice0;
    fields[8]  = seen.tile0  !== want.tile0;
    fields[9]  = seen.slice1 !== want.slice1;
    fields[10] = seen.tile1  !== want.tile1;
    return fields;
  endfunction

  slot_t  sampled [SLICES][2];
  logic   reset_sampled;
  bit     armed;
  int     errors;
  longint compared;
  longint reset_edges;
  longint valid_cleared;
  longint field_changes [FIELDS];
  slot_t  previous_in [2];

  // Inputs and reset as the edge saw them
  always @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      sampled[k][0] = lane_in[k][0];
      sampled[k][1] = lane_in[k][1];
    end
    reset_sampled = rst_n;
  end

  // Outputs after the edge: the inputs of one cycle earlier, with valid
  // cleared by a reset edge. The other fields have no reset and keep
  // following their inputs through it.
  always @(negedge clk) begin
    if (armed) begin
      for (int k = 0; k < SLICES; k++) begin
        for (int lane = 0; lane < 2; lane++) begin
          slot_t             want;
          logic [FIELDS-1:0] wrong;
          want = sampled[k][lane];
          if (reset_sampled !== 1'b1) want.valid = 1'b0;
          wrong = differences(lane_out[k][lane], want);
          if (wrong != '0) begin
            errors++;
            for (int f = 0; f < FIELDS; f++) begin
              if (wrong[f] && errors <= 20)
                $error("slice %0d lane %0d: out %s differs from its input one cycle earlier", k, lane, field_names[f]);
            end
          end
          compared++;
          if (reset_sampled !== 1'b1 && sampled[k][lane].valid === 1'b1) valid_cleared++;
        end
      end
      if (reset_sampled !== 1'b1) reset_edges++;

      // The stimulus must move every field, or its check proves nothing
      for (int lane = 0; lane < 2; lane++) begin
        logic [FIELDS-1:0] moved;
        moved = differences(sampled[0][lane], previous_in[lane]);
        for (int f = 0; f < FIELDS; f++) field_changes[f] += moved[f];
        previous_in[lane] = sampled[0][lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (64'(seed) << 24) ^ 64'(seed);
    errors = 0;
    compared = 0;
    reset_edges = 0;
    valid_cleared = 0;
    armed = 1'b0;
    foreach (field_changes[f]) field_changes[f] = 0;
    source[0] = random_slot();
    source[1] = random_slot();
    previous_in = source;

    // Reset long enough to clear every slot register, with the lanes moving
    repeat (4) begin
      @(posedge clk);
      #100;
      source[0] = random_slot();
      source[1] = random_slot();
    end
    rst_n = 1'b1;
    @(posedge clk);
    #100;
    armed = 1'b1;

    // Random traffic with a short reset now and then
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      source[0] = random_slot();
      source[1] = random_slot();
      if (random32() % 500 == 0) rst_n = 1'b0;
      else if (!rst_n && random32() % 3 == 0) rst_n = 1'b1;
      @(posedge clk);
      #100;
    end
    rst_n = 1'b1;
    repeat (SLICES + 2) @(posedge clk);

    $display("compared %0d lane cycles, %0d reset edges, %0d valid slots cleared by reset", compared, reset_edges,
             valid_cleared);
    for (int f = 0; f < FIELDS; f++) begin
      if (field_changes[f] < CYCLES / 4) begin
        $error("field %s changed in only %0d cycles", field_names[f], field_changes[f]);
        errors++;
      end
    end
    if (reset_edges == 0 || valid_cleared == 0) begin
      $error("no reset edge met a valid slot");
      errors++;
    end
    if (errors != 0) $fatal(1, "slice_lane_tb FAILED with %0d errors", errors);
    $display("slice_lane_tb PASSED");
    $finish;
  end

endmodule
