// ----------------------------------------------------------------------------
// drw_distributor_equiv_tb.sv  Distributor against its reference, cycle by cycle
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module drw_distributor_equiv_tb;

  parameter int NUM_SLICES = 8;

  localparam int WINDOW_LIMIT = 4096 * NUM_SLICES;
  localparam int DRAIN_WAIT   = 6;
  localparam int UNIT         = 0;
  localparam int REFERENCE    = 1;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Decoder pins, job registers and slice feedback
  // --------------------------------------------------------------------------

  logic         lz_valid [2];
  logic         lz_ready [2];
  logic [255:0] lz_data  [2];
  logic [39:0]  lz_addr  [2];
  logic [5:0]   lz_count [2];
  logic         lz_last  [2];

  logic                  start_pulse = 1'b0;
  logic [39:8]           surf_base = '0;
  logic [15:0]           window = '0;
  logic [NUM_SLICES-1:0] slice_hold = '0;
  logic [NUM_SLICES-1:0] slice_done = '0;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      lz_valid[lane] = 1'b0;
      lz_data[lane]  = '0;
      lz_addr[lane]  = '0;
      lz_count[lane] = '0;
      lz_last[lane]  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic [39:8] job_base;
  logic [15:0] job_window;
  logic [39:6] job_md_base;
  logic        job_open;
  logic        job_start;
  logic        job_end;
  logic        job_busy;
  logic        job_done;
  logic        start_refused;
  logic        window_err;
  logic        beat_err;
  logic [1:0]  beat_error;
  logic [1:0]  window_error;
  logic        advance [2];

  logic         beat_valid [2];
  logic [255:0] beat_data  [2];
  logic [39:0]  beat_addr  [2];
  logic [5:0]   beat_count [2];
  logic         beat_last  [2];

  logic         head_valid  [2];
  logic [255:0] head_data   [2];
  logic [4:0]   head_offset [2];
  logic [31:0]  head_mask0  [2];
  logic [31:0]  head_mask1  [2];
  logic         head_any0   [2];
  logic         head_any1   [2];
  logic         head_full0  [2];
  logic         head_full1  [2];
  logic [2:0]   head_row    [2];
  logic [2:0]   head_slice0 [2];
  logic [11:0]  head_tile0  [2];
  logic [2:0]   head_slice1 [2];
  logic [11:0]  head_tile1  [2];
  logic         head_last   [2];
  logic         ahead_valid  [2];
  logic [31:0]  ahead_mask0  [2];
  logic [31:0]  ahead_mask1  [2];
  logic         ahead_any0   [2];
  logic         ahead_any1   [2];
  logic [2:0]   ahead_row    [2];
  logic [2:0]   ahead_slice0 [2];
  logic [11:0]  ahead_tile0  [2];
  logic [2:0]   ahead_slice1 [2];
  logic [11:0]  ahead_tile1  [2];

  // Outputs by side (unit, reference) and lane
  logic         advance_out [2][2];
  logic [1:0]   last_out    [2];
  logic [1:0]   end_out     [2];
  logic         lane_valid  [2][2];
  logic [1:0]   lane_kind   [2][2];
  logic [255:0] lane_data   [2][2];
  logic [4:0]   lane_offset [2][2];
  logic [31:0]  lane_mask0  [2][2];
  logic [31:0]  lane_mask1  [2][2];
  logic [2:0]   lane_row    [2][2];
  logic [2:0]   lane_slice0 [2][2];
  logic [11:0]  lane_tile0  [2][2];
  logic [2:0]   lane_slice1 [2][2];
  logic [11:0]  lane_tile1  [2][2];

  drw_job_control #(
    .NUM_SLICES (NUM_SLICES),
    .DRAIN_WAIT (DRAIN_WAIT)
  ) u_job_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_pulse   (start_pulse),
    .clear_errors  (1'b0),
    .bist_busy     (1'b0),
    .surf_base     (surf_base),
    .window        (window),
    .md_base       (34'd0),
    .job_base      (job_base),
    .job_window    (job_window),
    .job_md_base   (job_md_base),
    .job_open      (job_open),
    .job_start     (job_start),
    .job_end       (job_end),
    .last_sent     (last_out[UNIT]),
    .end_sent      (end_out[UNIT]),
    .slice_done    (slice_done),
    .write_empty   (1'b1),
    .beat_error    (beat_error),
    .window_error  (window_error),
    .job_busy      (job_busy),
    .job_done      (job_done),
    .start_refused (start_refused),
    .window_err    (window_err),
    .beat_err      (beat_err)
  );

  // The unit under test closes the loop to the ports and mappers. The
  // reference sees the same inputs, and its own advance is only compared.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign advance[lane] = advance_out[UNIT][lane];

    drw_lz_port u_port (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .job_open   (job_open),
      .advance    (advance[lane]),
      .lz_valid   (lz_valid[lane]),
      .lz_ready   (lz_ready[lane]),
      .lz_data    (lz_data[lane]),
      .lz_addr    (lz_addr[lane]),
      .lz_count   (lz_count[lane]),
      .lz_last    (lz_last[lane]),
      .beat_valid (beat_valid[lane]),
      .beat_data  (beat_data[lane]),
      .beat_addr  (beat_addr[lane]),
      .beat_count (beat_count[lane]),
      .beat_last  (beat_last[lane]),
      .beat_error (beat_error[lane])
    );

    drw_tile_mapper #(
      .NUM_SLICES (NUM_SLICES)
    ) u_mapper (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .advance      (advance[lane]),
      .job_base     (job_base),
      .job_window   (job_window),
      .in_valid     (beat_valid[lane]),
      .in_data      (beat_data[lane]),
      .in_addr      (beat_addr[lane]),
      .in_count     (beat_count[lane]),
      .in_last      (beat_last[lane]),
      .out_valid    (head_valid[lane]),
      .out_data     (head_data[lane]),
      .out_offset   (head_offset[lane]),
      .out_mask0    (head_mask0[lane]),
      .out_mask1    (head_mask1[lane]),
      .out_any0     (head_any0[lane]),
      .out_any1     (head_any1[lane]),
      .out_full0    (head_full0[lane]),
      .out_full1    (head_full1[lane]),
      .out_row      (head_row[lane]),
      .out_slice0   (head_slice0[lane]),
      .out_tile0    (head_tile0[lane]),
      .out_slice1   (head_slice1[lane]),
      .out_tile1    (head_tile1[lane]),
      .out_last     (head_last[lane]),
      .window_error (window_error[lane]),
      .ahead_valid  (ahead_valid[lane]),
      .ahead_mask0  (ahead_mask0[lane]),
      .ahead_mask1  (ahead_mask1[lane]),
      .ahead_any0   (ahead_any0[lane]),
      .ahead_any1   (ahead_any1[lane]),
      .ahead_row    (ahead_row[lane]),
      .ahead_slice0 (ahead_slice0[lane]),
      .ahead_tile0  (ahead_tile0[lane]),
      .ahead_slice1 (ahead_slice1[lane]),
      .ahead_tile1  (ahead_tile1[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Unit and reference
  // --------------------------------------------------------------------------

  drw_distributor #(
    .NUM_SLICES (NUM_SLICES)
  ) u_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head0_valid   (head_valid[0]),
    .head0_data    (head_data[0]),
    .head0_offset  (head_offset[0]),
    .head0_mask0   (head_mask0[0]),
    .head0_mask1   (head_mask1[0]),
    .head0_any0    (head_any0[0]),
    .head0_any1    (head_any1[0]),
    .head0_full0   (head_full0[0]),
    .head0_full1   (head_full1[0]),
    .head0_row     (head_row[0]),
    .head0_slice0  (head_slice0[0]),
    .head0_tile0   (head_tile0[0]),
    .head0_slice1  (head_slice1[0]),
    .head0_tile1   (head_tile1[0]),
    .head0_last    (head_last[0]),
    .head1_valid   (head_valid[1]),
    .head1_data    (head_data[1]),
    .head1_offset  (head_offset[1]),
    .head1_mask0   (head_mask0[1]),
    .head1_mask1   (head_mask1[1]),
    .head1_any0    (head_any0[1]),
    .head1_any1    (head_any1[1]),
    .head1_full0   (head_full0[1]),
    .head1_full1   (head_full1[1]),
    .head1_row     (head_row[1]),
    .head1_slice0  (head_slice0[1]),
    .head1_tile0   (head_tile0[1]),
    .head1_slice1  (head_slice1[1]),
    .head1_tile1   (head_tile1[1]),
    .head1_last    (head_last[1]),
    .ahead0_valid  (ahead_valid[0]),
    .ahead0_mask0  (ahead_mask0[0]),
    .ahead0_mask1  (ahead_mask1[0]),
    .ahead0_any0   (ahead_any0[0]),
    .ahead0_any1   (ahead_any1[0]),
    .ahead0_row    (ahead_row[0]),
    .ahead0_slice0 (ahead_slice0[0]),
    .ahead0_tile0  (ahead_tile0[0]),
    .ahead0_slice1 (ahead_slice1[0]),
    .ahead0_tile1  (ahead_tile1[0]),
    .ahead1_valid  (ahead_valid[1]),
    .ahead1_mask0  (ahead_mask0[1]),
    .ahead1_mask1  (ahead_mask1[1]),
    .ahead1_any0   (ahead_any0[1]),
    .ahead1_any1   (ahead_any1[1]),
    .ahead1_row    (ahead_row[1]),
    .ahead1_slice0 (ahead_slice0[1]),
    .ahead1_tile0  (ahead_tile0[1]),
    .ahead1_slice1 (ahead_slice1[1]),
    .ahead1_tile1  (ahead_tile1[1]),
    .advance0      (advance_out[UNIT][0]),
    .advance1      (advance_out[UNIT][1]),
    .slice_hold    (slice_hold),
    .job_start     (job_start),
    .job_end       (job_end),
    .last_sent     (last_out[UNIT]),
    .end_sent      (end_out[UNIT]),
    .port_ready    ({lz_ready[1], lz_ready[0]}),
    .lane0_valid   (lane_valid[UNIT][0]),
    .lane0_kind    (lane_kind[UNIT][0]),
    .lane0_data    (lane_data[UNIT][0]),
    .lane0_offset  (lane_offset[UNIT][0]),
    .lane0_mask0   (lane_mask0[UNIT][0]),
    .lane0_mask1   (lane_mask1[UNIT][0]),
    .lane0_row     (lane_row[UNIT][0]),
    .lane0_slice0  (lane_slice0[UNIT][0]),
    .lane0_tile0   (lane_tile0[UNIT][0]),
    .lane0_slice1  (lane_slice1[UNIT][0]),
    .lane0_tile1   (lane_tile1[UNIT][0]),
    .lane1_valid   (lane_valid[UNIT][1]),
    .lane1_kind    (lane_kind[UNIT][1]),
    .lane1_data    (lane_data[UNIT][1]),
    .lane1_offset  (lane_offset[UNIT][1]),
    .lane1_mask0   (lane_mask0[UNIT][1]),
    .lane1_mask1   (lane_mask1[UNIT][1]),
    .lane1_row     (lane_row[UNIT][1]),
    .lane1_slice0  (lane_slice0[UNIT][1]),
    .lane1_tile0   (lane_tile0[UNIT][1]),
    .lane1_slice1  (lane_slice1[UNIT][1]),
    .lane1_tile1   (lane_tile1[UNIT][1])
  );

  drw_distributor_ref #(
    .NUM_SLICES (NUM_SLICES)
  ) u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head0_valid   (head_valid[0]),
    .head0_data    (head_data[0]),
    .head0_offset  (head_offset[0]),
    .head0_mask0   (head_mask0[0]),
    .head0_mask1   (head_mask1[0]),
    .head0_any0    (head_any0[0]),
    .head0_any1    (head_any1[0]),
    .head0_full0   (head_full0[0]),
    .head0_full1   (head_full1[0]),
    .head0_row     (head_row[0]),
    .head0_slice0  (head_slice0[0]),
    .head0_tile0   (head_tile0[0]),
    .head0_slice1  (head_slice1[0]),
    .head0_tile1   (head_tile1[0]),
    .head0_last    (head_last[0]),
    .head1_valid   (head_valid[1]),
    .head1_data    (head_data[1]),
    .head1_offset  (head_offset[1]),
    .head1_mask0   (head_mask0[1]),
    .head1_mask1   (head_mask1[1]),
    .head1_any0    (head_any0[1]),
    .head1_any1    (head_any1[1]),
    .head1_full0   (head_full0[1]),
    .head1_full1   (head_full1[1]),
    .head1_row     (head_row[1]),
    .head1_slice0  (head_slice0[1]),
    .head1_tile0   (head_tile0[1]),
    .head1_slice1  (head_slice1[1]),
    .head1_tile1   (head_tile1[1]),
    .head1_last    (head_last[1]),
    .ahead0_valid  (ahead_valid[0]),
    .ahead0_mask0  (ahead_mask0[0]),
    .ahead0_mask1  (ahead_mask1[0]),
    .ahead0_any0   (ahead_any0[0]),
    .ahead0_any1   (ahead_any1[0]),
    .ahead0_row    (ahead_row[0]),
    .ahead0_slice0 (ahead_slice0[0]),
    .ahead0_tile0  (ahead_tile0[0]),
    .ahead0_slice1 (ahead_slice1[0]),
    .ahead0_tile1  (ahead_tile1[0]),
    .ahead1_valid  (ahead_valid[1]),
    .ahead1_mask0  (ahead_mask0[1]),
    .ahead1_mask1  (ahead_mask1[1]),
    .ahead1_any0   (ahead_any0[1]),
    .ahead1_any1   (ahead_any1[1]),
    .ahead1_row    (ahead_row[1]),
    .ahead1_slice0 (ahead_slice0[1]),
    .ahead1_tile0  (ahead_tile0[1]),
    .ahead1_slice1 (ahead_slice1[1]),
    .ahead1_tile1  (ahead_tile1[1]),
    .advance0      (advance_out[REFERENCE][0]),
    .advance1      (advance_out[REFERENCE][1]),
    .slice_hold    (slice_hold),
    .job_start     (job_start),
    .job_end       (job_end),
    .last_sent     (last_out[REFERENCE]),
    .end_sent      (end_out[REFERENCE]),
    .port_ready    ({lz_ready[1], lz_ready[0]}),
    .lane0_valid   (lane_valid[REFERENCE][0]),
    .lane0_kind    (lane_kind[REFERENCE][0]),
    .lane0_data    (lane_data[REFERENCE][0]),
    .lane0_offset  (lane_offset[REFERENCE][0]),
    .lane0_mask0   (lane_mask0[REFERENCE][0]),
    .lane0_mask1   (lane_mask1[REFERENCE][0]),
    .lane0_row     (lane_row[REFERENCE][0]),
    .lane0_slice0  (lane_slice0[REFERENCE][0]),
    .lane0_tile0   (lane_tile0[REFERENCE][0]),
    .lane0_slice1  (lane_slice1[REFERENCE][0]),
    .lane0_tile1   (lane_tile1[REFERENCE][0]),
    .lane1_valid   (lane_valid[REFERENCE][1]),
    .lane1_kind    (lane_kind[REFERENCE][1]),
    .lane1_data    (lane_data[REFERENCE][1]),
    .lane1_offset  (lane_offset[REFERENCE][1]),
    .lane1_mask0   (lane_mask0[REFERENCE][1]),
    .lane1_mask1   (lane_mask1[REFERENCE][1]),
    .lane1_row     (lane_row[REFERENCE][1]),
    .lane1_slice0  (lane_slice0[REFERENCE][1]),
    .lane1_tile0   (lane_tile0[REFERENCE][1]),
    .lane1_slice1  (lane_slice1[REFERENCE][1]),
    .lane1_tile1   (lane_tile1[REFERENCE][1])
  );

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  longint cycle = 0;
  int     mismatches = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void compare(string name, logic [255:0] unit_value, logic [255:0] reference_value);
    if (unit_value !== reference_value) begin
      mismatches++;
      $display("MISMATCH cycle %0d %s: unit %0h, reference %0h", cycle, name, unit_value, reference_value);
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Outputs settle by the falling edge. Four-state values are compared
  // exactly, so an unknown on one side only is a mismatch.
  always @(negedge clk) begin
    compare("advance0", advance_out[UNIT][0], advance_out[REFERENCE][0]);
    compare("advance1", advance_out[UNIT][1], advance_out[REFERENCE][1]);
    compare("last_sent", last_out[UNIT], last_out[REFERENCE]);
    compare("end_sent", end_out[UNIT], end_out[REFERENCE]);
    for (int lane = 0; lane < 2; lane++) begin
      compare($sformatf("lane%0d_valid", lane), lane_valid[UNIT][lane], lane_valid[REFERENCE][lane]);
      compare($sformatf("lane%0d_kind", lane), lane_kind[UNIT][lane], lane_kind[REFERENCE][lane]);
      compare($sformatf("lane%0d_data", lane), lane_data[UNIT][lane], lane_data[REFERENCE][lane]);
      compare($sformatf("lane%0d_offset", lane), lane_offset[UNIT][lane], lane_offset[REFERENCE][lane]);
      compare($sformatf("lane%0d_mask0", lane), lane_mask0[UNIT][lane], lane_mask0[REFERENCE][lane]);
      compare($sformatf("lane%0d_mask1", lane), lane_mask1[UNIT][lane], lane_mask1[REFERENCE][lane]);
      compare($sformatf("lane%0d_row", lane), lane_row[UNIT][lane], lane_row[REFERENCE][lane]);
      compare($sformatf("lane%0d_slice0", lane), lane_slice0[UNIT][lane], lane_slice0[REFERENCE][lane]);
      compare($sformatf("lane%0d_tile0", lane), lane_tile0[UNIT][lane], lane_tile0[REFERENCE][lane]);
      compare($sformatf("lane%0d_slice1", lane), lane_slice1[UNIT][lane], lane_slice1[REFERENCE][lane]);
      compare($sformatf("lane%0d_tile1", lane), lane_tile1[UNIT][lane], lane_tile1[REFERENCE][lane]);
    end
    if (mismatches != 0) begin
      $fatal(1, "FAIL: the unit and the reference differ in cycle %0d", cycle);
    end

    // Unknown control after reset would also hide in the exact comparison
    if (rst_n && ($isunknown(advance_out[UNIT][0]) || $isunknown(advance_out[UNIT][1])
                  || $isunknown(last_out[UNIT]) || $isunknown(end_out[UNIT])
                  || $isunknown(lane_valid[UNIT][0]) || $isunknown(lane_valid[UNIT][1]))) begin
      $fatal(1, "FAIL: unknown control output in cycle %0d", cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Case counters
  // --------------------------------------------------------------------------

  // Taken from the reference's mirror and arbiter, whose names are fixed
  typedef enum int {
    MATCH_ROW0,
    MATCH_ROW1,
    BOTH_ONE_SLICE,
    BOTH_TWO_SLICES,
    HELD_OPEN,
    HELD_MATCH,
    FILL,
    CLOSE_OTHERS,
    END_OPEN,
    JOB_START,
    BOTH_LANES,
    FIT_REFUSED,
    PAIR_REFUSED,
    ROW_REOPENED,
    TWO_OPEN,
    MATCH_TWO_OPEN,
    CASE_COUNT
  } case_t;

  string case_name [CASE_COUNT] = '{
    "match on row 0",
    "match on row 1",
    "both pieces in one slice",
    "pieces in two slices",
    "held with an open row",
    "held with a matching piece",
    "row filled by a merge",
    "closes other slices' rows",
    "job end with open rows",
    "job start",
    "both lanes back to back",
    "refused by fit",
    "lane 1 refused by the pair",
    "row re-opened",
    "sent with two open rows",
    "match with two open rows"
  };

  longint case_hits [CASE_COUNT];
  bit     both_sent_last = 1'b0;
  bit     rows_seen [int];
  int     peak_count = 0;

  initial begin
    for (int k = 0; k < CASE_COUNT; k++) begin
      case_hits[k] = 0;
    end
  end

  function automatic int row_key(int slice, logic [11:0] tile, logic [2:0] row);
    return (int'(tile) << 6) | (slice << 3) | int'(row);
  endfunction

  always @(negedge clk) begin
    bit both_sent;
    both_sent = 1'b0;

    if (rst_n) begin
      if (job_start) begin
        case_hits[JOB_START]++;
        rows_seen.delete();
      end

      for (int lane = 0; lane < 2; lane++) begin
        bit go;
        bit data;
        bit any_a;
        bit any_b;
        bit one_slice;
        bit held_open;
        bit held_match;
        bit close_others;
        bit open_any;
        bit match_any;
        int open_count;
        int key;

        go   = u_reference.go[lane];
        data = u_reference.data_candidate[lane];

        any_a        = 1'b0;
        any_b        = 1'b0;
        one_slice    = 1'b0;
        held_open    = 1'b0;
        held_match   = 1'b0;
        close_others = 1'b0;
        open_any     = 1'b0;
        match_any    = 1'b0;
        open_count   = 0;
        for (int s = 0; s < NUM_SLICES; s++) begin
          any_a = any_a || u_reference.take_a_q[lane][s];
          any_b = any_b || u_reference.take_b_q[lane][s];
          if (u_reference.take_a_q[lane][s] && u_reference.take_b_q[lane][s]) begin
            one_slice = 1'b1;
          end
          if (u_reference.hold_late[s] && u_reference.piece[lane][s]) begin
            held_open  = held_open || u_reference.open_valid[lane][s];
            held_match = held_match || u_reference.match_a_q[lane][s] || u_reference.match_b_q[lane][s];
          end
          if (u_reference.open_valid[lane][s] && !u_reference.piece[lane][s]) begin
            close_others = 1'b1;
          end
          open_any   = open_any || u_reference.open_valid[lane][s];
          match_any  = match_any || u_reference.match_a_q[lane][s] || u_reference.match_b_q[lane][s];
          open_count = open_count + int'(u_reference.open_valid[lane][s]);
        end

        // The two-row mirror rests on this
        if (open_count > 2) begin
          fail($sformatf("lane %0d of the reference has %0d open rows", lane, open_count));
        end

        if (go && data) begin
          for (int s = 0; s < NUM_SLICES; s++) begin
            if (u_reference.match_a_q[lane][s]) begin
              case_hits[MATCH_ROW0]++;
              if (u_reference.fill_a_q[lane][s]) begin
                case_hits[FILL]++;
              end
            end
            if (u_reference.match_b_q[lane][s]) begin
              case_hits[MATCH_ROW1]++;
              if (u_reference.fill_b_q[lane][s]) begin
                case_hits[FILL]++;
              end
            end

            // a piece of a row that this job had in the mirror before, now opened afresh
            if (u_reference.take_a_q[lane][s]) begin
              key = row_key(s, head_tile0[lane], head_row[lane]);
              if (!u_reference.match_a_q[lane][s] && rows_seen.exists(key)) begin
                case_hits[ROW_REOPENED]++;
              end
              rows_seen[key] = 1'b1;
            end
            if (u_reference.take_b_q[lane][s]) begin
              key = row_key(s, head_tile1[lane], 3'(head_row[lane] + 3'd1));
              if (!u_reference.match_b_q[lane][s] && rows_seen.exists(key)) begin
                case_hits[ROW_REOPENED]++;
              end
              rows_seen[key] = 1'b1;
            end
          end
          if (one_slice) begin
            case_hits[BOTH_ONE_SLICE]++;
          end
          if (any_a && any_b && !one_slice) begin
            case_hits[BOTH_TWO_SLICES]++;
          end
          if (close_others) begin
            case_hits[CLOSE_OTHERS]++;
          end
          if (open_count == 2) begin
            case_hits[TWO_OPEN]++;
            if (match_any) begin
              case_hits[MATCH_TWO_OPEN]++;
            end
          end
        end

        if (data && u_reference.held[lane] && !job_start) begin
          if (held_open) begin
            case_hits[HELD_OPEN]++;
          end
          if (held_match) begin
            case_hits[HELD_MATCH]++;
          end
        end

        if (go && u_reference.end_candidate[lane] && open_any) begin
          case_hits[END_OPEN]++;
        end

        if ((data || u_reference.end_candidate[lane]) && !job_start && !u_reference.held[lane] && !go) begin
          case_hits[FIT_REFUSED]++;
        end
      end

      both_sent = u_reference.go[0] && u_reference.data_candidate[0]
               && u_reference.go[1] && u_reference.data_candidate[1];
      if (both_sent && both_sent_last) begin
        case_hits[BOTH_LANES]++;
      end
      if (u_reference.go[0] && u_reference.fit1 && !u_reference.fit_both && u_reference.data_candidate[1]
          && !u_reference.held[1]) begin
        case_hits[PAIR_REFUSED]++;
      end

      for (int s = 0; s < NUM_SLICES; s++) begin
        if (int'(u_reference.used_q[s]) > peak_count) begin
          peak_count = int'(u_reference.used_q[s]);
        end
      end
    end
    both_sent_last = both_sent;
  end

  // --------------------------------------------------------------------------
  // Decoders
  // --------------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic [39:0]  addr;
    logic [5:0]   count;
    logic         last;
  } beat_t;

  beat_t       send_queue [2][$];
  logic [39:8] job_base_next;
  int          window_next;
  int          valid_percent [2] = '{100, 100};
  int          hold_percent = 0;

  for (genvar lane = 0; lane < 2; lane++) begin : g_decoder
    always @(posedge clk) begin
      if (lz_valid[lane] && lz_ready[lane]) begin
        void'(send_queue[lane].pop_front());
      end

      if (lz_valid[lane] && !lz_ready[lane] && (send_queue[lane].size() != 0)) begin
        lz_valid[lane] <= 1'b1;
      end else if ((send_queue[lane].size() != 0) && (($urandom % 100) < valid_percent[lane])) begin
        lz_valid[lane] <= 1'b1;
        lz_data[lane]  <= send_queue[lane][0].data;
        lz_addr[lane]  <= send_queue[lane][0].addr;
        lz_count[lane] <= send_queue[lane][0].count;
        lz_last[lane]  <= send_queue[lane][0].last;
      end else begin
        lz_valid[lane] <= 1'b0;
      end
    end
  end

  // A slice's hold changes at random moments, on every slice
  always @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (hold_percent == 0) begin
        slice_hold[s] <= 1'b0;
      end else if (($urandom % 100) < 5) begin
        slice_hold[s] <= ($urandom % 100) < hold_percent;
      end
    end
  end

  // Slices report done some cycles after both job ends have been sent
  logic [1:0] ends_seen = 2'b00;
  int         done_wait = 0;
  int         done_delay = 0;

  always @(posedge clk) begin
    if (!rst_n || start_pulse) begin
      ends_seen  <= 2'b00;
      done_wait  <= 0;
      slice_done <= '0;
    end else begin
      ends_seen <= ends_seen | end_out[UNIT];
      if (&ends_seen) begin
        if (done_wait >= done_delay) begin
          slice_done <= '1;
        end else begin
          done_wait <= done_wait + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic void queue_beat(int lane, longint relative, int count, bit last);
    beat_t beat;
    for (int i = 0; i < 8; i++) begin
      beat.data[32 * i +: 32] = $urandom;
    end
    if (relative < 0) begin
      relative = 0;
    end
    beat.addr  = 40'(longint'({job_base_next, 8'h00}) + relative);
    beat.count = 6'(count);
    beat.last  = last;
    send_queue[lane].push_back(beat);
  endfunction

  // Style 0: whole beats. Style 1: mostly whole, some short. Style 2: short.
  function automatic void queue_chunk(int lane, longint relative, int length, int style);
    int count;
    while (length > 0) begin
      case (style)
        0:       count = 32;
        1:       count = (($urandom % 4) == 0) ? 1 + ($urandom % 32) : 32;
        default: count = 1 + ($urandom % 12);
      endcase
      if (count > length) begin
        count = length;
      end
      queue_beat(lane, relative, count, 1'b0);
      relative = relative + count;
      length   = length - count;
    end
  endfunction

  // Cursors stay inside the job's window, apart from deliberate drops
  function automatic longint wrap(longint relative);
    longint span;
    span = longint'(window_next) * 256;
    if ((relative < 0) || (relative + 1024 > span)) begin
      return longint'($urandom) % ((span > 2048) ? span - 1024 : span);
    end
    return relative;
  endfunction

  task automatic queue_job(int bytes_per_lane [2]);
    longint cursor [2];
    longint queued [2];
    longint relative;
    int     mode;
    int     slice;
    int     tile;
    int     length;

    for (int lane = 0; lane < 2; lane++) begin
      cursor[lane] = wrap(longint'($urandom % (window_next < 64 ? window_next * 256 : 16384)));
      queued[lane] = 0;
    end

    while ((queued[0] < bytes_per_lane[0]) || (queued[1] < bytes_per_lane[1])) begin
      mode = $urandom % 16;
      for (int lane = 0; lane < 2; lane++) begin
        if (bytes_per_lane[lane] == 0) begin
          continue;
        end
        case (mode)
          // stream forward, with gaps
          0, 1, 2, 3, 4, 5: begin
            length = 1 + ($urandom % 700);
            queue_chunk(lane, cursor[lane], length, ($urandom % 3 == 0) ? 0 : 1);
            cursor[lane] = cursor[lane] + length + ((($urandom % 3) == 0) ? 0 : longint'($urandom % 200));
          end

          // step back a few bytes, so a piece of row 1 meets the open row
          6, 7: begin
            cursor[lane] = cursor[lane] - 1 - longint'($urandom % 48);
            length = 1 + ($urandom % 120);
            queue_chunk(lane, wrap(cursor[lane]), length, 1);
            cursor[lane] = cursor[lane] + length;
          end

          // revisit a tile written a little earlier
          8, 9: begin
            relative = wrap(cursor[lane] - longint'($urandom % 4096));
            length = 1 + ($urandom % 160);
            queue_chunk(lane, relative, length, $urandom % 3);
          end

          // both lanes scatter beats over the tiles of one slice
          10: begin
            if (lane == 0) begin
              slice = $urandom % NUM_SLICES;
              tile  = int'(wrap(cursor[0]) >>> 8) / NUM_SLICES;
            end
            length = 0;
            repeat (8 + ($urandom % 32)) begin
              relative = longint'((tile + int'($urandom % 4)) * NUM_SLICES + slice) * 256 + longint'($urandom % 256);
              if (relative + 1024 < longint'(window_next) * 256) begin
                queue_beat(lane, relative, 1 + ($urandom % 32), 1'b0);
                length = length + 16;
              end
            end
          end

          // both lanes stream whole rows into one slice
          11: begin
            if (lane == 0) begin
              slice = $urandom % NUM_SLICES;
              tile  = int'(wrap(cursor[0]) >>> 8) / NUM_SLICES;
            end
            relative = longint'((tile + 2 * lane) * NUM_SLICES + slice) * 256;
            length   = 256 * (1 + ($urandom % 2));
            if (relative + 1024 < longint'(window_next) * 256) begin
              queue_chunk(lane, relative, length, 0);
            end
          end

          // runs of short beats
          12, 13: begin
            length = 16 + ($urandom % 200);
            queue_chunk(lane, cursor[lane], length, 2);
            cursor[lane] = cursor[lane] + length;
          end

          // rows outside the window, and beats the port drops
          14: begin
            length = 1 + ($urandom % 100);
            if (window_next < WINDOW_LIMIT) begin
              queue_chunk(lane, longint'(window_next) * 256 + longint'($urandom % 2048), length, 1);
            end
            if (($urandom % 2) == 0) begin
              queue_beat(lane, cursor[lane], 0, 1'b0);
            end else begin
              queue_beat(lane, cursor[lane], 33 + ($urandom % 31), 1'b0);
            end
          end

          // a tile boundary crossed by every beat
          default: begin
            relative = (cursor[lane] | 255) - longint'($urandom % 31);
            length = 2 + ($urandom % 62);
            queue_chunk(lane, wrap(relative), length, 0);
            cursor[lane] = relative + length;
          end
        endcase
        cursor[lane] = wrap(cursor[lane]);
        queued[lane] = queued[lane] + length;
      end
    end
  endtask

  // The decoder's share ends with an empty beat, a short data beat that
  // leaves a row open, or last on its final beat.
  task automatic queue_last(int lane);
    case ($urandom % 4)
      0: queue_beat(lane, 0, 0, 1'b1);
      1, 2: queue_beat(lane, longint'($urandom % (window_next < 64 ? window_next * 256 : 16384)),
                       1 + ($urandom % 31), 1'b1);
      default: begin
        if (send_queue[lane].size() != 0) begin
          send_queue[lane][send_queue[lane].size() - 1].last = 1'b1;
        end else begin
          queue_beat(lane, 0, 0, 1'b1);
        end
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  task automatic run_job(int index);
    int bytes [2];
    int waited;

    job_base_next = 32'($urandom);
    window_next   = (($urandom % 4) == 0) ? 8 + ($urandom % 600) : WINDOW_LIMIT;
    hold_percent  = ($urandom % 5) * 10;
    for (int lane = 0; lane < 2; lane++) begin
      valid_percent[lane] = (($urandom % 3) == 0) ? 100 : 40 + ($urandom % 60);
      bytes[lane]         = (($urandom % 20) == 0) ? 0 : 2000 + ($urandom % 12000);
    end
    done_delay = $urandom % 40;

    surf_base <= job_base_next;
    window    <= (window_next == WINDOW_LIMIT) ? 16'd0 : 16'(window_next);
    @(posedge clk);
    start_pulse <= 1'b1;
    @(posedge clk);
    start_pulse <= 1'b0;
    repeat (3) @(negedge clk);
    if (!job_busy || job_done) begin
      fail($sformatf("job %0d did not start", index));
    end

    queue_job(bytes);
    for (int lane = 0; lane < 2; lane++) begin
      queue_last(lane);
    end

    waited = 0;
    while (!job_done && (waited < 200000)) begin
      @(negedge clk);
      waited++;
    end
    if (!job_done) begin
      fail($sformatf("job %0d never reported done", index));
    end
    if ((send_queue[0].size() != 0) || (send_queue[1].size() != 0)) begin
      fail($sformatf("job %0d ended with beats not taken", index));
    end
    repeat ($urandom % 12) @(posedge clk);
  endtask

  initial begin
    longint cycles_wanted;
    int     jobs;

    if (!$value$plusargs("cycles=%d", cycles_wanted)) begin
      cycles_wanted = 30000;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    jobs = 0;
    while ((cycle < cycles_wanted) && (errors == 0)) begin
      run_job(jobs);
      jobs++;
    end

    $display("case                              count");
    for (int k = 0; k < CASE_COUNT; k++) begin
      string name;
      name = case_name[k];
      while (name.len() < 28) begin
        name = {name, " "};
      end
      $display("%s %10d", name, case_hits[k]);
      if (case_hits[k] == 0) begin
        fail($sformatf("case never reached: %s", case_name[k]));
      end
    end
    $display("peak buffer count %0d", peak_count);
    $write("cases");
    for (int k = 0; k < CASE_COUNT; k++) begin
      $write(" %0d", case_hits[k]);
    end
    $write("\n");

    if (errors != 0) begin
      $error("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS drw_distributor_equiv_tb NUM_SLICES=%0d cycles %0d jobs %0d", NUM_SLICES, cycle, jobs);
    $finish;
  end

endmodule
