// ----------------------------------------------------------------------------
// scan_flush.sv  Shifts a flush and marker through every scan chain
// ----------------------------------------------------------------------------

// The chain table (+chains=FILE) has one line per scan port: port, length,
// output parity. A chain of length L must return the bit shifted in before
// clock edge k after edge k + L - 1, inverted when the parity is 1.

module scan_flush #(
  parameter int WIDTH = 4,
  parameter real PERIOD_NS = 10.0
) (
  output logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MARKER_BITS = 32;
  localparam int MARGIN = 64;

  int   lengths [WIDTH];
  bit   parities [WIDTH];
  bit   listed [WIDTH];
  int   longest;
  int   edges;
  logic history [];
  int   mismatches [WIDTH];
  int   unknowns [WIDTH];
  int   rises [WIDTH];
  int   falls [WIDTH];
  int   first_error [WIDTH];
  int   failed_chains;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Each port gets its own marker, so that swapped chains of equal length
  // are told apart.
  function automatic logic [MARKER_BITS-1:0] marker(int port);
    return {16'hB38F, 16'(port * 16'h9E37 + 16'h0C21)};
  endfunction

  // Flush (0011 repeated) through the whole chain, the marker, then flush
  function automatic logic stimulus(int port, int index);
    logic [MARKER_BITS-1:0] word;
    int                     offset;
    word = marker(port);
    offset = index - lengths[port];
    if (offset >= 0 && offset < MARKER_BITS)
      return word[MARKER_BITS - 1 - offset];
    return logic'((index >> 1) & 1);
  endfunction

  // ==========================================================================
  // Chain table
  // ==========================================================================

  task automatic read_table();
    string path;
    int    file;
    int    port;
    int    length;
    int    parity;
    int    fields;
    string line;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_flush: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_flush: cannot open %s", path);
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      fields = $sscanf(line, "%d %d %d", port, length, parity);
      if (fields != 3) $fatal(1, "scan_flush: bad line in %s: %s", path, line);
      if (port < 0 || port >= WIDTH) $fatal(1, "scan_flush: port %0d outside 0..%0d", port, WIDTH - 1);
      if (listed[port]) $fatal(1, "scan_flush: port %0d listed twice", port);
      if (length < 1) $fatal(1, "scan_flush: port %0d has length %0d", port, length);
      listed[port] = 1'b1;
      lengths[port] = length;
      parities[port] = bit'(parity);
    end
    $fclose(file);
    for (int p = 0; p < WIDTH; p++)
      if (!listed[p]) $fatal(1, "scan_flush: no chain listed for port %0d", p);
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  function automatic logic sample(int port, int edge_index);
    return history[port * (edges + 1) + edge_index];
  endfunction

  function automatic int marker_edge(int port, bit parity, int source);
    logic [MARKER_BITS-1:0] expected;
    bit                     found;
    expected = marker(source) ^ {MARKER_BITS{parity}};
    for (int k = 1; k + MARKER_BITS - 1 <= edges; k++) begin
      found = 1'b1;
      for (int i = 0; i < MARKER_BITS && found; i++)
        if (sample(port, k + i) !== expected[MARKER_BITS - 1 - i]) found = 1'b0;
      if (found) return k;
    end
    return -1;
  endfunction

  initial begin
    logic expected;
    int   at;
    int   found_parity;
    int   measured;

    clk = 1'b0;
    scan_in = '0;
    read_table();

    longest = 0;
    foreach (lengths[p]) if (lengths[p] > longest) longest = lengths[p];
    edges = 2 * longest + MARKER_BITS + MARGIN;
    history = new[WIDTH * (edges + 1)];

    // Bit k - 1 is applied before edge k, and edge k's result is sampled
    // half a period later, just before the next bit is applied.
    for (int p = 0; p < WIDTH; p++) scan_in[p] = stimulus(p, 0);
    for (int k = 1; k <= edges; k++) begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
      for (int p = 0; p < WIDTH; p++) begin
        history[p * (edges + 1) + k] = scan_out[p];
        if (k > lengths[p]) begin
          if (sample(p, k) === 1'b1 && sample(p, k - 1) === 1'b0) rises[p]++;
          if (sample(p, k) === 1'b0 && sample(p, k - 1) === 1'b1) falls[p]++;
        end
        if (k >= lengths[p]) begin
          expected = stimulus(p, k - lengths[p]) ^ parities[p];
          if ($isunknown(sample(p, k))) unknowns[p]++;
          if (sample(p, k) !== expected) begin
            if (mismatches[p] == 0) first_error[p] = k;
            mismatches[p]++;
          end
        end
        scan_in[p] = stimulus(p, k);
      end
    end

    // ========================================================================
    // Report
    // ========================================================================

    $display("SCAN  port  length  parity  measured  found  toggles  unknown  mismatches");
    failed_chains = 0;
    for (int p = 0; p < WIDTH; p++) begin
      measured = -1;
      found_parity = -1;
      for (int parity = 0; parity < 2 && measured < 0; parity++) begin
        at = marker_edge(p, bit'(parity), p);
        if (at >= 0) begin
          measured = at - lengths[p];
          found_parity = parity;
        end
      end
      $display("SCAN  %4d  %6d  %6d  %8d  %5d  %7d  %7d  %10d", p, lengths[p], parities[p], measured, found_parity,
               rises[p] + falls[p], unknowns[p], mismatches[p]);
      if (mismatches[p] != 0 || rises[p] == 0 || falls[p] == 0 || measured != lengths[p]
          || found_parity != int'(parities[p])) begin
        failed_chains++;
        if (unknowns[p] != 0)
          $error("port %0d: scan_out unknown on %0d edges", p, unknowns[p]);
        else if (rises[p] == 0 || falls[p] == 0)
          $error("port %0d: scan_out does not toggle (last value %b)", p, sample(p, edges));
        else if (measured < 0)
          $error("port %0d: marker not seen at scan_out in %0d edges", p, edges);
        else if (measured != lengths[p] || found_parity != int'(parities[p]))
          $error("port %0d: marker after %0d edges with parity %0d, chain table gives %0d and %0d", p, measured,
                 found_parity, lengths[p], parities[p]);
        else
          $error("port %0d: %0d mismatches, first after edge %0d", p, mismatches[p], first_error[p]);
        if (measured < 0)
          for (int other = 0; other < WIDTH; other++)
            for (int parity = 0; parity < 2; parity++)
              if (other != p && marker_edge(p, bit'(parity), other) >= 0)
                $display("SCAN  port %0d carries the marker of port %0d", p, other);
      end
    end

    if (failed_chains == 0)
      $display("SCAN SHIFT PASS %0d chains, longest %0d, %0d edges", WIDTH, longest, edges);
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, WIDTH);
    $finish;
  end

endmodule
