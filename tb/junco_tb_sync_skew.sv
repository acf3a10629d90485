// ----------------------------------------------------------------------------
// junco_tb_sync_skew.sv  Arrival skew at every synchroniser first stage
// ----------------------------------------------------------------------------

// The model reaches inside the design, so like the slice monitors it is
// compiled by the project's own bench builds only (tb/bench.f). It replaces
// the first stage of every junco_sync and junco_reset_sync. While it is off
// the stage takes its input on the edge, as in the RTL.

package junco_tb_skew_pkg;

  // The functional constraints bound every path into a first stage to
  // 1,000 ps without clock latency, so a bit may arrive that much after the
  // register that launched it.
  localparam real BOUND_NS  = 1.0;
  localparam real WINDOW_NS = 0.02;
  localparam real SLOW_NS   = 3.0;

  bit          enabled = 1'b0;
  int unsigned draw = 0;
  int          stages = 0;
  int          bits = 0;
  longint      late_captures = 0;
  longint      metastable_captures = 0;

  // Input changes of the stages on the slow clock (apb_clk), for the tests
  // that place an apb_clk edge against a change
  bit          logging = 1'b0;
  realtime     slow_changes[$];

  // Delays set by a test, keyed by bit name, which replace the drawn ones
  // from the next draw on
  real         pinned [string];

  // The last change taken by each bit. A take counts as in the window when
  // any edge sampled that change inside the window, whichever way it
  // resolved.
  typedef struct {
    realtime changed;
    realtime taken;
    bit      window;
  } take_t;

  take_t       takes [string];
  bit          owners [string];

  // Bit b of the synchroniser instance at path, e.g.
  // junco_drw_tb.dut.u_cdc.u_command_sync[2]
  function automatic string bit_name(string path, int b);
    return $sformatf("%s[%0d]", path, b);
  endfunction

  function automatic void pin(string path, int b, real delay);
    pinned[bit_name(path, b)] = delay;
  endfunction

  // The synchroniser that holds a stage, two levels above it
  function automatic string owner_of(string path);
    int dots;
    dots = 0;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") dots++;
      if (dots == 2) return path.substr(0, i - 1);
    end
    return path;
  endfunction

  // Fixed arrivals for sweeps. While fixed is set, every bit takes fixed_ns,
  // or fixed_delays[k] in a stage whose instance path contains
  // fixed_paths[k]. A change of draw applies them.
  bit          fixed = 1'b0;
  real         fixed_ns = 0.0;
  string       fixed_paths[$];
  real         fixed_delays[$];

  // Arrival of bit 0 of each stage, by instance path, as last drawn
  real         drawn[string];

  function automatic bit has_part(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic real drawn_at(string part);
    foreach (drawn[path]) if (has_part(path, part)) return drawn[path];
    return -1.0;
  endfunction

  function automatic int unsigned scramble(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // One stream per instance, from +seed and the instance's path
  function automatic int unsigned seed_of(string path);
    int unsigned seed;
    int unsigned value;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    value = 32'h811C_9DC5 ^ (seed * 32'h9E37_79B9);
    foreach (path[i]) value = (value ^ 32'(path[i])) * 32'h0100_0193;
    return value == 0 ? 32'h1 : value;
  endfunction

endpackage

// ============================================================================
// First stage with a late arrival on each bit
// ============================================================================

module junco_tb_first_stage #(
  parameter int WIDTH   = 1,
  parameter bit CLEARED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] stage
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned      state;
  int unsigned      draw_seen;
  string            path;
  real              delay_ns [WIDTH];
  logic [WIDTH-1:0] current;
  logic [WIDTH-1:0] previous;
  realtime          changed_at [WIDTH];
  bit               window_hit [WIDTH];
  realtime          last_edge;
  bit               slow;
  string            owner;

  function automatic real uniform();
    state = junco_tb_skew_pkg::scramble(state);
    return real'(state >> 8) / 16777216.0;
  endfunction

  // Half of the bits take a corner of the bound, since the corners split a
  // word most often
  function automatic void draw_delays();
    foreach (delay_ns[b]) begin
      real pick;
      pick = uniform();
      if (pick < 0.25) delay_ns[b] = 0.0;
      else if (pick < 0.5) delay_ns[b] = junco_tb_skew_pkg::BOUND_NS;
      else delay_ns[b] = uniform() * junco_tb_skew_pkg::BOUND_NS;
      if (junco_tb_skew_pkg::pinned.exists(junco_tb_skew_pkg::bit_name(owner, b)))
        delay_ns[b] = junco_tb_skew_pkg::pinned[junco_tb_skew_pkg::bit_name(owner, b)];
    end
    if (junco_tb_skew_pkg::fixed) begin
      real chosen;
      chosen = junco_tb_skew_pkg::fixed_ns;
      foreach (junco_tb_skew_pkg::fixed_paths[k])
        if (junco_tb_skew_pkg::has_part(path, junco_tb_skew_pkg::fixed_paths[k])) chosen = junco_tb_skew_pkg::fixed_delays[k];
      foreach (delay_ns[b]) delay_ns[b] = chosen;
    end
    junco_tb_skew_pkg::drawn[path] = delay_ns[0];
    draw_seen = junco_tb_skew_pkg::draw;
  endfunction

  initial begin
    path = $sformatf("%m");
    state = junco_tb_skew_pkg::seed_of($sformatf("%m"));
    owner = junco_tb_skew_pkg::owner_of($sformatf("%m"));
    junco_tb_skew_pkg::owners[owner] = 1'b1;
    draw_delays();
    current = d;
    previous = d;
    foreach (changed_at[b]) changed_at[b] = -1000.0;
    foreach (window_hit[b]) window_hit[b] = 1'b0;
    last_edge = 0.0;
    slow = 1'b0;
    junco_tb_skew_pkg::stages++;
    junco_tb_skew_pkg::bits += WIDTH;
  end

  always @(d) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (d[b] !== current[b]) begin
        previous[b] = current[b];
        current[b] = d[b];
        changed_at[b] = $realtime;
        window_hit[b] = 1'b0;
        if (slow && junco_tb_skew_pkg::logging) junco_tb_skew_pkg::slow_changes.push_back($realtime);
      end
    end
  end

  // A bit that changed less than its delay before the edge is taken at its
  // old value, and one that changed within the window around that point
  // resolves either way. A change at the same instant as the edge comes from
  // a register clocked then, and the stage takes the old value.
  always @(posedge clk) begin
    realtime          now;
    real              age;
    logic [WIDTH-1:0] next;
    now = $realtime;
    slow = now - last_edge > junco_tb_skew_pkg::SLOW_NS;
    last_edge = now;
    if (draw_seen != junco_tb_skew_pkg::draw) draw_delays();

    next = d;
    if (junco_tb_skew_pkg::enabled) begin
      for (int b = 0; b < WIDTH; b++) begin
        age = now - changed_at[b];
        if (age <= 0.0) begin
          next[b] = previous[b];
        end else if (age < delay_ns[b] - junco_tb_skew_pkg::WINDOW_NS / 2.0) begin
          next[b] = previous[b];
          if (previous[b] !== d[b]) junco_tb_skew_pkg::late_captures++;
        end else if (age < delay_ns[b] + junco_tb_skew_pkg::WINDOW_NS / 2.0) begin
          next[b] = uniform() < 0.5 ? previous[b] : current[b];
          window_hit[b] = 1'b1;
          junco_tb_skew_pkg::metastable_captures++;
        end
      end
    end
    if (CLEARED && !rst_n) next = '0;
    else begin
      for (int b = 0; b < WIDTH; b++) begin
        if (next[b] !== stage[b] && next[b] === current[b] && changed_at[b] >= 0.0)
          junco_tb_skew_pkg::takes[junco_tb_skew_pkg::bit_name(owner, b)] = '{changed_at[b], now, window_hit[b]};
      end
    end
    stage <= next;
  end

endmodule

// ============================================================================
// Shells in the synchroniser wrappers
// ============================================================================

// Each bit is forced to a constant whenever the model's stage changes,
// because a force that follows an expression reached the stage a cycle late
// in Verilator. The stage keeps its own start value up to the first edge.

module junco_tb_sync_skew #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d
);

  logic [WIDTH-1:0] stage;
  bit               following;

  junco_tb_first_stage #(.WIDTH(WIDTH), .CLEARED(1'b1)) u_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .stage (stage)
  );

  initial begin
    following = 1'b0;
    @(posedge clk);
    @(negedge clk);
    following = 1'b1;
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    always @(stage[b] or following) begin
      if (following) begin
        case (stage[b])
          1'b0:    force junco_sync.stage1_q[b] = 1'b0;
          1'b1:    force junco_sync.stage1_q[b] = 1'b1;
          default: force junco_sync.stage1_q[b] = 1'bx;
        endcase
      end
    end
  end

endmodule

module junco_tb_reset_sync_skew (
  input  logic clk,
  input  logic rst_n_in
);

  logic stage;
  bit   following;

  junco_tb_first_stage #(.WIDTH(1), .CLEARED(1'b0)) u_stage (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n_in),
    .stage (stage)
  );

  initial begin
    following = 1'b0;
    @(posedge clk);
    @(negedge clk);
    following = 1'b1;
  end

  always @(stage or following) begin
    if (following) begin
      case (stage)
        1'b0:    force junco_reset_sync.stage1_q = 1'b0;
        1'b1:    force junco_reset_sync.stage1_q = 1'b1;
        default: force junco_reset_sync.stage1_q = 1'bx;
      endcase
    end
  end

endmodule

bind junco_sync junco_tb_sync_skew #(.WIDTH(WIDTH)) u_tb_skew (
  .clk   (clk),
  .rst_n (rst_n),
  .d     (d)
);

bind junco_reset_sync junco_tb_reset_sync_skew u_tb_skew (
  .clk      (clk),
  .rst_n_in (rst_n_in)
);
