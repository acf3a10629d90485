// ----------------------------------------------------------------------------
// drw_write_port_tb.sv  Unit testbench of the write port and stall tree
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module drw_write_port_tb #(
  parameter int N = 8
);

  localparam int STAGES   = 2;
  localparam int SLICE_SD = 1;
  localparam int L        = STAGES + SLICE_SD;
  localparam int DEPTH    = L + 2;

  localparam logic [39:8] SURF_BASE = 32'h00A1_2300;
  localparam logic [39:6] MD_BASE   = 34'h0_0F00_0040;

  // ==========================================================================
  // Clock, reset and errors
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic [2:0]   owner;
    logic         kind;
    logic [2:0]   slice;
    logic [1:0]   index;
    logic [11:0]  tile;
    logic [63:0]  strb;
    logic [511:0] data;
  } slot_t;

  slot_t        head;
  slot_t        chain [N];
  logic [N-1:0] slice_stall;
  logic [N-1:0] slice_mdreq_stall;
  logic         head_stall;
  logic         east_stall;
  logic         east_md_stall;
  logic         stall_q;
  logic         port_empty;
  logic         wr_valid;
  logic         wr_ready;
  logic [39:0]  wr_addr;
  logic [511:0] wr_data;
  logic [63:0]  wr_strb;
  logic         head_mdreq_valid;
  logic [2:0]   head_mdreq_slice;
  logic [7:0]   head_mdreq_word;

  drw_stall_tree #(
    .NUM_SLICES  (N),
    .STAGES      (STAGES),
    .SLICE_DELAY (SLICE_SD)
  ) u_tree (
    .clk               (clk),
    .rst_n             (rst_n),
    .wr_stall_q        (stall_q),
    .md_stall_q        (1'b0),
    .slice_stall       (slice_stall),
    .slice_mdreq_stall (slice_mdreq_stall),
    .head_stall        (head_stall),
    .east_stall        (east_stall),
    .east_md_stall     (east_md_stall)
  );

  drw_chain_head #(.NUM_SLICES(N)) u_head (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (head_stall),
    .chain_valid (head.valid),
    .chain_owner (head.owner),
    .chain_kind  (head.kind),
    .chain_slice (head.slice),
    .chain_index (head.index),
    .chain_tile  (head.tile),
    .chain_strb  (head.strb),
    .chain_data  (head.data),
    .mdreq_valid (head_mdreq_valid),
    .mdreq_slice (head_mdreq_slice),
    .mdreq_word  (head_mdreq_word)
  );

  drw_write_port #(
    .NUM_SLICES (N),
    .DEPTH      (DEPTH)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .chain_valid (chain[N-1].valid),
    .chain_kind  (chain[N-1].kind),
    .chain_slice (chain[N-1].slice),
    .chain_index (chain[N-1].index),
    .chain_tile  (chain[N-1].tile),
    .chain_strb  (chain[N-1].strb),
    .chain_data  (chain[N-1].data),
    .east_stall  (east_stall),
    .surf_base   (SURF_BASE),
    .md_base     (MD_BASE),
    .port_empty  (port_empty),
    .stall_q     (stall_q),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_strb     (wr_strb)
  );

  // ==========================================================================
  // Slice chain model
  // ==========================================================================

  // Each slice registers its stall pin before the chain register uses it,
  // and puts a waiting beat into an empty slot it owns or whose owner is idle.
  // The queues are sized for eight slices at any N, because Verilator 5.046
  // aliased the queues of a seven-entry array.
  slot_t        pending [8][$];
  logic [N-1:0] stall_pin_q;
  logic [N-1:0] busy;
  int           inserted = 0;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      busy[k] = (pending[k].size() != 0);
    end
  end

  always @(posedge clk) begin
    slot_t incoming;
    slot_t next [N];

    if (!rst_n) begin
      stall_pin_q <= '0;
      for (int k = 0; k < N; k++) begin
        chain[k] <= '0;
      end
    end else begin
      stall_pin_q <= slice_stall;
      for (int k = 0; k < N; k++) begin
        incoming = (k == 0) ? head : chain[k-1];
        next[k]  = chain[k];
        if (!stall_pin_q[k]) begin
          next[k] = incoming;
          if (!incoming.valid && busy[k]
              && (32'(incoming.owner) == k || !busy[incoming.owner])) begin
            next[k]       = pending[k].pop_front();
            next[k].valid = 1'b1;
            next[k].owner = incoming.owner;
            inserted++;
          end
        end
      end
      for (int k = 0; k < N; k++) begin
        chain[k] <= next[k];
      end
    end
  end

  // ==========================================================================
  // Reference of the east end
  // ==========================================================================

  typedef struct {
    logic [39:0]  addr;
    logic [63:0]  strb;
    logic [511:0] data;
    logic         meta;
  } write_t;

  write_t expected [$];
  write_t open_group;
  logic   group_open = 1'b0;
  int     last_leave = -10;

  function automatic write_t place(slot_t beat);
    write_t w;
    int     number;
    int     word;
    w.meta = beat.kind;
    w.data = '0;
    w.strb = '0;
    if (!beat.kind) begin
      number = int'(beat.tile) * N + int'(beat.slice);
      w.addr = {SURF_BASE, 8'h00} + 40'(number) * 40'd256 + 40'(beat.index) * 40'd64;
      w.strb = beat.strb;
      w.data = beat.data;
    end else begin
      word   = int'(beat.tile[7:0]) * N + int'(beat.slice);
      w.addr = {MD_BASE, 6'h00} + 40'(word / 8) * 40'd64;
      w.strb[8*(word%8) +: 8]  = beat.strb[7:0];
      w.data[64*(word%8) +: 64] = beat.data[63:0];
    end
    return w;
  endfunction

  // A beat leaves the chain when the last register is valid and not held.
  always @(posedge clk) begin
    write_t w;
    if (rst_n) begin
      if (chain[N-1].valid && !stall_pin_q[N-1]) begin
        w = place(chain[N-1]);
        if (group_open && w.meta && open_group.meta && w.addr == open_group.addr
            && last_leave == cycle - 1) begin
          for (int b = 0; b < 64; b++) begin
            if (w.strb[b]) begin
              open_group.strb[b]         = 1'b1;
              open_group.data[8*b +: 8]  = w.data[8*b +: 8];
            end
          end
        end else begin
          if (group_open) begin
            expected.push_back(open_group);
          end
          open_group = w;
          group_open = 1'b1;
        end
        last_leave = cycle;
      end else if (group_open) begin
        expected.push_back(open_group);
        group_open = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Scoreboard and protocol checks
  // ==========================================================================

  int          written = 0;
  int          merged_lines = 0;
  int          peak_fill = 0;
  logic        held_valid = 1'b0;
  logic [39:0] held_addr;
  logic [63:0] held_strb;
  logic [511:0] held_data;

  always @(posedge clk) begin
    write_t e;
    if (rst_n) begin
      if (held_valid && !(wr_valid && wr_addr == held_addr && wr_strb == held_strb
                          && wr_data == held_data)) begin
        $error("cycle %0d: beat changed while wr_ready was low", cycle);
        errors++;
      end

      if (wr_valid && wr_ready) begin
        if (expected.size() == 0) begin
          $error("cycle %0d: unexpected beat at %h", cycle, wr_addr);
          errors++;
        end else begin
          e = expected.pop_front();
          if (wr_addr != e.addr || wr_strb != e.strb) begin
            $error("cycle %0d: beat %0d addr %h strb %h, expected %h %h",
                   cycle, written, wr_addr, wr_strb, e.addr, e.strb);
            errors++;
          end
          for (int b = 0; b < 64; b++) begin
            if (e.strb[b] && wr_data[8*b +: 8] != e.data[8*b +: 8]) begin
              $error("cycle %0d: beat %0d byte %0d is %h, expected %h",
                     cycle, written, b, wr_data[8*b +: 8], e.data[8*b +: 8]);
              errors++;
              break;
            end
          end
          if (e.meta && $countones(e.strb) > 8) begin
            merged_lines++;
          end
        end
        written++;
      end

      if (int'(u_dut.count) > peak_fill) begin
        peak_fill = int'(u_dut.count);
      end

      held_valid <= wr_valid && !wr_ready;
      held_addr  <= wr_addr;
      held_strb  <= wr_strb;
      held_data  <= wr_data;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int serial = 0;

  function automatic slot_t random_tile(int k);
    slot_t s;
    s.valid = 1'b1;
    s.owner = '0;
    s.kind  = 1'b0;
    s.slice = 3'(k);
    s.index = 2'($urandom);
    s.tile  = 12'($urandom);
    s.strb  = {$urandom, $urandom};
    if ($urandom % 4 == 0) begin
      s.strb = '1;
    end
    for (int j = 0; j < 16; j++) begin
      s.data[32*j +: 32] = $urandom;
    end
    s.data[31:0] = serial;
    serial++;
    return s;
  endfunction

  function automatic slot_t meta_word(int k, int lw);
    slot_t s;
    s.valid     = 1'b1;
    s.owner     = '0;
    s.kind      = 1'b1;
    s.slice     = 3'(k);
    s.index     = '0;
    s.tile      = {4'h0, 8'(lw)};
    s.strb      = 64'hFF;
    s.data      = '0;
    s.data[63:0] = {$urandom, $urandom};
    return s;
  endfunction

  logic feeding = 1'b0;
  logic sparse  = 1'b0;

  // Keep every slice backlogged, with bursts of write-backs for one line.
  // Sparse traffic lets the port run empty between beats.
  always @(negedge clk) begin
    if (sparse) begin
      for (int k = 0; k < N; k++) begin
        if ($urandom % 64 == 0) begin
          pending[k].push_back(random_tile(k));
        end
      end
    end else if (feeding) begin
      for (int k = 0; k < N; k++) begin
        if (pending[k].size() < 2) begin
          pending[k].push_back(random_tile(k));
        end
      end
      if ($urandom % 64 == 0) begin
        automatic int lw = $urandom % 256;
        for (int k = 0; k < N; k++) begin
          pending[k].push_front(meta_word(k, lw));
        end
      end
    end
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  typedef enum int { ALWAYS, PATTERN, AFTER_VALID, RANDOM, HELD_LOW } mode_t;

  mode_t mode = ALWAYS;
  logic  pattern_ready = 1'b1;
  int    wait_left = 0;

  // The AFTER_VALID receiver raises ready only once it has seen valid, as
  // valid/ready allows, and takes one beat each time.
  always @(negedge clk) begin
    case (mode)
      ALWAYS:      wr_ready = 1'b1;
      PATTERN:     wr_ready = pattern_ready;
      RANDOM:      wr_ready = ($urandom % 100) < 55;
      HELD_LOW:    wr_ready = 1'b0;
      AFTER_VALID: begin
        if (wr_ready) begin
          wr_ready  = 1'b0;
          wait_left = $urandom % 3;
        end else if (wr_valid) begin
          if (wait_left == 0) begin
            wr_ready = 1'b1;
          end else begin
            wait_left--;
          end
        end
      end
      default:     wr_ready = 1'b1;
    endcase
  end

  task automatic run_pattern(int low_cycles);
    for (int phase = 0; phase < 2 * L + 4; phase++) begin
      pattern_ready = 1'b1;
      repeat (phase) @(negedge clk);
      pattern_ready = 1'b0;
      repeat (low_cycles) @(negedge clk);
      pattern_ready = 1'b1;
      repeat (6) @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed_cycles;
    wr_ready = 1'b1;
    rst_n    = 1'b0;
    repeat (5) @(posedge clk);
    rst_n    = 1'b0;
    @(negedge clk);
    rst_n    = 1'b1;

    // The receiver answers valid only, from reset on
    mode   = AFTER_VALID;
    sparse = 1'b1;
    repeat (1000) @(negedge clk);
    sparse = 1'b0;
    $display("sparse after-valid run done at cycle %0d, %0d beats written", cycle, written);
    if (written == 0) begin
      $error("no beat written to a receiver that waits for valid");
      errors++;
    end

    feeding = 1'b1;
    mode    = ALWAYS;
    repeat (300) @(negedge clk);
    $display("always-ready run done at cycle %0d, %0d beats written", cycle, written);

    mode = PATTERN;
    run_pattern(1);
    run_pattern(2);
    run_pattern(3);
    run_pattern(5);
    run_pattern(40);
    $display("pattern runs done at cycle %0d, %0d beats written", cycle, written);

    mode = AFTER_VALID;
    repeat (3000) @(negedge clk);
    $display("after-valid receiver done at cycle %0d, %0d beats written", cycle, written);

    mode = HELD_LOW;
    repeat (2000) @(negedge clk);
    mode = ALWAYS;
    repeat (200) @(negedge clk);

    mode = RANDOM;
    seed_cycles = 8000;
    repeat (seed_cycles) @(negedge clk);

    // Drain with a receiver that only answers valid
    feeding = 1'b0;
    mode    = AFTER_VALID;
    repeat (2000) @(negedge clk);
    mode    = ALWAYS;
    repeat (200) @(negedge clk);

    if (group_open || expected.size() != 0) begin
      $error("%0d writes expected but never seen", expected.size() + int'(group_open));
      errors++;
    end
    for (int k = 0; k < N; k++) begin
      if (pending[k].size() != 0) begin
        $error("slice %0d still holds %0d beats", k, pending[k].size());
        errors++;
      end
    end
    if (!port_empty) begin
      $error("write port not empty after the drain");
      errors++;
    end
    if (merged_lines == 0) begin
      $error("no metadata line was merged");
      errors++;
    end

    $display("beats inserted %0d, writes %0d, merged metadata lines %0d, peak buffer fill %0d of %0d",
             inserted, written, merged_lines, peak_fill, DEPTH);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1, "drw_write_port_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog expired");
  end

endmodule
