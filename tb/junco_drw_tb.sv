// ----------------------------------------------------------------------------
// junco_drw_tb.sv  Self-checking testbench of the Junco-DRW writer
// ----------------------------------------------------------------------------

module junco_drw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import junco_tb_pkg::*;

  // Used only by builds that set JUNCO_BENCH_SLICES; the sign-off bench keeps
  // the design's own default
  parameter int SLICES = 8;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;
  real  clk_period_ns;
  real  apb_period_ns;

  initial begin
    clk_period_ns = 1.0;
    apb_period_ns = 10.07;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    if ($value$plusargs("apb_period_ns=%f", apb_period_ns)) begin
    end else if ($test$plusargs("test=backlog")) begin
      // The backlog test repeats a job cycle for cycle, so apb_clk is locked
      // to clk there
      apb_period_ns = 10.0 * clk_period_ns;
    end
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // apb_clk starts at a seed-dependent phase and drifts against clk. A test
  // steps the phase by setting apb_stretch_ns, which lengthens the next low
  // half-cycle once.
  real apb_stretch_ns;

  initial begin
    apb_clk = 1'b0;
    apb_stretch_ns = 0.0;
    #(0.1 + real'($urandom % 1000) / 1000.0 * apb_period_ns);
    forever begin
      #(apb_period_ns / 2.0);
      if (!apb_clk && apb_stretch_ns > 0.0) begin
        #(apb_stretch_ns);
        apb_stretch_ns = 0.0;
      end
      apb_clk = ~apb_clk;
    end
  end

  // Rising edges of apb_clk, counted and timed; read them at least a delta
  // after the edge
  longint  apb_edges;
  realtime apb_edge_time;

  initial begin
    apb_edges = 0;
    apb_edge_time = 0.0;
  end

  always @(posedge apb_clk) begin
    apb_edges++;
    apb_edge_time = $realtime;
  end

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         lz0_valid;
  logic         lz0_ready;
  logic [255:0] lz0_data;
  logic [39:0]  lz0_addr;
  logic [5:0]   lz0_count;
  logic         lz0_last;
  logic         lz1_valid;
  logic         lz1_ready;
  logic [255:0] lz1_data;
  logic [39:0]  lz1_addr;
  logic [5:0]   lz1_count;
  logic         lz1_last;

  logic         wr_valid;
  logic         wr_ready;
  logic [39:0]  wr_addr;
  logic [511:0] wr_data;
  logic [63:0]  wr_strb;

  logic         md_req_valid;
  logic         md_req_ready;
  logic [39:0]  md_req_addr;
  logic         md_rsp_valid;
  logic         md_rsp_ready;
  logic [63:0]  md_rsp_data;

  logic         scan_en;
  logic         test_mode;

  junco_drw
`ifdef JUNCO_BENCH_SLICES
    #(.NUM_SLICES(SLICES))
`endif
    dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .lz0_valid    (lz0_valid),
    .lz0_ready    (lz0_ready),
    .lz0_data     (lz0_data),
    .lz0_addr     (lz0_addr),
    .lz0_count    (lz0_count),
    .lz0_last     (lz0_last),
    .lz1_valid    (lz1_valid),
    .lz1_ready    (lz1_ready),
    .lz1_data     (lz1_data),
    .lz1_addr     (lz1_addr),
    .lz1_count    (lz1_count),
    .lz1_last     (lz1_last),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .md_req_valid (md_req_valid),
    .md_req_ready (md_req_ready),
    .md_req_addr  (md_req_addr),
    .md_rsp_valid (md_rsp_valid),
    .md_rsp_ready (md_rsp_ready),
    .md_rsp_data  (md_rsp_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ('0),
    .scan_out     ()
  );

  // ==========================================================================
  // Stream sources and memory
  // ==========================================================================

  junco_tb_lz_source lz0 (
    .clk   (clk),
    .valid (lz0_valid),
    .ready (lz0_ready),
    .data  (lz0_data),
    .addr  (lz0_addr),
    .count (lz0_count),
    .last  (lz0_last)
  );

  junco_tb_lz_source lz1 (
    .clk   (clk),
    .valid (lz1_valid),
    .ready (lz1_ready),
    .data  (lz1_data),
    .addr  (lz1_addr),
    .count (lz1_count),
    .last  (lz1_last)
  );

  junco_tb_memory memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .md_req_valid (md_req_valid),
    .md_req_ready (md_req_ready),
    .md_req_addr  (md_req_addr),
    .md_rsp_valid (md_rsp_valid),
    .md_rsp_ready (md_rsp_ready),
    .md_rsp_data  (md_rsp_data)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string  test_name;
  int     slices;
  longint cycle;
  longint watchdog_cycles;
  int     errors;

  function automatic void report(string text);
    errors++;
    if (errors <= 30) $display("ERROR: cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE: cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + int'(memory.errors);
`ifdef JUNCO_TB_PROBES
    total += junco_tb_probe_pkg::errors;
`endif
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in test %s)", total, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    watchdog_cycles = 400000;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      report($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam int  APB_TIMEOUT = 400;
  localparam real APB_DRIVE_DELAY = 1.0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Every access runs in one process, so the simulator compiles it once
  bit          apb_pending;
  bit          apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_result;
  bit          apb_result_ok;

  initial begin
    apb_pending = 1'b0;
    forever begin
      wait (apb_pending);
      apb_access_now(apb_request_write, apb_request_addr, apb_request_wdata, apb_result, apb_result_ok);
      apb_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_result;
    ok = apb_result_ok;
  endtask

  // Returns 0 when pready never came; a slave error is always reported
  task automatic apb_access_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit ok);
    int waited;
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    ok = apb_pready === 1'b1;
    rdata = apb_prdata;
    if (ok && apb_pslverr !== 1'b0) report($sformatf("pslverr on %s of %h", write ? "write" : "read", addr));
    if (ok && !write && $isunknown(apb_prdata)) report($sformatf("unknown read data at %h", addr));
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit ok;
    apb_access(1'b1, addr, value, unused, ok);
    if (!ok) report($sformatf("APB write to %h got no pready", addr));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] value);
    bit ok;
    apb_access(1'b0, addr, '0, value, ok);
    if (!ok) report($sformatf("APB read of %h got no pready", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    apb_read(addr, value);
    if (value !== expected) report($sformatf("%s: read %h from %h, expected %h", what, value, addr, expected));
  endtask

  // Transfers on the pins, for the tests that place an access on given edges.
  // Each starts APB_DRIVE_DELAY after a rising edge of apb_clk and returns at
  // the same point after its last edge, so calls follow back to back. The
  // setup phase is sampled by edge number setup_edge at setup_time.
  task automatic pin_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                              output longint setup_edge, output realtime setup_time);
    int waited;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    setup_edge = apb_edges;
    setup_time = apb_edge_time;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) report($sformatf("APB %s of %h on the pins got no pready", write ? "write" : "read", addr));
    rdata = apb_prdata;
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A new apb_clk period from the next half-cycle on
  task automatic set_apb_period(real period);
    @(posedge apb_clk);
    apb_period_ns = period;
    repeat (2) @(posedge apb_clk);
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // lane_closed: the lane's last beat was taken and no start has been written
  // since. job_open: a start was written and its done not yet seen.
  localparam int RESET_PORT_EDGES = 5;

  bit     lane_closed [2];
  bit     job_open;
  bit     monitors_on;
  int     reset_low_cycles;
  int     reset_port_margin;
  longint surface_beats;
  longint metadata_beats;
  longint write_cycles;
  longint md_region_low;
  longint md_region_high;
  bit     logging;
  int     ingest_log[$];
  bit     ready_low_log[$];
  bit     write_log[$];
  bit [3:0] lane_log[$];
  longint log_start;

  initial begin
    lane_closed[0] = 1'b1;
    lane_closed[1] = 1'b1;
    job_open = 1'b0;
    monitors_on = 1'b0;
    reset_low_cycles = 0;
    reset_port_margin = 0;
    surface_beats = 0;
    metadata_beats = 0;
    write_cycles = 0;
    md_region_low = 0;
    md_region_high = 0;
    logging = 1'b0;
    log_start = 0;
  end

  always @(posedge clk) begin
    reset_low_cycles <= rst_n ? 0 : reset_low_cycles + 1;

    // Quiet ports in reset, allowing two synchroniser stages, one stage of
    // reset distribution and the port register after the pin
    if (!rst_n && reset_low_cycles >= RESET_PORT_EDGES + reset_port_margin) begin
      if (lz0_ready !== 1'b0 || lz1_ready !== 1'b0) report("LZ ready is not low during rst_n");
      if (wr_valid !== 1'b0) report("wr_valid is not low during rst_n");
      if (md_req_valid !== 1'b0) report("md_req_valid is not low during rst_n");
      if (md_rsp_ready !== 1'b0) report("md_rsp_ready is not low during rst_n");
    end

    if (monitors_on && rst_n) begin
      if ($isunknown({lz0_ready, lz1_ready, wr_valid, md_req_valid, md_rsp_ready}))
        report("unknown value on a control output");

      for (int lane = 0; lane < 2; lane++) begin
        logic taken;
        logic final_beat;
        taken = lane == 0 ? lz0_valid && lz0_ready : lz1_valid && lz1_ready;
        final_beat = lane == 0 ? lz0_last : lz1_last;
        if (taken && lane_closed[lane]) report($sformatf("lane %0d took a beat outside a job", lane));
        if (taken && final_beat) lane_closed[lane] = 1'b1;
      end

      if (!job_open && wr_valid) report("write beat outside a job");
      if (!job_open && md_req_valid) report("metadata request outside a job");

      if (wr_valid && wr_ready) begin
        if (longint'(wr_addr) >= md_region_low && longint'(wr_addr) < md_region_high) metadata_beats <= metadata_beats + 1;
        else surface_beats <= surface_beats + 1;
      end
    end

    if (logging) begin
      ingest_log.push_back((lz0_valid && lz0_ready ? int'(lz0_count) : 0) + (lz1_valid && lz1_ready ? int'(lz1_count) : 0));
      ready_low_log.push_back(lz0_valid && !lz0_ready || lz1_valid && !lz1_ready);
      write_log.push_back(wr_valid && wr_ready);
      lane_log.push_back({lz1_valid && lz1_ready, lz1_valid, lz0_valid && lz0_ready, lz0_valid});
    end
  end

  // Write beats in port order, for the owner rotation under backlog
  bit     beat_logging;
  longint beat_addresses[$];
  longint beat_cycles[$];

  initial beat_logging = 1'b0;

  always @(posedge clk) begin
    if (beat_logging && wr_valid === 1'b1 && wr_ready) begin
      beat_addresses.push_back(longint'(wr_addr));
      beat_cycles.push_back(cycle);
    end
  end

  // ==========================================================================
  // Ready latency
  // ==========================================================================

  // Slice k fills when its free slots fall to its reserve of 16 + k, so on
  // the drain of the first row of its (16 - k)th open tile. A fill probe
  // sends only such rows, one a cycle on one lane, and the bench times the
  // fill from the beat that the port took.
  //
  // INGRESS_CYCLES runs from that beat's handshake to its drain in slice 0
  // when nothing queues, and slice k sees the lane k cycles later. It
  // follows from the latencies of the pipeline rather than a measurement.
  //   handshake to the distributor's output register      3
  //   distributor output to slice 0's lane input          1
  //   full row from the lane input into the input buffer  1
  //   row at the buffer head to its drain                 1
  localparam int RESERVE_BASE   = 16;
  localparam int INGRESS_CYCLES = 3 + 1 + 1 + 1;
  localparam int READY_LIMIT    = 4;

  bit     probe_on;
  int     probe_lane;
  int     probe_slice;
  int     probe_beats;
  longint probe_fill_cycle;
  bit     probe_waiting;
  bit     probe_hold_seen;
  longint probe_hold_fill;
  int     fill_count [8];
  int     fill_latency_max [8];

  initial begin
    probe_on = 1'b0;
    probe_lane = 0;
    probe_slice = 0;
    probe_beats = 0;
    probe_fill_cycle = 0;
    probe_waiting = 1'b0;
    probe_hold_seen = 1'b0;
    probe_hold_fill = 0;
    foreach (fill_count[k]) begin
      fill_count[k] = 0;
      fill_latency_max[k] = 0;
    end
  end

  // Cycle numbers count the edge that ends the cycle of the event
  always @(posedge clk) begin
    if (probe_on && rst_n) begin
      logic taken;
      logic blocked;
      taken = probe_lane == 0 ? lz0_valid && lz0_ready : lz1_valid && lz1_ready;
      blocked = probe_lane == 0 ? lz0_valid && !lz0_ready : lz1_valid && !lz1_ready;

`ifdef JUNCO_TB_PROBES
      // The hold register rises in the cycle after the fill
      if (!probe_hold_seen && junco_tb_probe_pkg::hold_level[probe_slice]) begin
        probe_hold_seen = 1'b1;
        probe_hold_fill = cycle - 2;
      end
`endif

      if (probe_waiting && blocked) begin
        int latency;
        latency = int'(cycle - 1 - probe_fill_cycle);
        fill_count[probe_slice]++;
        if (latency > fill_latency_max[probe_slice]) fill_latency_max[probe_slice] = latency;
        if (latency > READY_LIMIT)
          report($sformatf("slice %0d filled in cycle %0d and lane %0d ready fell %0d cycles later", probe_slice,
                           probe_fill_cycle, probe_lane, latency));
`ifdef JUNCO_TB_PROBES
        if (!probe_hold_seen)
          report($sformatf("slice %0d: lane %0d ready fell with no hold from the slice", probe_slice, probe_lane));
        else if (probe_hold_fill != probe_fill_cycle)
          report($sformatf("slice %0d filled in cycle %0d by its hold register, the port timing gives cycle %0d",
                           probe_slice, probe_hold_fill, probe_fill_cycle));
`endif
        probe_waiting = 1'b0;
        probe_on = 1'b0;
      end

      if (taken) begin
        probe_beats++;
        if (probe_beats == RESERVE_BASE - probe_slice) begin
          probe_fill_cycle = cycle - 1 + INGRESS_CYCLES + probe_slice;
          probe_waiting = 1'b1;
        end
      end
    end
  end

  // One line a slice, for the ready-latency check
  function automatic void report_ready_latency();
    for (int slice = 0; slice < slices; slice++)
      $display("READY_LATENCY slice %0d of %0d max %0d cycles over %0d fills", slice, slices,
               fill_latency_max[slice], fill_count[slice]);
  endfunction

  int apb_reset_low_cycles;

  initial apb_reset_low_cycles = 0;

  always @(posedge apb_clk) begin
    apb_reset_low_cycles <= apb_rst_n ? 0 : apb_reset_low_cycles + 1;
    if (!apb_rst_n && apb_reset_low_cycles >= RESET_PORT_EDGES + reset_port_margin && apb_pready !== 1'b0)
      report("pready is not low during apb_rst_n");
    if (monitors_on && apb_rst_n && apb_psel && $isunknown(apb_pready)) report("unknown pready");
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real fraction_of(real period);
    return real'($urandom % 1000) / 1000.0 * period;
  endfunction

  // Asserts rst_n at a random point of the clock cycle for the given number of
  // rising edges; the job in flight is abandoned
  task automatic pulse_core_reset(int edges);
    #(fraction_of(clk_period_ns));
    rst_n = 1'b0;
    job_open = 1'b0;
    lane_closed[0] = 1'b1;
    lane_closed[1] = 1'b1;
    repeat (edges) @(posedge clk);
    #(fraction_of(clk_period_ns));
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int edges);
    #(fraction_of(apb_period_ns));
    apb_rst_n = 1'b0;
    repeat (edges) @(posedge apb_clk);
    #(fraction_of(apb_period_ns));
    apb_rst_n = 1'b1;
  endtask

  // Both resets at their minimum length, released in a random order
  task automatic reset_both();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    job_open = 1'b0;
    lane_closed[0] = 1'b1;
    lane_closed[1] = 1'b1;
    fork
      begin
        repeat (16) @(posedge clk);
        #(fraction_of(clk_period_ns));
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_clk);
        #(fraction_of(apb_period_ns));
        apb_rst_n = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================

  junco_tb_job current_job;
  longint      evicted_tiles;
  longint      checked_tiles;
  longint      codes_seen [4];

  // A slice's metadata write-backs leave after all of its tile beats of the
  // job. A merged line carries the words of several slices.
  bit meta_sent [8];

  initial foreach (meta_sent[i]) meta_sent[i] = 1'b0;

  // Tiles written by this job and the one before, by address. A tile that
  // both wrote was left partial at one job's end and written again by the
  // next one.
  bit     job_tiles [longint];
  bit     previous_job_tiles [longint];
  longint tiles_across_jobs;

  initial tiles_across_jobs = 0;

  always @(posedge clk) begin
    if (monitors_on && rst_n && job_open && current_job != null && wr_valid === 1'b1 && wr_ready) begin
      longint location;
      location = longint'(wr_addr);
      if (location >= md_region_low && location < md_region_high) begin
        for (int i = 0; i < 8; i++) begin
          if (wr_strb[8*i +: 8] != 8'h00) meta_sent[int'(((location - md_region_low) / 8 + i) % slices)] = 1'b1;
        end
      end else if (location >= current_job.base && current_job.source.exists((location - current_job.base) >> 8)) begin
        int     slice;
        longint tile_location;
        slice = int'(((location - current_job.base) >> 8) % slices);
        tile_location = location & ~longint'(255);
        if (!job_tiles.exists(tile_location)) begin
          job_tiles[tile_location] = 1'b1;
          if (previous_job_tiles.exists(tile_location)) tiles_across_jobs++;
        end
        if (meta_sent[slice])
          report($sformatf("job %s: tile beat to %h after a metadata write-back of slice %0d", current_job.name,
                           location, slice));
      end
    end
  end

  function automatic junco_tb_job new_job(string name, logic [39:0] base, logic [15:0] window, logic [39:0] md_base);
    junco_tb_job job;
    job = new(name, slices, base, window, md_base);
    return job;
  endfunction

  function automatic void push_beat(junco_tb_job job, int lane, longint addr, int count, logic [255:0] data,
                                    bit last = 1'b0);
                                      job.add_beat(lane, addr[39:0], count, data, last);
    if (lane == 0) lz0.push(addr[39:0], count[5:0], data, last);
    else lz1.push(addr[39:0], count[5:0], data, last);
  endfunction

  // Ends each lane of the job; a lane without data sends an empty last beat
  function automatic void close_lanes(junco_tb_job job);
    for (int lane = 0; lane < 2; lane++) begin
      if (job.lane_beats[lane] == 0) begin
        push_beat(job, lane, {$urandom, $urandom}, 0, {8{$urandom}}, 1'b1);
      end else if (lane == 0) begin
        lz0.mark_last();
      end else begin
        lz1.mark_last();
      end
    end
  endfunction

  task automatic program_job(junco_tb_job job);
    apb_write(REG_SURF_BASE_LO, job.base_raw[31:0]);
    apb_write(REG_SURF_BASE_HI, {24'd0, job.base_raw[39:32]});
    apb_write(REG_WINDOW, {16'd0, job.window_raw});
    apb_write(REG_MD_BASE_LO, job.md_base_raw[31:0]);
    apb_write(REG_MD_BASE_HI, {24'd0, job.md_base_raw[39:32]});
  endtask

  // Snapshots the job's metadata words, then writes JOB_START, unless the
  // test places that write on the pins itself
  task automatic start_job(junco_tb_job job, bit clear_errors = 1'b1, bit write_start = 1'b1);
    memory.flush();
    job.words_before.delete();
    foreach (job.source[tile]) begin
      longint word_addr;
      word_addr = job.word_address(tile);
      if (!job.words_before.exists(word_addr)) job.words_before[word_addr] = memory.read_word(word_addr);
    end
    if (clear_errors) apb_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS);
    memory.clear_marks();
    current_job = job;
    foreach (meta_sent[i]) meta_sent[i] = 1'b0;
    previous_job_tiles = job_tiles;
    job_tiles.delete();
    md_region_low = job.md_base;
    md_region_high = job.md_base + 8 * 4096 * slices;
    surface_beats = 0;
    metadata_beats = 0;
    lane_closed[0] = 1'b0;
    lane_closed[1] = 1'b0;
    job_open = 1'b1;
    if (write_start) apb_write(REG_CONTROL, 32'h1 << CONTROL_JOB_START);
  endtask

  task automatic wait_beats_taken(longint lane0_total, longint lane1_total, longint limit);
    longint started;
    started = cycle;
    while ((lz0.accepted_beats < lane0_total || lz1.accepted_beats < lane1_total) && cycle - started < limit)
      @(posedge clk);
    if (cycle - started >= limit)
      report($sformatf("beats not taken after %0d cycles: lane 0 %0d of %0d, lane 1 %0d of %0d", limit,
                       lz0.accepted_beats, lane0_total, lz1.accepted_beats, lane1_total));
  endtask

  // Waits for JOB_DONE after every beat of the job was taken, then checks the
  // status bits and that the ports went quiet. After an apb_rst_n in the job
  // the sticky bits may have been cleared, so only JOB_BUSY is waited for and
  // the ports must then stay quiet for 300 cycles.
  task automatic wait_done(junco_tb_job job, longint limit, bit expect_refused = 1'b0, bit after_apb_reset = 1'b0);
    logic [31:0] status;
    longint started;
    longint quiet;
    repeat (8) @(posedge apb_clk);
    started = cycle;
    do begin
      apb_read(REG_STATUS, status);
    end while (!((status[STATUS_JOB_DONE] || after_apb_reset) && !status[STATUS_JOB_BUSY]) && cycle - started < limit);
    if (cycle - started >= limit) begin
      report($sformatf("job %s: no JOB_DONE after %0d cycles (status %h)", job.name, limit, status));
      return;
    end
    if (after_apb_reset) begin
      quiet = 0;
      while (quiet < 300 && cycle - started < limit) begin
        @(posedge clk);
        quiet = wr_valid || md_req_valid || memory.outstanding_reads() != 0 ? 0 : quiet + 1;
      end
      note($sformatf("job %s: status %h after apb_rst_n in the job", job.name, status));
      job_open = 1'b0;
      return;
    end
    job_open = 1'b0;
    if (memory.outstanding_reads() != 0) report($sformatf("job %s done with metadata reads outstanding", job.name));
    if (status[STATUS_WINDOW_ERR] !== job.window_error)
      report($sformatf("job %s: WINDOW_ERR %b, expected %b", job.name, status[STATUS_WINDOW_ERR], job.window_error));
    if (status[STATUS_BEAT_ERR] !== job.beat_error)
      report($sformatf("job %s: BEAT_ERR %b, expected %b", job.name, status[STATUS_BEAT_ERR], job.beat_error));
    if (status[STATUS_START_REFUSED] !== expect_refused)
      report($sformatf("job %s: START_REFUSED %b, expected %b", job.name, status[STATUS_START_REFUSED], expect_refused));
    if (status[STATUS_BIST_BUSY] || status[STATUS_CORE_IN_RESET])
      report($sformatf("job %s: status %h after done", job.name, status));
  endtask

  // ==========================================================================
  // Job check
  // ==========================================================================

  // A tile read through its metadata code must give the source of every byte
  // of the job. Where eviction cannot happen the code must be the one the tile
  // packs to; otherwise a complete tile may also have gone raw.
  function automatic void check_job_now(junco_tb_job job);
    longint tiles_of_word [longint];
    longint lines[$];
    int     shown;
    memory.flush();
    shown = 0;

    foreach (job.source[tile]) begin
      tile_t      stored;
      tile_mask_t written_mask;
      logic [63:0] word;
      int         code;
      string      problem;
      bit         evicted;
      longint     tile_addr;

      tile_addr = job.tile_address(tile);
      memory.store.read_tile(tile_addr, stored, written_mask);
      word = memory.read_word(job.word_address(tile));
      code = int'(word[4*word_nibble(tile, slices) +: 4]);
      tiles_of_word[job.word_address(tile)] = 1;
      checked_tiles++;
      problem = "";

      problem = junco_tb_tile::check(code, stored, written_mask, job.source[tile], job.mask[tile],
                                     job.exact && !job.must_evict.exists(tile), evicted);
      if (evicted) evicted_tiles++;
      if (problem == "" && job.must_evict.exists(tile) && code != 0)
        problem = $sformatf("code %0d, but the tile was the oldest partial tile in hold and must have gone raw", code);
      if (code >= 0 && code < 4) codes_seen[code]++;
      if (problem != "") begin
        report($sformatf("job %s tile %0d (%h, slice %0d): %s", job.name, tile, tile_addr, tile % slices, problem));
      end
    end

    // Metadata words: written whole, other tiles' codes kept
    foreach (tiles_of_word[word_addr]) begin
      logic [63:0] word;
      logic [63:0] previous;
      word = memory.read_word(word_addr);
      previous = job.words_before.exists(word_addr) ? job.words_before[word_addr] : '0;
      if (!memory.store.word_written(word_addr))
        report($sformatf("job %s: metadata word %h not written back", job.name, word_addr));
      for (int nibble = 0; nibble < 16; nibble++) begin
        longint tile;
        tile = word_tile((word_addr - job.md_base) / 8, nibble, slices);
        if (!job.source.exists(tile) && word[4*nibble +: 4] !== previous[4*nibble +: 4])
          report($sformatf("job %s: word %h nibble %0d changed from %h to %h", job.name, word_addr, nibble,
                           previous[4*nibble +: 4], word[4*nibble +: 4]));
      end
    end

    // Nothing else written; a 64 B line never spans two tiles
    memory.store.written_lines(lines);
    foreach (lines[k]) begin
      logic [63:0] marks;
      longint      location;
      bit          expected_write;
      location = lines[k] * 64;
      if (location >= job.base && job.source.exists((location - job.base) >> 8)) continue;
      marks = memory.store.line_written(lines[k]);
      expected_write = 1'b1;
      for (int i = 0; i < 64; i += 8) begin
        if (marks[i +: 8] != 8'h00 && !tiles_of_word.exists(location + i)) expected_write = 1'b0;
      end
      if (!expected_write && shown < 5) begin
        report($sformatf("job %s: unexpected write in line %h (enables %h)", job.name, location, marks));
        shown++;
      end
    end
  endfunction

  // Every check runs in this one process, so the simulator compiles the check
  // once rather than at each call
  junco_tb_job check_request;
  bit          check_pending;

  initial begin
    check_pending = 1'b0;
    forever begin
      wait (check_pending);
      check_job_now(check_request);
      check_pending = 1'b0;
    end
  end

  task automatic check_job(junco_tb_job job);
    check_request = job;
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  // ==========================================================================
  // Tile contents and traffic
  // ==========================================================================

  function automatic tile_t make_tile(kind_t kind);
    return junco_tb_tile::make(kind);
  endfunction

  // Sends bytes [start, stop) of a surface of tiles as beats of up to 32 B from
  // start, so an unaligned start gives beats across rows
  function automatic void send_range(input junco_tb_job job, input int lane, ref tile_t surface[longint],
                                     input longint start, input longint stop, input bit random_counts = 1'b0);
                                       longint position;
    int     count;
    logic [255:0] data;
    position = start;
    while (position < stop) begin
      count = random_counts && ($urandom % 4 == 0) ? 1 + int'($urandom % 32) : 32;
      if (position + count > stop) count = int'(stop - position);
      data = {8{$urandom}};
      for (int i = 0; i < count; i++) begin
        data[8*i +: 8] = surface[(position + i) >> 8][8*((position + i) & 255) +: 8];
      end
      push_beat(job, lane, job.base + position, count, data);
      position += count;
    end
  endfunction

  // Tiles first .. first+tiles-1 in chunks dealt to the lanes in turn (lanes 2
  // means every chunk goes to lane 0 alone)
  function automatic junco_tb_job surface_job(string name, kind_t kind, longint first, int tiles, int chunk,
                                              int offset, int lanes, logic [39:0] base, logic [39:0] md_base,
                                              bit random_counts = 1'b0, int trim = 0);
                                                junco_tb_job job;
    tile_t       surface [longint];
    longint      position;
    longint      stop;
    int          number;
    job = new_job(name, base, 16'd0, md_base);
    for (longint tile = first; tile < first + tiles; tile++) surface[tile] = make_tile(kind);
    position = first * TILE_BYTES + offset;
    stop = (first + tiles) * TILE_BYTES - trim;
    number = 0;
    while (position < stop) begin
      longint chunk_end;
      chunk_end = position + chunk;
      if (chunk_end > stop) chunk_end = stop;
      send_range(job, lanes == 2 ? 0 : number % 2, surface, position, chunk_end, random_counts);
      position = chunk_end;
      number++;
    end
    close_lanes(job);
    job.exact = job.eviction_free();
    return job;
  endfunction

  task automatic run_job(junco_tb_job job, longint limit = 200000);
    longint lane0_total;
    longint lane1_total;
    lane0_total = lz0.accepted_beats + lz0.queued();
    lane1_total = lz1.accepted_beats + lz1.queued();
    program_job(job);
    start_job(job);
    wait_beats_taken(lane0_total, lane1_total, limit);
    wait_done(job, limit);
    check_job(job);
  endtask

  // ==========================================================================
  // Directed cases from the reference model
  // ==========================================================================

  logic [319:0] case_beats [0:4095];
  logic [127:0] case_jobs [0:15];
  logic [639:0] case_init [0:255];
  logic [639:0] case_image [0:2047];

  task automatic run_case(string name);
    string       stem;
    junco_tb_job jobs [$];
    longint      lane0_totals [$];
    longint      lane1_totals [$];
    longint      expected_lines [longint];
    longint      lines[$];
    int          job_count;
    int          compared;
    longint      totals [2];

    foreach (case_beats[i]) case_beats[i] = '0;
    foreach (case_jobs[i]) case_jobs[i] = '0;
    foreach (case_init[i]) case_init[i] = '0;
    foreach (case_image[i]) case_image[i] = '0;
    stem = $sformatf("tests/cases/%s_n%0d", name, slices);
    $readmemh({stem, ".jobs.hex"}, case_jobs);
    if (case_jobs[0][96] !== 1'b1) begin
      report($sformatf("case %s: no jobs in %s.jobs.hex", name, stem));
      return;
    end
    $readmemh(case_jobs[0][100] ? $sformatf("tests/cases/%s.beats.hex", name) : {stem, ".beats.hex"}, case_beats);
    $readmemh({stem, ".init.hex"}, case_init);
    $readmemh({stem, ".image.hex"}, case_image);

    foreach (case_init[i]) begin
      if (case_init[i][616]) memory.preload(longint'(case_init[i][615:576]), case_init[i][511:0], case_init[i][575:512]);
    end
    memory.flush();
    memory.store.case_written.delete();

    job_count = 0;
    while (job_count < 16 && case_jobs[job_count][96]) begin
      junco_tb_job job;
      job = new_job($sformatf("%s.%0d", name, job_count), case_jobs[job_count][39:0], case_jobs[job_count][55:40],
                    case_jobs[job_count][95:56]);
      jobs.push_back(job);
      job_count++;
    end

    // Every job's beats are queued up front, so a following job's first beats
    // wait at the ports while the previous job ends
    totals[0] = lz0.accepted_beats + lz0.queued();
    totals[1] = lz1.accepted_beats + lz1.queued();
    foreach (case_beats[i]) begin
      int job_number;
      int lane;
      if (!case_beats[i][308]) break;
      job_number = int'(case_beats[i][307:304]);
      lane = int'(case_beats[i][303]);
      push_beat(jobs[job_number], lane, longint'(case_beats[i][295:256]), int'(case_beats[i][301:296]),
                case_beats[i][255:0], case_beats[i][302]);
    end
    for (int j = 0; j < job_count; j++) begin
      totals[0] += jobs[j].lane_beats[0];
      totals[1] += jobs[j].lane_beats[1];
      lane0_totals.push_back(totals[0]);
      lane1_totals.push_back(totals[1]);
      jobs[j].exact = case_jobs[j][97];
      if (jobs[j].window_error !== case_jobs[j][98] || jobs[j].beat_error !== case_jobs[j][99])
        report($sformatf("case %s job %0d: testbench and model disagree on error flags", name, j));
      if (jobs[j].exact !== jobs[j].eviction_free())
        report($sformatf("case %s job %0d: testbench and model disagree on eviction", name, j));
    end

    for (int j = 0; j < job_count; j++) begin
      bit same;
      same = j > 0 && jobs[j].base_raw == jobs[j-1].base_raw && jobs[j].window_raw == jobs[j-1].window_raw
             && jobs[j].md_base_raw == jobs[j-1].md_base_raw;
      if (!same) program_job(jobs[j]);
      start_job(jobs[j], !same);
      wait_beats_taken(lane0_totals[j], lane1_totals[j], 200000);
      wait_done(jobs[j], 200000);
      check_job(jobs[j]);
    end

    // Whole image against the model
    memory.flush();
    compared = 0;
    foreach (case_image[i]) begin
      longint line;
      logic [63:0] marks;
      logic [511:0] value;
      if (!case_image[i][616]) break;
      line = longint'(case_image[i][615:576]) >> 6;
      expected_lines[line] = 1;
      compared++;
      marks = memory.store.line_case_written(line);
      value = memory.store.line_value(line);
      if (marks !== case_image[i][575:512]) begin
        report($sformatf("case %s: line %h written %h, model %h", name, line * 64, marks, case_image[i][575:512]));
      end else if ((value & junco_tb_store::expand(marks)) !== (case_image[i][511:0] & junco_tb_store::expand(marks))) begin
        report($sformatf("case %s: line %h is %h, model %h", name, line * 64, value, case_image[i][511:0]));
      end
    end
    memory.store.case_lines(lines);
    foreach (lines[k]) begin
      if (!expected_lines.exists(lines[k])) report($sformatf("case %s: line %h written, not in the model's image",
                                                             name, lines[k] * 64));
    end
    if (compared == 0) report($sformatf("case %s: no line of the model's image was read", name));
    note($sformatf("case %s done, %0d jobs, %0d lines compared with the model", name, job_count, compared));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Peak workload: random tiles on every slice, both streams saturated with
  // 1 KB chunks that start 13 B into a row, write port always ready
  task automatic test_workload();
    junco_tb_job job;
    int          kilobytes;
    longint      first;
    longint      last_taken;
    longint      window_first;
    longint      window_last;
    longint      bytes;
    longint      ready_low;
    longint      writes;
    longint      done_cycle;
    real         rate;
    kilobytes = 192;
    if ($value$plusargs("workload_kb=%d", kilobytes)) begin
    end
    memory.write_delay_max = 4;
    memory.md_latency_min = 20;
    memory.md_latency_max = 40;
    job = surface_job("workload", KIND_RANDOM, 0, kilobytes * 4, 1024, 13, 0, 40'h20_0000_0000, 40'h30_0000_0000,
                      1'b0, 256 - 13);
    job.exact = 1'b1;
    program_job(job);
    ingest_log.delete();
    ready_low_log.delete();
    write_log.delete();
    log_start = cycle + 1;
    logging = 1'b1;
    start_job(job);
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 100000);
    logging = 1'b0;
    wait_done(job, 100000);
    done_cycle = cycle;
    check_job(job);

    // Sustained window: from 64 cycles after both lanes are taking beats to the
    // cycle the first lane runs dry
    first = -1;
    foreach (ingest_log[i]) if (ingest_log[i] != 0 && first < 0) first = i;
    last_taken = ingest_log.size() - 1;
    while (last_taken > 0 && ingest_log[last_taken] < 64) last_taken--;
    window_first = first + 64;
    window_last = last_taken;
    bytes = 0;
    ready_low = 0;
    writes = 0;
    for (longint i = window_first; i <= window_last; i++) begin
      bytes += ingest_log[i];
      ready_low += ready_low_log[i];
      writes += write_log[i];
    end
    rate = window_last > window_first ? real'(bytes) / real'(window_last - window_first + 1) : 0.0;
    $display("FIGURE ingest_bytes_per_cycle %0.2f", rate);
    $display("FIGURE ingest_ready_low_cycles %0d", ready_low);
    $display("FIGURE workload_window_cycles %0d", window_last - window_first + 1);
    $display("FIGURE workload_write_beats_per_cycle %0.2f", real'(writes) / real'(window_last - window_first + 1));
    $display("FIGURE workload_start_ns %0d", longint'(real'(log_start + window_first) * clk_period_ns));
    $display("FIGURE workload_end_ns %0d", longint'(real'(log_start + window_last) * clk_period_ns));
    $display("FIGURE workload_job_end_cycles %0d", done_cycle - (log_start + ingest_log.size()));
    if (window_last - window_first < 1000) report("workload window shorter than 1000 cycles");
    if (rate < 64.0) report($sformatf("ingest %0.2f B a cycle, below 64.00", rate));
    if (ready_low != 0) report($sformatf("LZ ready low for %0d cycles in the sustained window", ready_low));
  endtask

  // Chunks of 320 to 2,911 B cut from the surface in address order, each
  // queued on the lane with fewer beats so far, both lanes presenting a beat
  // every cycle. The job must take them at 32 B a cycle on each lane.
  task automatic test_chunks();
    junco_tb_job job;
    tile_t       surface [longint];
    int          tiles;
    int          chunks;
    longint      position;
    longint      stop;
    longint      first_taken [2];
    longint      both_first;
    longint      both_last;
    longint      present_last;
    longint      taken [2];
    longint      refused [2];
    longint      writes;
    real         rate [2];
    tiles = 1600;
    if ($value$plusargs("chunks_tiles=%d", tiles)) begin
    end
    if (tiles < 64 || tiles > 4096 * slices - 3) begin
      report($sformatf("chunks_tiles %0d outside 64 to %0d", tiles, 4096 * slices - 3));
      return;
    end
    memory.set_write_ready(READY_ALWAYS, 100, 1);
    memory.md_ready_percent = 100;
    memory.md_latency_min = 1;
    memory.md_latency_max = 1;

    // Surface and chunks
    job = new_job("chunks", 40'h20_0000_0000, 16'(tiles + int'($urandom % 4)), 40'h30_0000_0000);
    for (longint tile = 0; tile < tiles; tile++) surface[tile] = make_tile(KIND_RANDOM);
    position = 0;
    stop = longint'(tiles) * TILE_BYTES;
    chunks = 0;
    while (position < stop) begin
      longint chunk_end;
      chunk_end = position + 32 * (10 + longint'($urandom % 81)) + longint'($urandom % 32);
      if (chunk_end > stop) chunk_end = stop;
      send_range(job, job.lane_beats[1] < job.lane_beats[0] ? 1 : 0, surface, position, chunk_end);
      position = chunk_end;
      chunks++;
    end
    close_lanes(job);
    job.exact = 1'b1;

    // Job
    program_job(job);
    ingest_log.delete();
    ready_low_log.delete();
    write_log.delete();
    lane_log.delete();
`ifdef JUNCO_TB_PROBES
    junco_tb_probe_pkg::clear_counts();
`endif
    log_start = cycle + 1;
    logging = 1'b1;
    start_job(job);
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 20000 + 8 * tiles);
    logging = 1'b0;
    wait_done(job, 100000);
    check_job(job);

    // Both lanes run once each has had a beat taken, since the beats wait at
    // the ports from before the start. Refusals count from then to the end
    // of the stream, the other figures while both lanes present beats.
    first_taken[0] = -1;
    first_taken[1] = -1;
    present_last = -1;
    foreach (lane_log[i]) begin
      if (lane_log[i][1] && first_taken[0] < 0) first_taken[0] = i;
      if (lane_log[i][3] && first_taken[1] < 0) first_taken[1] = i;
      if (lane_log[i][0] || lane_log[i][2]) present_last = i;
    end
    if (first_taken[0] < 0 || first_taken[1] < 0) begin
      report("chunks: a lane had no beat taken");
      return;
    end
    both_first = first_taken[0] > first_taken[1] ? first_taken[0] : first_taken[1];
    both_last = both_first;
    while (both_last < present_last && lane_log[both_last + 1][0] && lane_log[both_last + 1][2]) both_last++;
    foreach (taken[lane]) begin
      taken[lane] = 0;
      refused[lane] = 0;
    end
    for (longint i = both_first; i <= present_last; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_log[i][2 * lane] && lane_log[i][2 * lane + 1]) begin
          taken[lane]++;
        end else if (lane_log[i][2 * lane]) begin
          refused[lane]++;
          if (refused[lane] <= 10) note($sformatf("chunks: LZ%0d refused at the edge of cycle %0d", lane, log_start - 1 + i));
        end
      end
    end
    if (both_last - both_first < 1000) begin
      report("chunks: both lanes ran for fewer than 1000 cycles");
      return;
    end
    writes = 0;
    for (longint i = both_first + 64; i <= both_last; i++) writes += write_log[i];
    foreach (rate[lane]) rate[lane] = 32.0 * real'(taken[lane]) / real'(taken[lane] + refused[lane]);

    $display("FIGURE chunks_count %0d", chunks);
    $display("FIGURE chunks_beats_lane0 %0d", job.lane_beats[0]);
    $display("FIGURE chunks_beats_lane1 %0d", job.lane_beats[1]);
    $display("FIGURE chunks_window_cycles %0d", both_last - both_first + 1);
    $display("FIGURE chunks_bytes_per_cycle %0.2f", rate[0] + rate[1]);
    $display("FIGURE chunks_bytes_per_cycle_lane0 %0.2f", rate[0]);
    $display("FIGURE chunks_bytes_per_cycle_lane1 %0.2f", rate[1]);
    $display("FIGURE chunks_ready_low_cycles_lane0 %0d", refused[0]);
    $display("FIGURE chunks_ready_low_cycles_lane1 %0d", refused[1]);
    $display("FIGURE chunks_counted_cycles_lane0 %0d", taken[0] + refused[0]);
    $display("FIGURE chunks_counted_cycles_lane1 %0d", taken[1] + refused[1]);
    $display("FIGURE chunks_write_beats_per_cycle %0.2f", real'(writes) / real'(both_last - both_first - 63));
`ifdef JUNCO_TB_PROBES
    begin
      longint evictions;
      evictions = 0;
      for (int slice = 0; slice < slices; slice++) evictions += junco_tb_probe_pkg::evictions[slice];
      $display("FIGURE chunks_evicted_tiles %0d", evictions);
    end
`endif
    for (int lane = 0; lane < 2; lane++) begin
      if (refused[lane] != 0)
        report($sformatf("chunks: LZ%0d ready low for %0d cycles once both lanes ran", lane, refused[lane]));
    end
  endtask

  task automatic test_packing();
    string cases[4];
    cases = '{"pack", "split", "onelane", "window"};
    memory.write_delay_max = 8;
    memory.md_latency_min = 4;
    memory.md_latency_max = 12;
    foreach (cases[i]) run_case(cases[i]);

    // Again with gaps on the streams and a slow, uneven memory
    lz0.gap_percent = 30;
    lz1.gap_percent = 30;
    memory.set_write_ready(READY_RANDOM, 60, 1);
    memory.md_latency_max = 100;
    foreach (cases[i]) run_case(cases[i]);
    lz0.gap_percent = 0;
    lz1.gap_percent = 0;
    memory.set_write_ready(READY_ALWAYS, 100, 1);
  endtask

  // Rows of new tiles of slice 0 and of the farthest slice on both lanes
  // until the slots run out, then the rest of every tile
  task automatic test_eviction();
    junco_tb_job job;
    tile_t       surface [longint];
    int          tiles;
    int          targets [2];
    longint      previous;
    tiles = 80;
    targets = '{0, slices - 1};
    memory.md_latency_min = 10;
    memory.md_latency_max = 30;
    for (int pass = 0; pass < 2; pass++) begin
      job = new_job($sformatf("scatter.%0d", pass), 40'h40_0000_0000, 16'd0, 40'h50_0000_0000);
      surface.delete();
      for (int k = 0; k < 2 * tiles; k++) surface[longint'(k / 2) * slices + targets[k % 2]] = make_tile(KIND_SMOOTH);
      for (int k = 0; k < 2 * tiles; k++) begin
        longint tile;
        tile = longint'(k / 2) * slices + targets[k % 2];
        send_range(job, (k / 2) % 2, surface, tile * TILE_BYTES, tile * TILE_BYTES + ROW_BYTES);
      end
      for (int k = 0; k < 2 * tiles; k++) begin
        longint tile;
        tile = longint'(k / 2) * slices + targets[k % 2];
        send_range(job, (k / 2) % 2, surface, tile * TILE_BYTES + ROW_BYTES, (tile + 1) * TILE_BYTES);
      end
      close_lanes(job);
      job.exact = 1'b0;
      if (pass == 1) memory.set_write_ready(READY_RANDOM, 50, 1);
      previous = evicted_tiles;
      run_job(job);
      $display("FIGURE eviction_raw_tiles_pass%0d %0d", pass, evicted_tiles - previous);
      memory.set_write_ready(READY_ALWAYS, 100, 1);
    end
`ifdef JUNCO_TB_PROBES
    // Here every evicted tile gets its later rows as a further tile
    $display("FIGURE eviction_scatter_split_tiles %0d",
             junco_tb_probe_pkg::split_tiles[targets[0]] + junco_tb_probe_pkg::split_tiles[targets[1]]);
    foreach (targets[i]) begin
      $display("FIGURE eviction_under_hold_slice%0d %0d", targets[i], junco_tb_probe_pkg::evictions[targets[i]]);
      if (junco_tb_probe_pkg::evictions[targets[i]] == 0)
        report($sformatf("no eviction under hold in slice %0d", targets[i]));
    end
`endif

    run_steady_job();

    // Partial tiles on every slice that complete late, mixed with whole tiles
    job = surface_job("late", KIND_SMOOTH, 0, 40 * slices, 700, 100, 0, 40'h40_0000_0000, 40'h50_0000_0000, 1'b1);
    job.exact = 1'b0;
    run_job(job);

    // Slots reused after eviction, checked against the model
    run_case("split");
  endtask

  // A steady stream that leaves every tile with its first six rows, so that
  // every slice runs out of slots and evicts. Each tile's rows are sent
  // together and never again, so an evicted tile must not take a further
  // row, which would be one that was still in flight when its slice
  // evicted it.
  task automatic run_steady_job();
    junco_tb_job job;
    tile_t       surface [longint];
    int          tiles;
    longint      evictions;
    longint      split;
    tiles = 48 * slices;
    job = new_job("steady", 40'h44_0000_0000, 16'd0, 40'h54_0000_0000);
    for (longint tile = 0; tile < tiles; tile++) begin
      surface[tile] = make_tile(KIND_SMOOTH);
      send_range(job, int'(tile % 2), surface, tile * TILE_BYTES + 5, tile * TILE_BYTES + 6 * ROW_BYTES, 1'b1);
    end
    close_lanes(job);
    job.exact = 1'b0;
`ifdef JUNCO_TB_PROBES
    junco_tb_probe_pkg::clear_counts();
`endif
    run_job(job);
`ifdef JUNCO_TB_PROBES
    evictions = 0;
    split = 0;
    for (int slice = 0; slice < slices; slice++) begin
      evictions += junco_tb_probe_pkg::evictions[slice];
      split += junco_tb_probe_pkg::split_tiles[slice];
    end
    $display("FIGURE eviction_steady_evictions %0d", evictions);
    $display("FIGURE eviction_steady_split_tiles %0d", split);
    if (evictions == 0) report("steady stream: no slice evicted");
    if (split != 0) report($sformatf("steady stream: %0d evicted tiles took a later row", split));
`endif
  endtask

  task automatic test_backtoback();
    junco_tb_job jobs [3];
    longint      totals [3][2];
    longint      sums [2];
    memory.write_delay_max = 200;
    memory.md_latency_min = 30;
    memory.md_latency_max = 80;
    tiles_across_jobs = 0;
    run_case("b2b");

    // Three jobs on one surface and metadata base, each ending mid-tile where
    // the next one starts, all queued at the ports up front
    sums[0] = lz0.accepted_beats + lz0.queued();
    sums[1] = lz1.accepted_beats + lz1.queued();
    for (int j = 0; j < 3; j++) begin
      tile_t  surface [longint];
      longint start;
      longint stop;
      jobs[j] = new_job($sformatf("chain.%0d", j), 40'h60_0000_0000, 16'd0, 40'h70_0000_0000);
      for (longint tile = 3 * j * slices - 1; tile <= 3 * (j + 1) * slices; tile++) surface[tile] = make_tile(KIND_SMOOTH);
      start = j == 0 ? 0 : (3 * j * slices) * TILE_BYTES - 100;
      stop = (3 * (j + 1) * slices) * TILE_BYTES - 100;
      for (longint position = start; position < stop; position += 512) begin
        send_range(jobs[j], int'(position / 512) % 2, surface, position, position + 512 < stop ? position + 512 : stop);
      end
      close_lanes(jobs[j]);
      jobs[j].exact = jobs[j].eviction_free();
      sums[0] += jobs[j].lane_beats[0];
      sums[1] += jobs[j].lane_beats[1];
      totals[j] = sums;
    end
    program_job(jobs[0]);
    for (int j = 0; j < 3; j++) begin
      start_job(jobs[j], j == 0);
      wait_beats_taken(totals[j][0], totals[j][1], 200000);
      wait_done(jobs[j], 200000);
      check_job(jobs[j]);
    end
    $display("FIGURE backtoback_tiles_across_jobs %0d", tiles_across_jobs);
    if (tiles_across_jobs < 3)
      report($sformatf("%0d tiles written by two jobs in a row, the b2b case and the chain make 3", tiles_across_jobs));

    // One job for each slice with all its tiles there, so that each slice in
    // turn still packs and writes back after the others are done
    memory.write_delay_max = 8;
    for (int slice = 0; slice < slices; slice++) begin
      junco_tb_job job;
      tile_t       surface [longint];
      longint      tile;
      job = new_job($sformatf("alone.%0d", slice), 40'h62_0000_0000, 16'd0, 40'h72_0000_0000);
      for (int k = 0; k < 20; k++) surface[longint'(k) * slices + slice] = make_tile(k % 2 == 0 ? KIND_RANDOM : KIND_SMOOTH);
      for (int k = 0; k < 20; k++) begin
        tile = longint'(k) * slices + slice;
        send_range(job, k % 2, surface, tile * TILE_BYTES, (tile + 1) * TILE_BYTES);
      end
      close_lanes(job);
      job.exact = 1'b0;
      run_job(job);
    end
  endtask

  task automatic test_wrport();
    junco_tb_job job;
    memory.write_delay_max = 16;
    memory.md_latency_min = 5;
    memory.md_latency_max = 40;

    memory.set_write_ready(READY_RANDOM, 30, 1);
    run_job(surface_job("ready_random", KIND_SMOOTH, 0, 8 * slices, 600, 7, 0, 40'h10_0000_0000, 40'h11_0000_0000, 1'b1));

    memory.set_write_ready(READY_AFTER_VALID, 100, 1);
    run_job(surface_job("ready_after_valid", KIND_SMOOTH, 0, 8 * slices, 900, 40, 0, 40'h10_0000_0000,
                        40'h11_0000_0000, 1'b1));

    // Ready low for 10,000 cycles from the start
    memory.set_write_ready(READY_ALWAYS, 100, 1);
    memory.write_stall_until = memory.cycle + 10000;
    job = surface_job("ready_stalled", KIND_SMOOTH, 0, 6 * slices, 1024, 0, 0, 40'h10_0000_0000, 40'h11_0000_0000);
    run_job(job);
    if (memory.cycle < memory.write_stall_until) report("stalled job finished while wr_ready was low");

    // Flat tiles with ready one cycle in eight: every tile packs to 32 B and
    // leaves as one beat, since back-pressure alone never evicts
    memory.set_write_ready(READY_ONE_IN, 100, 8);
    job = surface_job("flat", KIND_FLAT, 0, 24 * slices, 2048, 0, 0, 40'h10_0000_0000, 40'h11_0000_0000);
    job.exact = 1'b1;
    run_job(job);
    $display("FIGURE flat_surface_beats %0d", surface_beats);
    if (surface_beats != 24 * slices) report($sformatf("flat surface: %0d tile beats for %0d tiles", surface_beats, 24 * slices));
    memory.set_write_ready(READY_ALWAYS, 100, 1);
  endtask

  task automatic test_mdport();
    junco_tb_job job;
    int latencies[4][2];
    latencies = '{'{0, 0}, '{50, 50}, '{300, 300}, '{0, 300}};
    memory.write_delay_max = 8;
    foreach (latencies[i]) begin
      memory.md_latency_min = latencies[i][0];
      memory.md_latency_max = latencies[i][1];
      // Every tile's q spans four metadata words of its slice
      job = surface_job($sformatf("latency_%0d_%0d", latencies[i][0], latencies[i][1]), KIND_SMOOTH, 0, 64 * slices,
                        256, 0, 0, 40'h08_0000_0000, 40'h09_0000_0000);
      job.exact = 1'b1;
      run_job(job);
    end

    // md_req_ready low for 5,000 cycles while tiles over three words a slice retire
    memory.md_latency_min = 10;
    memory.md_latency_max = 20;
    memory.md_stall_until = memory.cycle + 5000;
    job = surface_job("md_stall", KIND_SMOOTH, 0, 48 * slices, 4096, 5, 0, 40'h08_0000_0000, 40'h09_0000_0000);
    job.exact = 1'b1;
    run_job(job);
    memory.md_stall_until = 0;

    // md_req_ready high one cycle in four, so requests queue at the east end
    // again and again
    memory.md_ready_percent = 25;
    job = surface_job("md_ready_random", KIND_SMOOTH, 0, 64 * slices, 4096, 0, 0, 40'h08_0000_0000, 40'h09_0000_0000);
    job.exact = 1'b1;
    run_job(job);
    memory.md_ready_percent = 100;

    // Whole tiles of every slice in a random order, half of them in two
    // words that stay cached and half in words of their own. With slow fills
    // the updates of cached words wait behind those of uncached ones and then
    // follow each other, and fills return between them.
    memory.md_latency_min = 100;
    memory.md_latency_max = 200;
    job = new_job("words", 40'h0A_8000_0000, 16'd0, 40'h0B_8000_0000);
    begin
      tile_t  surface [longint];
      int     words [$];
      int     cached [$];
      longint tiles [$];
      for (int word = 2; word < 256; word++) words.push_back(word);
      for (int q = 0; q < 32; q++) cached.push_back(q);
      for (int slice = 0; slice < slices; slice++) begin
        words.shuffle();
        cached.shuffle();
        for (int k = 0; k < 24; k++) begin
          tiles.push_back(longint'(cached[k]) * slices + slice);
          tiles.push_back(longint'(16 * words[k] + int'($urandom % 16)) * slices + slice);
        end
      end
      tiles.shuffle();
      foreach (tiles[k]) begin
        surface[tiles[k]] = make_tile(KIND_SMOOTH);
        send_range(job, k % 2, surface, tiles[k] * TILE_BYTES, (tiles[k] + 1) * TILE_BYTES);
      end
    end
    close_lanes(job);
    job.exact = 1'b1;
    run_job(job);

    run_spread_job();

    // In every slice, tiles of two uncached words and then two tiles each of
    // two cached words, so that the four updates of the cached words wait for
    // the fills behind the uncached ones and then run back to back
    run_forward_job();
  endtask

  // Every local word of every slice in word order, each with the tiles of
  // nibbles n and n ^ 4, one raw and one flat, so the two codes differ. The
  // words start from random values in memory, and both updates of a word
  // usually wait in the merge register for its fill. A fill that marks the
  // wrong cache entry then shows in a later word, and a nibble merged into
  // the wrong place shows in the word.
  task automatic run_spread_job();
    junco_tb_job job;
    tile_t       surface [longint];
    logic [39:0] md_base;
    longint      tile;
    int          nibble;
    bit          raw_first;
    md_base = 40'h0F_8000_0000;
    for (int line = 0; line < 32 * slices; line++)
      memory.preload(md_base + 64 * line, {16{$urandom}}, '1);
    memory.md_latency_min = 60;
    memory.md_latency_max = 90;
    job = new_job("spread", 40'h0E_8000_0000, 16'd0, md_base);
    for (int word = 0; word < 256; word++) begin
      for (int slice = 0; slice < slices; slice++) begin
        nibble = int'($urandom % 16);
        raw_first = 1'($urandom);
        for (int k = 0; k < 2; k++) begin
          tile = longint'(16 * word + (k == 0 ? nibble : nibble ^ 4)) * slices + slice;
          surface[tile] = make_tile((k == 0) == raw_first ? KIND_RANDOM : KIND_FLAT);
          send_range(job, slice % 2, surface, tile * TILE_BYTES, (tile + 1) * TILE_BYTES);
        end
      end
    end
    close_lanes(job);
    job.exact = 1'b1;
    run_job(job);
  endtask

  task automatic run_forward_job();
    junco_tb_job job;
    tile_t       surface [longint];
    int          early [2];
    int          late [6];
    longint      tile;
    early = '{0, 16};
    late = '{32, 48, 1, 17, 2, 18};
    memory.md_latency_min = 300;
    memory.md_latency_max = 300;
    job = new_job("forward", 40'h0C_8000_0000, 16'd0, 40'h0D_8000_0000);
    foreach (early[k]) begin
      for (int slice = 0; slice < slices; slice++) begin
        tile = longint'(early[k]) * slices + slice;
        surface[tile] = make_tile(KIND_SMOOTH);
        send_range(job, slice % 2, surface, tile * TILE_BYTES, (tile + 1) * TILE_BYTES);
      end
    end
    program_job(job);
    start_job(job);
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 20000);
    repeat (400) @(posedge clk);

    // Each slice's tiles on one lane, so its updates keep this order
    foreach (late[k]) begin
      for (int slice = 0; slice < slices; slice++) begin
        tile = longint'(late[k]) * slices + slice;
        surface[tile] = make_tile(KIND_SMOOTH);
        send_range(job, slice % 2, surface, tile * TILE_BYTES, (tile + 1) * TILE_BYTES);
      end
    end
    close_lanes(job);
    job.exact = 1'b1;
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 20000);
    wait_done(job, 20000);
    check_job(job);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] patterns[3];
    junco_tb_job job;
    junco_tb_job after;
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};

    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_NUM_SLICES, 32'(slices), "NUM_SLICES");
    foreach (patterns[i]) begin
      apb_write(REG_SURF_BASE_LO, patterns[i]);
      apb_write(REG_SURF_BASE_HI, patterns[i]);
      apb_write(REG_WINDOW, patterns[i]);
      apb_write(REG_MD_BASE_LO, patterns[i]);
      apb_write(REG_MD_BASE_HI, patterns[i]);
      apb_write(REG_CONTROL, 32'h0);
      apb_expect(REG_SURF_BASE_LO, patterns[i] & 32'hFFFF_FF00, "SURF_BASE_LO");
      apb_expect(REG_SURF_BASE_HI, patterns[i] & 32'h0000_00FF, "SURF_BASE_HI");
      apb_expect(REG_WINDOW, patterns[i] & 32'h0000_FFFF, "WINDOW");
      apb_expect(REG_MD_BASE_LO, patterns[i] & 32'hFFFF_FFC0, "MD_BASE_LO");
      apb_expect(REG_MD_BASE_HI, patterns[i] & 32'h0000_00FF, "MD_BASE_HI");
      apb_expect(REG_CONTROL, 32'h0, "CONTROL");
    end
    foreach (patterns[i]) begin
      apb_write(12'h028 + 12'(4 * i), patterns[i]);
      apb_expect(12'h028 + 12'(4 * i), 32'h0, "unmapped register");
    end
    apb_expect(12'h800, 32'h0, "unmapped register");
    apb_expect(12'hFFC, 32'h0, "unmapped register");
    apb_read(REG_STATUS, value);
    if (value[STATUS_JOB_BUSY] || value[STATUS_BIST_BUSY] || value[STATUS_CORE_IN_RESET])
      report($sformatf("STATUS %h when idle", value));

    // A job held open by its streams: configuration writes, a second start and
    // a BIST start are all refused, and the job ends as configured
    memory.md_latency_min = 2;
    memory.md_latency_max = 20;
    job = surface_job("held", KIND_SMOOTH, 0, 4 * slices, 512, 3, 0, 40'h01_2345_6700, 40'h02_0000_0040);
    lz0.paused = 1'b1;
    lz1.paused = 1'b1;
    program_job(job);
    start_job(job);
    repeat (6) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (!value[STATUS_JOB_BUSY] || value[STATUS_JOB_DONE]) report($sformatf("STATUS %h with a job open", value));
    apb_write(REG_SURF_BASE_LO, 32'h5555_5500);
    apb_write(REG_SURF_BASE_HI, 32'h55);
    apb_write(REG_WINDOW, 32'h3);
    apb_write(REG_MD_BASE_LO, 32'h6666_6640);
    apb_write(REG_MD_BASE_HI, 32'h66);
    apb_expect(REG_SURF_BASE_LO, 32'h2345_6700, "SURF_BASE_LO written while busy");
    apb_expect(REG_SURF_BASE_HI, 32'h01, "SURF_BASE_HI written while busy");
    apb_expect(REG_WINDOW, 32'h0, "WINDOW written while busy");
    apb_expect(REG_MD_BASE_LO, 32'h0000_0040, "MD_BASE_LO written while busy");
    apb_expect(REG_MD_BASE_HI, 32'h02, "MD_BASE_HI written while busy");
    apb_write(REG_CONTROL, 32'h1 << CONTROL_JOB_START);
    apb_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START);
    repeat (4) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (!value[STATUS_START_REFUSED]) report("second start while busy not flagged START_REFUSED");
    if (value[STATUS_BIST_BUSY]) report("BIST started while a job runs");
    lz0.paused = 1'b0;
    lz1.paused = 1'b0;
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    wait_done(job, 50000, 1'b1);
    check_job(job);
    apb_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS);
    repeat (4) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (value[STATUS_START_REFUSED] || value[STATUS_WINDOW_ERR] || value[STATUS_BEAT_ERR])
      report($sformatf("STATUS %h after CLEAR_ERRORS", value));

    // Window and beat errors, then cleared
    run_case("window");
    apb_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS);
    repeat (4) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (value[STATUS_WINDOW_ERR] || value[STATUS_BEAT_ERR]) report($sformatf("STATUS %h after CLEAR_ERRORS", value));

    // A job right after the configuration changed, with every register value
    // crossing at a new apb_clk phase
    for (int k = 0; k < 3; k++) begin
      after = surface_job($sformatf("config.%0d", k), KIND_SMOOTH, 0, 2 * slices, 300, 50, k == 2 ? 2 : 0,
                          {8'(k + 3), 8'($urandom), 8'($urandom), 8'($urandom), 8'h00},
                          {8'(k + 9), 8'($urandom), 8'($urandom), 8'($urandom), 2'($urandom), 6'h0});
      run_job(after);
    end
  endtask

  // Each reset alone in mid-traffic, both together at their minimum lengths,
  // and rst_n in every cycle of a start crossing from apb_clk
  task automatic test_reset();
    junco_tb_job job;
    junco_tb_job next;
    logic [31:0] value;
    longint      writes_before;

    // rst_n alone with metadata reads outstanding; the next job's first beat
    // waits at the port from the first cycle after the reset
    memory.md_latency_min = 200;
    memory.md_latency_max = 300;
    job = surface_job("aborted", KIND_SMOOTH, 0, 16 * slices, 700, 9, 0, 40'h0A_0000_0000, 40'h0B_0000_0000);
    program_job(job);
    start_job(job);
    for (int k = 0; k < 20000 && memory.outstanding_reads() < 3; k++) @(posedge clk);
    if (memory.outstanding_reads() < 3) report("no metadata reads outstanding before rst_n");
    repeat (20) @(posedge clk);
    fork
      pulse_core_reset(200);
      begin
        repeat (RESET_PORT_EDGES + 1) @(posedge clk);
        lz0.clear();
        lz1.clear();
        next = surface_job("after_core_reset", KIND_SMOOTH, 0, 6 * slices, 500, 21, 0, 40'h0A_0000_0000,
                           40'h0B_0000_0000);
      end
    join
    fork
      begin
        apb_read(REG_STATUS, value);
      end
      begin
        repeat (30) @(posedge clk);
      end
    join
    repeat (4) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (value[STATUS_CORE_IN_RESET] || value[STATUS_JOB_BUSY]) report($sformatf("STATUS %h after rst_n", value));
    apb_expect(REG_SURF_BASE_LO, 32'h0000_0000, "SURF_BASE_LO kept over rst_n");
    apb_expect(REG_SURF_BASE_HI, 32'h0A, "SURF_BASE_HI kept over rst_n");
    memory.md_latency_min = 5;
    memory.md_latency_max = 50;
    memory.clear_marks();
    start_job(next);
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    wait_done(next, 50000);
    check_job(next);

    // CORE_IN_RESET seen from APB during a long core reset
    fork
      pulse_core_reset(400);
      begin
        repeat (100) @(posedge clk);
        apb_read(REG_STATUS, value);
        if (!value[STATUS_CORE_IN_RESET]) report($sformatf("STATUS %h during rst_n", value));
      end
    join
    repeat (8) @(posedge apb_clk);

    // apb_rst_n alone in mid-job: the job runs on with its configuration, an
    // access waits for pready and the first access after the reset completes
    job = surface_job("apb_reset", KIND_SMOOTH, 0, 12 * slices, 800, 17, 0, 40'h0C_0000_0000, 40'h0D_0000_0000);
    lz0.gap_percent = 50;
    lz1.gap_percent = 50;
    program_job(job);
    start_job(job);
    repeat (100) @(posedge clk);
    fork
      pulse_apb_reset(4);
      begin
        logic [31:0] during;
        bit ok;
        repeat (2) @(posedge apb_clk);
        apb_access(1'b0, REG_ID, '0, during, ok);
        if (ok && during !== ID_VALUE) report($sformatf("ID read %h across apb_rst_n", during));
      end
    join
    apb_expect(REG_ID, ID_VALUE, "ID in the first access after apb_rst_n");
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    wait_done(job, 50000, 1'b0, 1'b1);
    check_job(job);
    lz0.gap_percent = 0;
    lz1.gap_percent = 0;

    // Both resets together at their minimum lengths, in mid-traffic
    job = surface_job("both_reset", KIND_SMOOTH, 0, 12 * slices, 800, 17, 0, 40'h0C_0000_0000, 40'h0D_0000_0000);
    program_job(job);
    start_job(job);
    repeat (150) @(posedge clk);
    fork
      reset_both();
      begin
        repeat (RESET_PORT_EDGES + 1) @(posedge clk);
        lz0.clear();
        lz1.clear();
      end
    join
    apb_expect(REG_ID, ID_VALUE, "ID in the first access after both resets");
    memory.clear_marks();
    run_job(surface_job("after_both", KIND_SMOOTH, 0, 3 * slices, 400, 1, 0, 40'h0C_0000_0000, 40'h0D_0000_0000));

    // rst_n at every cycle of a start crossing: the job either starts and is
    // ended with empty beats, or does not start; then a job must run clean
    for (int offset = 0; offset < 48; offset += 3) begin
      junco_tb_job probe;
      probe = new_job($sformatf("probe.%0d", offset), 40'h0E_0000_0000, 16'd0, 40'h0F_0000_0000);
      program_job(probe);
      memory.clear_marks();
      writes_before = memory.write_beats;
      lane_closed[0] = 1'b0;
      lane_closed[1] = 1'b0;
      job_open = 1'b1;
      fork
        apb_write(REG_CONTROL, 32'h1 << CONTROL_JOB_START);
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge clk);
          pulse_core_reset(16);
        end
      join
      repeat (6) @(posedge apb_clk);
      apb_read(REG_STATUS, value);
      if (value[STATUS_JOB_BUSY]) begin
        lane_closed[0] = 1'b0;
        lane_closed[1] = 1'b0;
        job_open = 1'b1;
        close_lanes(probe);
        wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 20000);
        wait_done(probe, 20000);
      end
      if (memory.write_beats != writes_before) report($sformatf("probe %0d: empty job wrote", offset));
      run_job(surface_job($sformatf("after_probe.%0d", offset), KIND_SMOOTH, offset, 1, 256, 0, 0,
                          40'h0E_0000_0000, 40'h0F_0000_0000));
    end

    // apb_rst_n at every cycle of a done crossing
    for (int offset = 0; offset < 8; offset++) begin
      job = surface_job($sformatf("apb_probe.%0d", offset), KIND_FLAT, offset, 1, 256, 0, 0, 40'h0E_0000_0000,
                        40'h0F_0000_0000);
      program_job(job);
      start_job(job);
      wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 20000);
      repeat (offset) @(posedge apb_clk);
      pulse_apb_reset(4);
      wait_done(job, 20000, 1'b0, 1'b1);
      check_job(job);
    end
  endtask

  // ==========================================================================
  // APB access at the entry of apb_rst_n
  // ==========================================================================

  // E0 to E6 are rising edges of apb_clk. apb_rst_n falls just after E0,
  // rises just after E6 and passes its synchroniser at E1 and E2, so E3 is
  // the first edge at which the register file is in reset. An access that
  // completes at E1 or E2 acts and is then cleared with the registers. One
  // whose access phase ends at E3 must see pready low there and complete
  // after the release. The JOB_START cases keep the registers at their reset
  // values, so the job is the same whether its start is held or not.
  //
  // These tests and those of the crossings alternate apb_clk between its
  // own period and OTHER_APB_PERIOD_NS.
  localparam real OTHER_APB_PERIOD_NS = 10.38;

  int entry_cases;
  int entry_violations;
  int entry_held_early;
  int entry_jobs;
  int entry_refused;

  task automatic run_reset_entry_case(bit start, int access_end);
    junco_tb_job job;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    string       what;
    longint      lane0_total;
    longint      lane1_total;
    longint      waited;
    int          position;
    int          completed;
    bit          accessing;
    bit          ready_at_edge;
    bit          before_reset;

    what = $sformatf("%s completing at E%0d (apb_clk %0.2f ns)", start ? "JOB_START" : "WINDOW write", access_end,
                     apb_period_ns);
    entry_cases++;
    if (start) begin
      job = surface_job($sformatf("entry.%0d", entry_cases), KIND_SMOOTH, 1024, slices, 256, 0, 0, 40'h0, 40'h0);
      lane0_total = lz0.accepted_beats + lz0.queued();
      lane1_total = lz1.accepted_beats + lz1.queued();
      program_job(job);
      start_job(job, 1'b1, 1'b0);
    end

    // A random phase step, then E-1
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    apb_stretch_ns = fraction_of(apb_period_ns);
    repeat (3) @(posedge apb_clk);
    #(APB_DRIVE_DELAY);

    position = -1;
    completed = -1;
    accessing = 1'b0;
    ready_at_edge = 1'b0;
    forever begin
      if (position == 0) apb_rst_n = 1'b0;
      if (position == 6) apb_rst_n = 1'b1;
      if (position == access_end - 2) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = start ? REG_CONTROL : REG_WINDOW;
        apb_pwdata = start ? 32'h1 << CONTROL_JOB_START : 32'h0000_1234;
      end
      if (position == access_end - 1) begin
        apb_penable = 1'b1;
        accessing = 1'b1;
      end
      if ((completed > 0 && position >= 6) || position >= 60) break;
      @(posedge apb_clk);
      position++;
      if (position == access_end) ready_at_edge = apb_pready === 1'b1;
      if (accessing && apb_pready === 1'b1) begin
        accessing = 1'b0;
        completed = position;
      end
      #(APB_DRIVE_DELAY);
      if (completed == position) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end

    // Edges and pready
    if (completed < 0) begin
      report($sformatf("%s: no pready within 60 apb_clk cycles", what));
      entry_violations++;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    if (access_end == 3 && ready_at_edge) begin
      report($sformatf("%s: pready high at E3, where apb_rst_n reaches the register file", what));
      entry_violations++;
    end
    if (access_end < 3 && !ready_at_edge) begin
      entry_held_early++;
      note($sformatf("%s: held over the reset, completed at E%0d", what, completed));
    end
    before_reset = completed > 0 && completed < 3;
    repeat (4) @(posedge apb_clk);

    // Effect after the release
    if (!start) begin
      expected = before_reset ? 32'h0 : 32'h0000_1234;
      apb_read(REG_WINDOW, value);
      if (value !== expected) begin
        report($sformatf("%s: pready at E%0d, WINDOW reads %h after the release, expected %h", what, completed, value,
                         expected));
        entry_violations++;
      end
      return;
    end

    waited = 0;
    while ((lz0.accepted_beats < lane0_total || lz1.accepted_beats < lane1_total) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (lz0.accepted_beats >= lane0_total && lz1.accepted_beats >= lane1_total) begin
      entry_jobs++;
      wait_done(job, 20000);
      check_job(job);
      return;
    end
    apb_read(REG_STATUS, status);
    lz0.clear();
    lz1.clear();
    job_open = 1'b0;
    lane_closed[0] = 1'b1;
    lane_closed[1] = 1'b1;
    if (!before_reset && status[STATUS_START_REFUSED]) begin
      entry_refused++;
      note($sformatf("%s: refused, STATUS %h", what, status));
    end else begin
      report($sformatf("%s: pready at E%0d, no job ran, STATUS %h", what, completed, status));
      entry_violations++;
    end
  endtask

  task automatic test_apb_reset_entry();
    real base_period;
    int  rounds;
    base_period = apb_period_ns;
    rounds = 4;
    if ($value$plusargs("iterations=%d", rounds)) begin
    end
    memory.md_latency_min = 4;
    memory.md_latency_max = 12;
    entry_cases = 0;
    entry_violations = 0;
    entry_held_early = 0;
    entry_jobs = 0;
    entry_refused = 0;
    for (int round = 0; round < rounds; round++) begin
      set_apb_period(round % 2 == 1 ? OTHER_APB_PERIOD_NS : base_period);
      for (int access_end = 1; access_end <= 3; access_end++) begin
        run_reset_entry_case(1'b0, access_end);
        run_reset_entry_case(1'b1, access_end);
      end
    end
    set_apb_period(base_period);
    $display("FIGURE apb_reset_entry_cases %0d", entry_cases);
    $display("FIGURE apb_reset_entry_jobs %0d", entry_jobs);
    $display("FIGURE apb_reset_entry_refused %0d", entry_refused);
    $display("FIGURE apb_reset_entry_held_early %0d", entry_held_early);
    $display("FIGURE apb_reset_entry_violations %0d", entry_violations);
  endtask

`ifdef JUNCO_TB_PROBES
  // ==========================================================================
  // Crossings with late arrivals
  // ==========================================================================

  // The synchroniser model (tb/junco_tb_sync_skew.sv) delays every bit into
  // a first stage by its own amount within the constraints' bound, drawn
  // again for every iteration. A reset pin that arrives late at its
  // synchroniser is taken an edge later, so the ports go quiet an edge later.
  function automatic void skew_on();
    junco_tb_skew_pkg::enabled = 1'b1;
    reset_port_margin = 1;
    if (junco_tb_skew_pkg::stages == 0) report("no synchroniser model is bound");
  endfunction

  function automatic void report_skew(string prefix);
    $display("FIGURE %s_skewed_bits %0d", prefix, junco_tb_skew_pkg::bits);
    $display("FIGURE %s_late_captures %0d", prefix, junco_tb_skew_pkg::late_captures);
    $display("FIGURE %s_metastable_captures %0d", prefix, junco_tb_skew_pkg::metastable_captures);
    if (junco_tb_skew_pkg::late_captures == 0) report("the synchroniser model never took an old value");
  endfunction

  // A core reset after a job has been started and has ended. rst_n falls
  // 50 ps after a clk edge, and the first change that the reset sends into
  // an apb_clk stage comes a fixed number of clk edges later, or one more
  // when the reset synchroniser takes the pin late. The fewest seen so far
  // (from 5, where the core side of the crossing enters reset) places the
  // fall. In three iterations of four that change comes on the last clk edge
  // before an apb_clk edge, where the bits of the reset's entry can be
  // captured on different apb_clk edges, and in the others 1 to 10 clk
  // cycles earlier. START_REFUSED must read 0 after the release.
  localparam int RESET_ENTRY_EDGES = 5;

  task automatic test_crossing_reset();
    junco_tb_job job;
    logic [31:0] status;
    real         base_period;
    realtime     zero;
    realtime     target;
    realtime     now;
    realtime     fall;
    realtime     entry;
    realtime     ahead;
    longint      lane0_total;
    longint      lane1_total;
    int          iterations;
    int          near;
    int          refused;
    int          lead;
    int          edges;
    int          entry_edges;
    int          waited;
    bit          shown;

    base_period = apb_period_ns;
    iterations = 48;
    if ($value$plusargs("iterations=%d", iterations)) begin
    end
    skew_on();
    near = 0;
    refused = 0;
    entry_edges = RESET_ENTRY_EDGES;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      set_apb_period(iteration % 4 >= 2 ? OTHER_APB_PERIOD_NS : base_period);
      junco_tb_skew_pkg::draw++;

      // An empty job, started and ended
      job = new_job($sformatf("crossing_reset.%0d", iteration), 40'h0E_0000_0000, 16'd0, 40'h0F_0000_0000);
      close_lanes(job);
      lane0_total = lz0.accepted_beats + lz0.queued();
      lane1_total = lz1.accepted_beats + lz1.queued();
      if (iteration == 0) program_job(job);
      start_job(job);
      wait_beats_taken(lane0_total, lane1_total, 5000);
      wait_done(job, 20000);

      // rst_n for 16 clk cycles, placed against an apb_clk edge
      lead = iteration % 4 != 3 ? 0 : 1 + (iteration / 4) % 10;
      @(posedge apb_clk);
      #(APB_DRIVE_DELAY);
      zero = apb_edge_time;
      target = zero + 6.0 * apb_period_ns - real'(lead) * clk_period_ns;
      @(posedge clk);
      now = $realtime;
      edges = int'($floor((target - now) / clk_period_ns + 1.0e-6));
      repeat (edges - entry_edges) @(posedge clk);
      junco_tb_skew_pkg::slow_changes.delete();
      junco_tb_skew_pkg::logging = 1'b1;
      #(0.05);
      fall = $realtime;
      rst_n = 1'b0;
      job_open = 1'b0;
      lane_closed[0] = 1'b1;
      lane_closed[1] = 1'b1;
      repeat (16) @(posedge clk);
      #(fraction_of(clk_period_ns));
      rst_n = 1'b1;
      junco_tb_skew_pkg::logging = 1'b0;

      // The entry's first change into an apb_clk stage, against the clk edge
      // before the fall and the next apb_clk edge
      ahead = -1.0;
      if (junco_tb_skew_pkg::slow_changes.size() == 0) begin
        report($sformatf("iteration %0d: no change crossed to apb_clk at the core reset", iteration));
      end else begin
        int seen_edges;
        entry = junco_tb_skew_pkg::slow_changes[0];
        seen_edges = int'($floor((entry - fall) / clk_period_ns)) + 1;
        if (seen_edges > 0 && seen_edges < 40 && (iteration == 0 || seen_edges < entry_edges)) entry_edges = seen_edges;
        ahead = zero + apb_period_ns * $ceil((entry - zero) / apb_period_ns - 1.0e-6) - entry;
        if (ahead > 0.0 && ahead <= clk_period_ns + 1.0e-6) near++;
      end

      // STATUS once CORE_IN_RESET has risen and fallen again
      shown = 1'b0;
      waited = 0;
      do begin
        apb_read(REG_STATUS, status);
        shown |= status[STATUS_CORE_IN_RESET];
        waited++;
      end while ((status[STATUS_CORE_IN_RESET] || !shown) && waited < 200);
      if (!shown) report($sformatf("iteration %0d: CORE_IN_RESET never read 1 after rst_n alone", iteration));
      repeat (4) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
      if (status[STATUS_START_REFUSED]) begin
        refused++;
        report($sformatf("iteration %0d: STATUS %h after rst_n alone, its first change into apb_clk %0.3f ns before an apb_clk edge (apb_clk %0.2f ns)",
                         iteration, status, ahead, apb_period_ns));
      end
      if (status[STATUS_JOB_BUSY] || status[STATUS_CORE_IN_RESET])
        report($sformatf("iteration %0d: STATUS %h after rst_n alone", iteration, status));
    end

    // A job runs clean afterwards
    set_apb_period(base_period);
    memory.clear_marks();
    run_job(surface_job("after_crossing_reset", KIND_SMOOTH, 0, 2 * slices, 256, 0, 0, 40'h0E_0000_0000,
                        40'h0F_0000_0000));
    $display("FIGURE crossing_reset_iterations %0d", iterations);
    $display("FIGURE crossing_reset_near_entries %0d", near);
    $display("FIGURE crossing_reset_refused %0d", refused);
    report_skew("crossing_reset");
  endtask

  // The end of a memory test with a faulty SRAM, or of a job, with STATUS
  // read back to back from the start write on. In every read in which the
  // command's BUSY bit is 0, its DONE and FAIL (and the error bits of a job)
  // must read their final values, and so must a BIST_RESULT read right after
  // the first one.
  //
  // A memory test, or an empty job, takes the same number of clk cycles
  // every time from its first change into an apb_clk stage to its last one,
  // which ends it. Once that span is known, apb_clk takes one phase step
  // after the start that puts an edge 0 to 1.02 ns after the end, so the
  // bits of the end can be captured on two edges. A mixed word reaches the
  // register file's read data two edges later, and seven iterations in
  // eight align the reads to sample there. Every fourth job carries tiles,
  // with an end that varies and is not placed.
  task automatic run_crossing_end(bit bist, int iteration, inout realtime span, inout int placed,
                                  inout int violations, inout longint reads);
    junco_tb_job job;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] settled;
    logic [31:0] settled_result;
    logic [31:0] zero_reads[$];
    logic [31:0] final_mask;
    longint      setup_edge;
    realtime     setup_time;
    realtime     zero_time;
    realtime     first_change;
    realtime     last_change;
    string       name;
    int          busy_bit;
    int          parity;
    int          limit;
    int          count;
    bit          tiles;
    bit          place;
    bit          ended;
    bit          bad;

    tiles = !bist && iteration % 4 == 3;
    place = span > 0.0 && !tiles;
    name = $sformatf("%s %0d", bist ? "memory test" : tiles ? "job with tiles" : "empty job", iteration);
    busy_bit = bist ? STATUS_BIST_BUSY : STATUS_JOB_BUSY;
    final_mask = bist ? 32'h1 << STATUS_BIST_DONE | 32'h1 << STATUS_BIST_FAIL
                      : 32'h1 << STATUS_JOB_DONE | 32'h1 << STATUS_WINDOW_ERR | 32'h1 << STATUS_BEAT_ERR;
    limit = bist ? 4000 : 1000;
    if (!bist) begin
      if (tiles) begin
        job = surface_job($sformatf("crossing_job.%0d", iteration), KIND_FLAT, 0, slices, 256, 0, 0,
                          40'h16_0000_0000, 40'h17_0000_0000);
      end else begin
        job = new_job($sformatf("crossing_job.%0d", iteration), 40'h16_0000_0000, 16'd0, 40'h17_0000_0000);
        close_lanes(job);
      end
      start_job(job, 1'b1, 1'b0);
    end

    // Start on the pins once the clear has been acknowledged
    repeat (20) @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    junco_tb_skew_pkg::draw++;
    junco_tb_skew_pkg::slow_changes.delete();
    junco_tb_skew_pkg::logging = 1'b1;
    pin_transfer(1'b1, REG_CONTROL, 32'h1 << (bist ? CONTROL_BIST_START : CONTROL_JOB_START), value, setup_edge,
                 setup_time);

    parity = -1;
    ended = 1'b0;
    count = 0;
    fork
      begin
        realtime target;
        realtime zero;
        longint  zero_edge;
        longint  whole;
        int      waited;
        waited = 0;
        while (place && junco_tb_skew_pkg::slow_changes.size() == 0 && waited < 50) begin
          @(posedge apb_clk);
          waited++;
        end
        if (place && junco_tb_skew_pkg::slow_changes.size() > 0) begin
          @(posedge apb_clk);
          #(APB_DRIVE_DELAY);
          zero = apb_edge_time;
          zero_edge = apb_edges;
          target = junco_tb_skew_pkg::slow_changes[0] + span
                   + real'($urandom % 1001) / 1000.0 * (junco_tb_skew_pkg::BOUND_NS + junco_tb_skew_pkg::WINDOW_NS);
          whole = longint'($floor((target - zero) / apb_period_ns));
          apb_stretch_ns = target - zero - real'(whole) * apb_period_ns;
          parity = int'((zero_edge + whole + 2 + longint'(iteration % 8 == 5)) % 2);
        end
      end
      begin
        bit aligned;
        aligned = 1'b0;
        while (!ended && count < limit) begin
          if (parity >= 0 && !aligned) begin
            if ((apb_edges + 1) % 2 != parity) begin
              @(posedge apb_clk);
              #(APB_DRIVE_DELAY);
            end
            aligned = 1'b1;
          end
          pin_transfer(1'b0, REG_STATUS, '0, status, setup_edge, setup_time);
          count++;
          if (!status[busy_bit]) begin
            if (zero_reads.size() == 0) zero_time = setup_time;
            zero_reads.push_back(status);
            if (bist && zero_reads.size() == 1) pin_transfer(1'b0, REG_BIST_RESULT, '0, result, setup_edge, setup_time);
            ended = zero_reads.size() == 4;
          end
        end
      end
    join
    junco_tb_skew_pkg::logging = 1'b0;
    reads += count;

    // Final values
    repeat (12) @(posedge apb_clk);
    apb_read(REG_STATUS, settled);
    if (bist) apb_read(REG_BIST_RESULT, settled_result);
    if (!ended) report($sformatf("%s: BUSY still 1 after %0d reads (STATUS %h)", name, count, status));
    if (bist && (!settled[STATUS_BIST_DONE] || !settled[STATUS_BIST_FAIL] || settled_result == 32'h0))
      report($sformatf("%s: final STATUS %h, BIST_RESULT %h, expected a failing test", name, settled, settled_result));
    if (!bist && !settled[STATUS_JOB_DONE]) report($sformatf("%s: final STATUS %h", name, settled));

    bad = 1'b0;
    foreach (zero_reads[k]) begin
      if ((zero_reads[k] & final_mask) !== (settled & final_mask)) begin
        bad = 1'b1;
        report($sformatf("%s: read %0d with BUSY 0 gives STATUS %h, final %h (apb_clk %0.2f ns)", name, k, zero_reads[k],
                         settled, apb_period_ns));
      end
    end
    if (bist && zero_reads.size() > 0 && result !== settled_result) begin
      bad = 1'b1;
      report($sformatf("%s: BIST_RESULT %h right after BUSY read 0, final %h", name, result, settled_result));
    end
    if (bad) violations++;

    // Span of this command, for the next one
    if (!tiles && junco_tb_skew_pkg::slow_changes.size() > 0 && zero_reads.size() > 0) begin
      first_change = junco_tb_skew_pkg::slow_changes[0];
      last_change = first_change;
      foreach (junco_tb_skew_pkg::slow_changes[k])
        if (junco_tb_skew_pkg::slow_changes[k] < zero_time) last_change = junco_tb_skew_pkg::slow_changes[k];
      if (place && last_change - first_change > span - 0.0005 && last_change - first_change < span + 0.0005) placed++;
      span = last_change - first_change;
    end

    if (!bist) begin
      wait_done(job, 20000);
      if (tiles) check_job(job);
    end
  endtask

  task automatic test_crossing_end(bit bist);
    string   prefix;
    real     base_period;
    realtime span;
    int      iterations;
    int      placed;
    int      violations;
    longint  reads;
    prefix = bist ? "crossing_bist" : "crossing_job";
    iterations = bist ? 12 : 64;
    if ($value$plusargs("iterations=%d", iterations)) begin
    end
    if (bist && !$test$plusargs("sram_fault="))
      report("crossing_bist needs a faulty SRAM (+sram_fault=fakeram_256x64)");
    if (bist && $test$plusargs("sram_fault_writes="))
      report("crossing_bist needs a fault that stays (no +sram_fault_writes)");
    skew_on();
    memory.write_delay_max = 0;
    memory.md_latency_min = 10;
    memory.md_latency_max = 10;
    if (!bist) program_job(new_job("crossing_job", 40'h16_0000_0000, 16'd0, 40'h17_0000_0000));
    base_period = apb_period_ns;
    span = 0.0;
    placed = 0;
    violations = 0;
    reads = 0;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      set_apb_period(iteration % 4 >= 2 ? OTHER_APB_PERIOD_NS : base_period);
      run_crossing_end(bist, iteration, span, placed, violations, reads);
    end
    set_apb_period(base_period);
    $display("FIGURE %s_iterations %0d", prefix, iterations);
    $display("FIGURE %s_status_reads %0d", prefix, reads);
    $display("FIGURE %s_placed_ends %0d", prefix, placed);
    $display("FIGURE %s_violations %0d", prefix, violations);
    report_skew(prefix);
  endtask

  // ==========================================================================
  // Commands that cross on one apb_clk edge
  // ==========================================================================

  // A test pins the delay of each bit of the command crossing to a corner of
  // the bound and places the apb_clk edge that launches the bits a few ps
  // before a clk edge. A bit with no delay then meets that edge inside its
  // window, and a bit with the full bound meets the next one inside its
  // window, so the two can be taken two clk edges apart. One case in four
  // takes random delays and a random phase instead.
  localparam int COMMAND_JOB   = 0;
  localparam int COMMAND_BIST  = 1;
  localparam int COMMAND_CLEAR = 2;
  localparam int LINK_READY    = 1;

  string   command_sync;
  string   link_sync;
  int      sweep_offset;
  realtime clk_edge_time;
  bit      port_watch;
  int      port_activity;

  initial begin
    clk_edge_time = 0.0;
    port_watch = 1'b0;
    port_activity = 0;
  end

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (port_watch && (lz0_ready || lz1_ready || wr_valid || md_req_valid)) port_activity++;
  end

  // The synchroniser whose path ends in suffix
  function automatic string find_sync(string suffix);
    foreach (junco_tb_skew_pkg::owners[path]) begin
      if (path.len() >= suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) return path;
    end
    report($sformatf("no synchroniser model at %s", suffix));
    return "";
  endfunction

  function automatic void find_command_syncs();
    sweep_offset = int'($urandom % 225);
    command_sync = find_sync("u_cdc.u_command_sync");
    link_sync = find_sync("u_cdc.u_link_sync");
  endfunction

  // Stretches apb_clk once so that the rising edge ahead edges after the last
  // one comes phase ns before a rising edge of clk, and returns its time.
  // Call it while apb_clk is high.
  function automatic realtime place_apb_edge(int ahead, real phase);
    realtime nominal;
    realtime target;
    real     stretch;
    nominal = apb_edge_time + real'(ahead) * apb_period_ns;
    target = clk_edge_time - phase + $ceil((nominal + phase - clk_edge_time) / clk_period_ns - 1.0e-6) * clk_period_ns;
    stretch = real'(longint'((target - nominal) * 1000.0)) / 1000.0;
    apb_stretch_ns = stretch;
    return nominal + stretch;
  endfunction

  // Clock edges from the take of early to the take of late, when both took a
  // change launched at launch; found is 0 otherwise
  function automatic int split_edges(string early, string late, realtime launch, output bit found, output bit windows);
    junco_tb_skew_pkg::take_t first;
    junco_tb_skew_pkg::take_t second;
    found = 1'b0;
    windows = 1'b0;
    if (!junco_tb_skew_pkg::takes.exists(early) || !junco_tb_skew_pkg::takes.exists(late)) return 0;
    first = junco_tb_skew_pkg::takes[early];
    second = junco_tb_skew_pkg::takes[late];
    if (first.changed < launch - 0.0005 || first.changed > launch + 0.0005) return 0;
    if (second.changed < launch - 0.0005 || second.changed > launch + 0.0005) return 0;
    found = 1'b1;
    windows = first.window && second.window;
    return int'((second.taken - first.taken) / clk_period_ns);
  endfunction

  function automatic string take_text(string name, realtime launch);
    junco_tb_skew_pkg::take_t take;
    if (!junco_tb_skew_pkg::takes.exists(name)) return "unchanged";
    take = junco_tb_skew_pkg::takes[name];
    if (take.changed < launch - 0.0005 || take.changed > launch + 0.0005) return "unchanged";
    return $sformatf("taken %0.3f ns after its change%s", take.taken - take.changed, take.window ? " in its window" : "");
  endfunction

  // Corner delays and phase of one case. Modes 0 and 1 give the early bits no
  // delay and the late ones the bound, mode 2 the reverse, and mode 3 draws
  // every delay and the phase at random. The phase steps 1 ps at a time
  // through 1 to 9 ps in modes 0 and 2 and through -12 to 12 ps in mode 1,
  // from a point that the seed sets.
  function automatic real case_phase(int mode, int step);
    case (mode)
      0, 2:    return real'(1 + (step + sweep_offset) % 9) / 1000.0;
      1:       return real'((step + sweep_offset) % 25 - 12) / 1000.0;
      default: return real'($urandom % 1000) / 1000.0 * clk_period_ns;
    endcase
  endfunction

  function automatic real case_delay(int mode, bit early);
    case (mode)
      0, 1:    return early ? 0.0 : junco_tb_skew_pkg::BOUND_NS;
      2:       return early ? junco_tb_skew_pkg::BOUND_NS : 0.0;
      default: return real'($urandom % 1001) / 1000.0 * junco_tb_skew_pkg::BOUND_NS;
    endcase
  endfunction

  // ==========================================================================
  // CLEAR_ERRORS written with a start that is refused
  // ==========================================================================

  // CONTROL takes CLEAR_ERRORS with JOB_START or BIST_START while a job or
  // the memory test runs. The clear acts first, so the refusal must stay:
  // STATUS 500 ns later reads as before the write with START_REFUSED set.
  // Parts 0 and 1 hold a job open with no last beat and write 0x5 and 0x6,
  // parts 2 and 3 do the same while the memory test runs.
  localparam int BIST_HOST_CYCLES = 12000;

  int      clear_cases;
  int      clear_placed;
  int      clear_lost;
  int      clear_one_edge;
  int      clear_two_edge [2];
  longint  bist_started;

  task automatic start_bist_host();
    logic [31:0] status;
    int          waited;
    waited = 0;
    do begin
      repeat (20) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
      waited++;
    end while (status[STATUS_BIST_BUSY] && waited < 400);
    apb_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START);
    bist_started = cycle;
    repeat (20) @(posedge apb_clk);
    apb_read(REG_STATUS, status);
    if (!status[STATUS_BIST_BUSY]) report($sformatf("STATUS %h after BIST_START", status));
  endtask

  task automatic run_clear_start_case(int part, int step);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] unused;
    logic [31:0] expected;
    longint      setup_edge;
    realtime     setup_time;
    realtime     launch;
    string       start_bit;
    string       clear_bit;
    real         phase;
    real         early_delay;
    real         late_delay;
    int          mode;
    int          busy_bit;
    int          edges;
    bit          bist;
    bit          found;
    bit          windows;

    bist = part == 1 || part == 2;
    busy_bit = part < 2 ? STATUS_JOB_BUSY : STATUS_BIST_BUSY;
    mode = step % 4;
    start_bit = junco_tb_skew_pkg::bit_name(command_sync, bist ? COMMAND_BIST : COMMAND_JOB);
    clear_bit = junco_tb_skew_pkg::bit_name(command_sync, COMMAND_CLEAR);
    clear_cases++;

    // Delays for the next draw
    early_delay = case_delay(mode, 1'b1);
    late_delay = case_delay(mode, 1'b0);
    junco_tb_skew_pkg::pinned.delete();
    junco_tb_skew_pkg::pin(command_sync, bist ? COMMAND_BIST : COMMAND_JOB, early_delay);
    junco_tb_skew_pkg::pin(command_sync, COMMAND_CLEAR, late_delay);
    junco_tb_skew_pkg::draw++;

    if (part >= 2 && cycle - bist_started > BIST_HOST_CYCLES) start_bist_host();
    apb_read(REG_STATUS, status_before);
    if (part >= 2 && !status_before[STATUS_BIST_BUSY]) begin
      start_bist_host();
      apb_read(REG_STATUS, status_before);
    end
    if (!status_before[busy_bit]) report($sformatf("part %0d case %0d: STATUS %h before the write", part, step, status_before));

    // The write, acting on the placed edge
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    phase = case_phase(mode, step / 4);
    launch = place_apb_edge(2, phase);
    pin_transfer(1'b1, REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS | 32'h1 << (bist ? CONTROL_BIST_START : CONTROL_JOB_START),
                 unused, setup_edge, setup_time);
    repeat (50) @(posedge apb_clk);
    apb_read(REG_STATUS, status_after);

    // Split of the two bits
    edges = split_edges(start_bit, clear_bit, launch, found, windows);
    if (found) begin
      clear_placed++;
      if (edges == 1) clear_one_edge++;
      if (edges >= 2 && windows) clear_two_edge[bist]++;
    end

    expected = status_before | 32'h1 << STATUS_START_REFUSED;
    if (status_after !== expected) begin
      clear_lost++;
      report($sformatf("part %0d case %0d: STATUS %h after CONTROL %0h, expected %h; phase %0.3f ns, %s %0.3f ns %s, clear %0.3f ns %s",
                       part, step, status_after, bist ? 6 : 5, expected, phase, bist ? "BIST" : "job", early_delay,
                       take_text(start_bit, launch), late_delay, take_text(clear_bit, launch)));
    end
  endtask

  task automatic test_crossing_clear_start();
    junco_tb_job job;
    logic [31:0] status;
    int          iterations;
    int          per_part;

    iterations = 96;
    if ($value$plusargs("iterations=%d", iterations)) begin
    end
    per_part = (iterations + 3) / 4;
    skew_on();
    find_command_syncs();
    clear_cases = 0;
    clear_placed = 0;
    clear_lost = 0;
    clear_one_edge = 0;
    clear_two_edge = '{0, 0};

    // A job held open, then the memory test
    job = new_job("clear_start", 40'h1A_0000_0000, 16'd0, 40'h1B_0000_0000);
    program_job(job);
    start_job(job);
    for (int part = 0; part < 4; part++) begin
      if (part == 2) begin
        close_lanes(job);
        wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 5000);
        wait_done(job, 20000, 1'b1);
        start_bist_host();
      end
      for (int step = 0; step < per_part; step++) run_clear_start_case(part, step);
    end

    // Memory test ended, errors cleared, and a job runs clean
    junco_tb_skew_pkg::pinned.delete();
    junco_tb_skew_pkg::draw++;
    do begin
      repeat (20) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
    end while (status[STATUS_BIST_BUSY] && cycle < watchdog_cycles);
    memory.clear_marks();
    run_job(surface_job("after_clear_start", KIND_SMOOTH, 0, 2 * slices, 256, 0, 0, 40'h1A_0000_0000,
                        40'h1B_0000_0000));

    $display("FIGURE crossing_clear_start_cases %0d", clear_cases);
    $display("FIGURE crossing_clear_start_placed %0d", clear_placed);
    $display("FIGURE crossing_clear_start_one_edge_splits %0d", clear_one_edge);
    $display("FIGURE crossing_clear_start_two_edge_splits_job %0d", clear_two_edge[0]);
    $display("FIGURE crossing_clear_start_two_edge_splits_bist %0d", clear_two_edge[1]);
    $display("FIGURE crossing_clear_start_refusals_lost %0d", clear_lost);
    if (clear_two_edge[0] == 0 || clear_two_edge[1] == 0)
      report("no case split a start and the clear by two clk edges inside both windows");
    report_skew("crossing_clear_start");
  endtask

  // ==========================================================================
  // apb_rst_n alone after an odd number of commands
  // ==========================================================================

  // Each iteration leaves some command toggles at 1 with every command
  // acknowledged and the job done, then asserts apb_rst_n alone for six
  // apb_clk cycles. The edge at which the APB logic enters reset, the third
  // after the fall, returns the toggles to zero and drops the APB ready flag
  // together. Nothing may start, and the core keeps its status, so STATUS
  // reads as before the reset and the LZ, write and metadata ports stay
  // quiet. The variants leave the toggles as follows.
  //   variant  job  BIST  clear  commands
  //   0        1    0     0      job
  //   1        1    1     1      clear, job, refused memory test
  //   2        0    0     1      job, clear, refused job
  //   3        1    0     1      clear, job
  // Variants 1 and 2 end with START_REFUSED set, which an unwritten clear
  // would lose.
  int reset_placed;
  int reset_two_edge;
  int reset_started;

  task automatic command_write(int command);
    apb_write(REG_CONTROL, 32'h1 << command);
    repeat (20) @(posedge apb_clk);
  endtask

  task automatic run_apb_reset_case(int iteration, int variant, int mode, int step);
    junco_tb_job job;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] status;
    realtime     launch;
    string       ready_bit;
    string       command_bits [3];
    string       takes_seen;
    real         phase;
    bit          refused;
    bit          found;
    bit          windows;
    bit          split;
    int          edges;
    int          waited;

    // Commands, from toggles at zero
    job = new_job($sformatf("apb_reset.%0d", iteration), 40'h1C_0000_0000, 16'd0, 40'h1D_0000_0000);
    program_job(job);
    if (variant == 1 || variant == 3) command_write(CONTROL_CLEAR_ERRORS);
    refused = variant == 1 || variant == 2;
    start_job(job, 1'b0);
    repeat (20) @(posedge apb_clk);
    if (variant == 1) command_write(CONTROL_BIST_START);
    if (variant == 2) begin
      command_write(CONTROL_CLEAR_ERRORS);
      command_write(CONTROL_JOB_START);
    end
    close_lanes(job);
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 5000);
    wait_done(job, 20000, refused);
    repeat (20) @(posedge apb_clk);
    apb_read(REG_STATUS, status_before);

    // Delays for the next draw
    ready_bit = junco_tb_skew_pkg::bit_name(link_sync, LINK_READY);
    foreach (command_bits[k]) command_bits[k] = junco_tb_skew_pkg::bit_name(command_sync, k);
    junco_tb_skew_pkg::pinned.delete();
    foreach (command_bits[k]) junco_tb_skew_pkg::pin(command_sync, k, case_delay(mode, 1'b1));
    junco_tb_skew_pkg::pin(link_sync, LINK_READY, case_delay(mode, 1'b0));
    junco_tb_skew_pkg::draw++;
    repeat (4) @(posedge apb_clk);

    // apb_rst_n from just after E0 to just after E6, with E3 placed
    port_activity = 0;
    port_watch = 1'b1;
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    phase = case_phase(mode, step);
    launch = place_apb_edge(3, phase);
    apb_rst_n = 1'b0;
    repeat (5) @(posedge apb_clk);

    // Splits of each toggle from the ready flag, before the release raises
    // the flag again
    split = 1'b0;
    foreach (command_bits[k]) begin
      edges = split_edges(command_bits[k], ready_bit, launch, found, windows);
      if (found && edges >= 2 && windows) split = 1'b1;
    end
    if (junco_tb_skew_pkg::takes.exists(ready_bit)) begin
      realtime changed;
      changed = junco_tb_skew_pkg::takes[ready_bit].changed;
      if (changed > launch - 0.0005 && changed < launch + 0.0005) reset_placed++;
    end
    if (split) reset_two_edge++;
    takes_seen = $sformatf("ready %s, job %s, BIST %s, clear %s", take_text(ready_bit, launch),
                           take_text(command_bits[0], launch), take_text(command_bits[1], launch),
                           take_text(command_bits[2], launch));

    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    apb_rst_n = 1'b1;
    repeat (50) @(posedge apb_clk);
    apb_read(REG_STATUS, status_after);
    port_watch = 1'b0;

    if (status_after !== status_before || port_activity != 0) begin
      reset_started++;
      report($sformatf("iteration %0d (variant %0d): STATUS %h after apb_rst_n alone, %h before, %0d cycles of port activity; phase %0.3f ns, %s",
                       iteration, variant, status_after, status_before, port_activity, phase, takes_seen));
    end

    // An unwritten job is ended with empty beats, an unwritten memory test
    // waited out
    if (status_after[STATUS_JOB_BUSY]) begin
      job = new_job($sformatf("apb_reset.%0d.unwritten", iteration), 40'h0, 16'd0, 40'h0);
      lane_closed[0] = 1'b0;
      lane_closed[1] = 1'b0;
      job_open = 1'b1;
      close_lanes(job);
      wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 5000);
      wait_done(job, 20000, 1'b0, 1'b1);
    end
    waited = 0;
    do begin
      repeat (20) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
      waited++;
    end while ((status[STATUS_JOB_BUSY] || status[STATUS_BIST_BUSY]) && waited < 400);
    if (status[STATUS_JOB_BUSY] || status[STATUS_BIST_BUSY])
      report($sformatf("iteration %0d: STATUS %h long after the reset", iteration, status));
  endtask

  task automatic test_crossing_apb_reset();
    int iterations;
    int modes [8];

    iterations = 64;
    if ($value$plusargs("iterations=%d", iterations)) begin
    end
    modes = '{0, 1, 0, 2, 0, 1, 0, 3};
    skew_on();
    find_command_syncs();
    reset_placed = 0;
    reset_two_edge = 0;
    reset_started = 0;
    for (int iteration = 0; iteration < iterations; iteration++)
      run_apb_reset_case(iteration, iteration % 4, modes[(iteration / 4) % 8], iteration / 4);

    memory.clear_marks();
    run_job(surface_job("after_crossing_apb_reset", KIND_SMOOTH, 0, 2 * slices, 256, 0, 0, 40'h1C_0000_0000,
                        40'h1D_0000_0000));
    $display("FIGURE crossing_apb_reset_iterations %0d", iterations);
    $display("FIGURE crossing_apb_reset_placed %0d", reset_placed);
    $display("FIGURE crossing_apb_reset_two_edge_splits %0d", reset_two_edge);
    $display("FIGURE crossing_apb_reset_unwritten_starts %0d", reset_started);
    if (reset_two_edge == 0) report("no iteration split a toggle and the ready flag by two clk edges inside both windows");
    report_skew("crossing_apb_reset");
  endtask
`endif

  task automatic test_bist(bit fault);
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] failing;
    longint      bist_started;
    junco_tb_job job;
    failing = (32'h1 << slices) - 1;

    // A job start while BIST runs is refused and the streams stay closed
    lz0.push(40'h0, 6'd32, {8{$urandom}}, 1'b0);
    bist_started = cycle;
    apb_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START);
    repeat (4) @(posedge apb_clk);
    apb_read(REG_STATUS, status);
    if (!status[STATUS_BIST_BUSY]) report($sformatf("STATUS %h after BIST_START", status));
    apb_write(REG_CONTROL, 32'h1 << CONTROL_JOB_START);
    repeat (4) @(posedge apb_clk);
    apb_read(REG_STATUS, status);
    if (!status[STATUS_START_REFUSED] || status[STATUS_JOB_BUSY])
      report($sformatf("STATUS %h after a job start during BIST", status));
    if (lz0.accepted_beats != 0) report("LZ beat taken during BIST");
    lz0.clear();
    do begin
      repeat (20) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
    end while (status[STATUS_BIST_BUSY]);
    apb_read(REG_BIST_RESULT, result);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] !== fault || result !== (fault ? failing : 32'h0))
      report($sformatf("first BIST: status %h, result %h", status, result));
    $display("FIGURE bist_cycles %0d", cycle - bist_started);
    apb_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS);
    if (fault) begin
      test_bist_again(failing);
      return;
    end

    // Partial tiles into slots that hold the BIST's patterns
    run_stale_job("after_bist");

    // BIST start while a job runs is refused and the job ends clean; the SRAMs
    // hold BIST patterns, so unwritten rows must not take their validity words
    job = surface_job("during_bist_start", KIND_SMOOTH, 0, 4 * slices, 600, 3, 0, 40'h01_0000_0000, 40'h01_1000_0000,
                      1'b1, 90);
    lz0.paused = 1'b1;
    lz1.paused = 1'b1;
    program_job(job);
    start_job(job);
    repeat (4) @(posedge apb_clk);
    apb_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START);
    repeat (4) @(posedge apb_clk);
    apb_read(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY]) report("BIST started while a job runs");
    lz0.paused = 1'b0;
    lz1.paused = 1'b0;
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    wait_done(job, 50000, status[STATUS_START_REFUSED]);
    check_job(job);
    if (!status[STATUS_START_REFUSED]) note("a refused BIST start does not set START_REFUSED");
    run_case("pack");
  endtask

  // A second memory test after a failing one. While it runs, the flags and
  // the result of the first must be gone. With +sram_fault_writes the fault
  // has worn off by then and the second test must pass.
  task automatic test_bist_again(logic [31:0] failing);
    logic [31:0] status;
    logic [31:0] result;
    int          fault_writes;
    bit          fault_gone;
    fault_gone = $value$plusargs("sram_fault_writes=%d", fault_writes) && fault_writes > 0;

    apb_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START);
    repeat (4) @(posedge apb_clk);
    apb_read(REG_STATUS, status);
    apb_read(REG_BIST_RESULT, result);
    if (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || result !== 32'h0)
      report($sformatf("second BIST running: status %h, result %h", status, result));
    apb_read(REG_STATUS, status);
    if (!status[STATUS_BIST_BUSY]) report($sformatf("second BIST ended within a few reads (status %h)", status));

    do begin
      repeat (20) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
    end while (status[STATUS_BIST_BUSY]);
    apb_read(REG_BIST_RESULT, result);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] !== !fault_gone || result !== (fault_gone ? 32'h0 : failing))
      report($sformatf("second BIST: status %h, result %h", status, result));
  endtask

  // Every slice backlogged with raw tiles after a long stall. With every
  // owner busy, each slice takes only its own slots, so consecutive tile
  // beats at the port come from the slices in turn.
  task automatic test_backlog();
    junco_tb_job job;
    tile_t       surface [longint];
    int          per_slice;
    int          order[$];
    longint      order_cycles[$];
    int          skip;
    int          span;
    int          broken;
    int          previous_beat [8];
    int          longest [8];

    memory.write_delay_max = 4;
    memory.md_latency_min = 4;
    memory.md_latency_max = 12;

    // The ready loop of every slice on both lanes
    for (int slice = 0; slice < slices; slice++) begin
      run_fill_job(slice, 0);
      run_fill_job(slice, 1);
    end

    run_repeat_jobs();

    per_slice = 48;
    job = new_job("backlog", 40'h18_0000_0000, 16'd0, 40'h19_0000_0000);
    for (longint tile = 0; tile < per_slice * slices; tile++) surface[tile] = make_tile(KIND_RANDOM);
    for (longint position = 0; position < per_slice * slices * TILE_BYTES; position += 1024)
      send_range(job, int'(position / 1024) % 2, surface, position, position + 1024);
    close_lanes(job);

    // Whole tiles in order under back-pressure alone are never evicted
    job.exact = 1'b1;
    program_job(job);
    beat_addresses.delete();
    beat_cycles.delete();
    beat_logging = 1'b1;
    memory.write_stall_until = memory.cycle + 1500;
    start_job(job);
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    wait_done(job, 50000);
    beat_logging = 1'b0;
    check_job(job);

    // Tile beats in port order
    foreach (beat_addresses[k]) begin
      longint location;
      location = beat_addresses[k];
      if (location >= job.base && job.source.exists((location - job.base) >> 8)) begin
        order.push_back(int'(((location - job.base) >> 8) % slices));
        order_cycles.push_back(beat_cycles[k]);
      end
    end

    // Skip the beats that were inserted before every slice had a backlog
    skip = 2 * slices + 8;
    span = 8 * slices;
    if (order.size() <= skip + span) begin
      report($sformatf("backlog: %0d tile beats, too few to check the rotation", order.size()));
      return;
    end
    if (order_cycles[0] < memory.write_stall_until) report("backlog: a tile beat was written during the stall");
    broken = 0;
    for (int k = skip + 1; k <= skip + span; k++) begin
      if (order[k] != (order[k - 1] + 1) % slices) begin
        broken++;
        if (broken <= 3)
          report($sformatf("backlog: tile beat %0d after the stall is from slice %0d, after one from slice %0d",
                           k, order[k], order[k - 1]));
      end
    end

    // Longest wait of each slice in the window, in beats
    for (int slice = 0; slice < slices; slice++) begin
      previous_beat[slice] = -1;
      longest[slice] = 0;
    end
    for (int k = skip; k <= skip + span; k++) begin
      if (previous_beat[order[k]] >= 0 && k - previous_beat[order[k]] > longest[order[k]])
        longest[order[k]] = k - previous_beat[order[k]];
      previous_beat[order[k]] = k;
    end
    for (int slice = 0; slice < slices; slice++) $display("FIGURE backlog_wait_beats_slice%0d %0d", slice, longest[slice]);
    $display("FIGURE backlog_beats_per_cycle %0.2f", real'(span) / real'(order_cycles[skip + span] - order_cycles[skip]));
    $display("FIGURE backlog_rotation_breaks %0d", broken);
  endtask

  // Row 0 of many new tiles of one slice on both lanes, with the write port
  // stalled, then the rest of every tile. Lane 1 stops after a few rows with
  // half a row of one more tile, held open until a beat of the next slice
  // closes it, which only fits once the reserve has stopped lane 0. Slots far
  // above the reserve are taken, and every row of the low slots is written.
  // With flat set, tile k is flat with its own colour near grey, so a tile
  // packed with the extremes of another one gets a wider code. With
  // skipped_row set, that row of every tile is never sent.
  task automatic run_deep_job(int tiles, int early, int stall, int slice = 0, bit flat = 1'b0, int skipped_row = -1);
    junco_tb_job job;
    tile_t       surface [longint];
    longint      tile;
    longint      open_tile;
    longint      other;
    int          peak_before;
    job = new_job($sformatf("deep.%0d.%0d%s", slice, early, skipped_row > 0 ? $sformatf(".without_row%0d", skipped_row) : ""),
                  40'h28_0000_0000, 16'd0, 40'h29_0000_0000);
    for (int k = 0; k <= tiles; k++) begin
      surface[longint'(k) * slices + slice] = make_tile(KIND_SMOOTH);
      if (flat) surface[longint'(k) * slices + slice] = {64{8'd128, 8'(120 + k / 16), 8'(120 + (k / 4) % 4), 8'(120 + k % 4)}};
    end
    other = (slice + 1) % slices;
    surface[other] = make_tile(KIND_SMOOTH);
    open_tile = longint'(tiles) * slices + slice;
    for (int k = 0; k < tiles; k++) begin
      tile = longint'(k) * slices + slice;
      send_range(job, k < early ? 1 : 0, surface, tile * TILE_BYTES, tile * TILE_BYTES + ROW_BYTES);
    end
    send_range(job, 1, surface, open_tile * TILE_BYTES, open_tile * TILE_BYTES + 16);
    send_range(job, 1, surface, other * TILE_BYTES, (other + 1) * TILE_BYTES);
    if (skipped_row < 1) begin
      send_range(job, 1, surface, open_tile * TILE_BYTES + 16, (open_tile + 1) * TILE_BYTES);
    end else begin
      send_range(job, 1, surface, open_tile * TILE_BYTES + 16, open_tile * TILE_BYTES + skipped_row * ROW_BYTES);
      send_range(job, 1, surface, open_tile * TILE_BYTES + (skipped_row + 1) * ROW_BYTES, (open_tile + 1) * TILE_BYTES);
    end
    for (int k = 0; k < tiles; k++) begin
      tile = longint'(k) * slices + slice;
      if (skipped_row < 1) begin
        send_range(job, k % 2, surface, tile * TILE_BYTES + ROW_BYTES, (tile + 1) * TILE_BYTES);
      end else begin
        send_range(job, k % 2, surface, tile * TILE_BYTES + ROW_BYTES, tile * TILE_BYTES + skipped_row * ROW_BYTES);
        send_range(job, k % 2, surface, tile * TILE_BYTES + (skipped_row + 1) * ROW_BYTES, (tile + 1) * TILE_BYTES);
      end
    end
    close_lanes(job);
    job.exact = 1'b0;
    program_job(job);
`ifdef JUNCO_TB_PROBES
    peak_before = junco_tb_probe_pkg::slots_peak[slice];
    junco_tb_probe_pkg::slots_peak[slice] = 0;
`endif
    memory.write_stall_until = memory.cycle + stall;
    start_job(job);
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    wait_done(job, 50000);
    check_job(job);
`ifdef JUNCO_TB_PROBES
    note($sformatf("job %s: %0d slots in use at most", job.name, junco_tb_probe_pkg::slots_peak[slice]));
    if (peak_before > junco_tb_probe_pkg::slots_peak[slice]) junco_tb_probe_pkg::slots_peak[slice] = peak_before;
`endif
  endtask

  // Tiles of slice 0 alone, four in progress at once (two on each lane, row
  // by row), with the write port stalled. The group that crosses the reserve
  // takes slots above it and completes after the stall, while later tiles
  // fold their rows into lower slots. Every tile packs only with the exact
  // minimum and maximum of each channel.
  task automatic run_crowd_job(int tiles, int stall);
    junco_tb_job job;
    tile_t       surface [longint];
    longint      tile;
    job = new_job("crowd", 40'h58_0000_0000, 16'd0, 40'h59_0000_0000);
    for (int k = 0; k < tiles; k++) surface[longint'(k) * slices] = junco_tb_tile::make_extremes(k);
    for (int group = 0; group < tiles / 4; group++) begin
      for (int row = 0; row < 8; row++) begin
        for (int lane = 0; lane < 2; lane++) begin
          for (int member = 0; member < 2; member++) begin
            tile = longint'(4 * group + 2 * lane + member) * slices;
            send_range(job, lane, surface, tile * TILE_BYTES + row * ROW_BYTES, tile * TILE_BYTES + (row + 1) * ROW_BYTES);
          end
        end
      end
    end
    close_lanes(job);
    job.exact = 1'b1;
    program_job(job);
    memory.write_stall_until = memory.cycle + stall;
    start_job(job);
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    wait_done(job, 50000);
    check_job(job);
  endtask

  // Partial tiles on every slice in slots that complete tiles used before, so
  // their validity words are stale: rows never written, row 2 first written
  // by a partial row after other rows, merges into it, and tiles ending in
  // mid-row. The tile check compares the enables byte by byte.
  task automatic run_stale_job(string name);
    junco_tb_job job;
    tile_t       surface [longint];
    int          pieces[$];
    int          piece;
    int          tiles;
    longint      start;
    tiles = 8 * slices;
    job = new_job(name, 40'h48_0000_0000, 16'd0, 40'h49_0000_0000);
    piece = 0;
    for (longint tile = 0; tile < tiles; tile++) begin
      surface[tile] = make_tile(KIND_RANDOM);
      pieces.delete();
      case ((tile / slices) % 4)
        0: pieces = '{0, 32, 32, 32, 96, 32, 72, 16, 128, 16, 148, 12};
        1: pieces = '{0, 32, 32, 10, 101, 27};
        2: pieces = '{160, 64, 224, 31, 95, 1, 64, 4, 70, 3};
        default: pieces = '{0, 100};
      endcase
      start = tile * TILE_BYTES;
      for (int k = 0; k < pieces.size(); k += 2) begin
        send_range(job, piece % 2, surface, start + pieces[k], start + pieces[k] + pieces[k + 1]);
        piece++;
      end
    end
    close_lanes(job);
    job.exact = 1'b0;
    run_job(job);
  endtask

  // Sixteen tiles of slice 0 bring its free slots down to its reserve of 16:
  // some refreshed by later rows (twelve unless given), one that got two rows
  // early and then waits with a third held open on lane 0, and new ones in
  // the slots above. The waiting
  // tile is the oldest and must be the one evicted. A slice 1 beat closes the
  // open row at a delay from the stop of lane 1, so that over the delays the
  // row reaches the slice as its tile is handed over and must take a new
  // slot.
  task automatic run_oldest_job(int delay, bit check_order, int refreshed = 32 - RESERVE_BASE - 4);
    junco_tb_job job;
    tile_t       surface [longint];
    longint      oldest;
    longint      tile;
    longint      waited;
    longint      accepted_before;
    int          blocked;
    int          tiles;
    tiles = 32 - RESERVE_BASE;
    job = new_job($sformatf("oldest.%0d.%0d", delay, refreshed), 40'h38_0000_0000, 16'd0, 40'h39_0000_0000);
    for (int q = 0; q < tiles; q++) surface[longint'(q) * slices] = make_tile(KIND_FLAT);
    surface[1] = make_tile(KIND_FLAT);
    oldest = longint'(refreshed) * slices;

    // Lane 1: row 0 of the refreshed tiles, two rows of the oldest, five
    // refresh rounds, row 0 of the new tiles, a sixth refresh round that
    // neither takes a slot nor completes a tile, then the rest
    for (int q = 0; q < refreshed; q++) send_range(job, 1, surface, q * slices * TILE_BYTES, q * slices * TILE_BYTES + ROW_BYTES);
    send_range(job, 1, surface, oldest * TILE_BYTES, oldest * TILE_BYTES + 2 * ROW_BYTES);
    for (int row = 1; row < 6; row++) begin
      for (int q = 0; q < refreshed; q++) begin
        tile = longint'(q) * slices;
        send_range(job, 1, surface, tile * TILE_BYTES + row * ROW_BYTES, tile * TILE_BYTES + (row + 1) * ROW_BYTES);
      end
    end
    for (int q = refreshed + 1; q < tiles; q++) send_range(job, 1, surface, q * slices * TILE_BYTES, q * slices * TILE_BYTES + ROW_BYTES);
    for (int q = 0; q < refreshed; q++) begin
      tile = longint'(q) * slices;
      send_range(job, 1, surface, tile * TILE_BYTES + 6 * ROW_BYTES, tile * TILE_BYTES + 7 * ROW_BYTES);
    end
    for (int q = refreshed + 1; q < tiles; q++) begin
      tile = longint'(q) * slices;
      send_range(job, 1, surface, tile * TILE_BYTES + ROW_BYTES, (tile + 1) * TILE_BYTES);
    end
    for (int q = 0; q < refreshed; q++) begin
      tile = longint'(q) * slices;
      send_range(job, 1, surface, tile * TILE_BYTES + 7 * ROW_BYTES, (tile + 1) * TILE_BYTES);
    end
    send_range(job, 1, surface, oldest * TILE_BYTES + 2 * ROW_BYTES + 16, (oldest + 1) * TILE_BYTES);
    lz1.mark_last();

    // Lane 0: half of row 2 of the oldest tile, left open
    send_range(job, 0, surface, oldest * TILE_BYTES + 2 * ROW_BYTES, oldest * TILE_BYTES + 2 * ROW_BYTES + 16);

    // When the oldest tile goes first, every other tile completes in its
    // slot and packs
    job.exact = check_order;
    if (check_order) job.must_evict[oldest] = 1'b1;
    program_job(job);
    accepted_before = lz1.accepted_beats;

    // Free slots age as well, so with slice 0 idle for a while every new
    // tile takes a slot whose old age it must clear
    if (check_order) repeat (300) @(posedge clk);
    start_job(job);

    // Lane 1 stops when slice 0 reaches the reserve
    blocked = 0;
    waited = 0;
    while (blocked < 3 && waited < 5000) begin
      @(posedge clk);
      waited++;
      blocked = lz1.accepted_beats > accepted_before && lz1_valid && !lz1_ready ? blocked + 1 : 0;
    end
    if (blocked < 3) report($sformatf("job %s: lane 1 never stopped for the reserve", job.name));
    repeat (delay) @(posedge clk);
    send_range(job, 0, surface, TILE_BYTES, 2 * TILE_BYTES);
    lz0.mark_last();

    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    wait_done(job, 50000);
    check_job(job);
  endtask

  // Half rows on lane 1 alone: first the low half of every row of eight
  // tiles of slice 0, then the high half, which merges into a written row and
  // so takes the drain two cycles. The lane must slow to one slot in two.
  task automatic run_merge_job();
    junco_tb_job job;
    tile_t       surface [longint];
    longint      tile;
    job = new_job("merge", 40'h68_0000_0000, 16'd0, 40'h69_0000_0000);
    for (int q = 0; q < 8; q++) surface[longint'(q) * slices] = make_tile(KIND_SMOOTH);
    for (int half = 0; half < 2; half++) begin
      for (int q = 0; q < 8; q++) begin
        tile = longint'(q) * slices;
        for (int row = 0; row < 8; row++)
          send_range(job, 1, surface, tile * TILE_BYTES + row * ROW_BYTES + 16 * half,
                     tile * TILE_BYTES + row * ROW_BYTES + 16 * half + 16);
      end
    end
    close_lanes(job);
    job.exact = 1'b1;
    run_job(job);
  endtask

  // Lane 0 sends beats across the end of tiles of slice 0, whose second row
  // is row 0 of a tile of slice 1, twice, so that the second time the slice 1
  // piece merges into a written row. Lane 1 sends whole tiles of slice 1 at the
  // same time. Slice 1's count must charge the lane 0 pieces, or its buffer
  // overflows.
  task automatic run_crossing_job();
    junco_tb_job job;
    tile_t       surface [longint];
    longint      tile;
    job = new_job("crossing", 40'h78_0000_0000, 16'd0, 40'h79_0000_0000);
    for (int k = 0; k < 20; k++) begin
      surface[longint'(k) * slices] = make_tile(KIND_SMOOTH);
      surface[longint'(k) * slices + 1] = make_tile(KIND_SMOOTH);
    end
    for (int offset = 16; offset > 0; offset -= 8) begin
      for (int k = 0; k < 10; k++) begin
        tile = longint'(k) * slices;
        send_range(job, 0, surface, tile * TILE_BYTES + 7 * ROW_BYTES + offset, tile * TILE_BYTES + 8 * ROW_BYTES + offset);
      end
    end
    for (int k = 10; k < 20; k++) begin
      tile = longint'(k) * slices + 1;
      send_range(job, 1, surface, tile * TILE_BYTES, (tile + 1) * TILE_BYTES);
    end
    close_lanes(job);
    job.exact = 1'b0;
    run_job(job);
  endtask

  // One lane fills a slice's input buffer with charges that are all exact:
  // the high halves of rows whose low halves were written earlier, then
  // whole rows, so that the buffer stays at its limit with whole rows. While
  // it does, the other lane writes one row of the same slice four times
  // over, each time in three back-to-back pieces. The third piece merges
  // into the lane's open row 0 piece and fills it, so it must be charged as
  // a whole row, or the buffer overruns.
  //
  // Rows of another slice come between the halves and let the slice's count
  // drain to zero. Without them the count keeps the pessimistic charges of
  // the low halves and the buffer never reaches its limit.

  // Third pieces taken while the other lane streams whole rows after it
  // was held at the limit
  longint mirror_rows;

  initial mirror_rows = 0;

  task automatic run_mirror_job(int slice, int lane);
    junco_tb_job job;
    tile_t       surface [longint];
    longint      tile;
    longint      other;
    longint      pieced;
    longint      pieces_total;
    longint      waited;
    int          stream;
    int          trigger;
    int          held;
    int          run;
    int          pieces;
    bit          pushed;
    bit          taken;
    bit          blocked;
    stream = 1 - lane;
    job = new_job($sformatf("mirror.%0d.%0d", slice, lane), 40'h7A_0000_0000, 16'd0, 40'h7B_0000_0000);
    for (int q = 0; q < 7; q++) surface[longint'(q) * slices + slice] = make_tile(KIND_SMOOTH);
    other = (slice + 3) % slices;
    for (int q = 0; q < 2; q++) surface[longint'(q) * slices + other] = make_tile(KIND_SMOOTH);
    pieced = 6 * slices + slice;

    // Low halves, rows of another slice while the count drains, high halves,
    // then whole rows
    for (int half = 0; half < 2; half++) begin
      for (int q = 0; q < 2; q++) begin
        tile = longint'(q) * slices + slice;
        for (int row = 0; row < 8; row++)
          send_range(job, stream, surface, tile * TILE_BYTES + row * ROW_BYTES + 16 * half,
                     tile * TILE_BYTES + row * ROW_BYTES + 16 * half + 16);
      end
      for (int q = 0; q < 2 && half == 0; q++) begin
        tile = longint'(q) * slices + other;
        send_range(job, stream, surface, tile * TILE_BYTES, (tile + 1) * TILE_BYTES);
      end
    end

    // The pieces follow twelve whole rows, once the half rows have drained
    trigger = int'(job.lane_beats[stream]) + 12;
    for (int q = 2; q < 6; q++) begin
      tile = longint'(q) * slices + slice;
      send_range(job, stream, surface, tile * TILE_BYTES, (tile + 1) * TILE_BYTES);
    end
    if (stream == 0) lz0.mark_last();
    else lz1.mark_last();
    job.exact = 1'b0;
    program_job(job);
    trigger += int'(stream == 0 ? lz0.accepted_beats : lz1.accepted_beats);
    pieces_total = (lane == 0 ? lz0.accepted_beats : lz1.accepted_beats) + 12;
    start_job(job);

    // Pieces pushed once the stream has taken its first whole rows
    pushed = 1'b0;
    held = 0;
    run = 0;
    pieces = 0;
    waited = 0;
    while (waited < 20000 && (lane == 0 ? lz0.accepted_beats : lz1.accepted_beats) < pieces_total) begin
      @(negedge clk);
      waited++;
      taken = stream == 0 ? lz0_valid && lz0_ready : lz1_valid && lz1_ready;
      blocked = stream == 0 ? lz0_valid && !lz0_ready : lz1_valid && !lz1_ready;
      if (!pushed && (stream == 0 ? lz0.accepted_beats : lz1.accepted_beats) >= trigger) begin
        for (int round = 0; round < 4; round++) begin
          for (int k = 0; k < 3; k++)
            send_range(job, lane, surface, pieced * TILE_BYTES + 8 * k, pieced * TILE_BYTES + (k == 2 ? 32 : 8 * k + 8));
        end
        if (lane == 0) lz0.mark_last();
        else lz1.mark_last();
        pushed = 1'b1;
      end
      if (!pushed && blocked) held++;
      run = taken ? run + 1 : 0;
      if (pushed && (lane == 0 ? lz0_valid && lz0_ready : lz1_valid && lz1_ready)) begin
        if (pieces % 3 == 2 && held >= 4 && run >= 8) mirror_rows++;
        pieces++;
      end
    end
    if (!pushed) report($sformatf("job %s: lane %0d never took %0d beats", job.name, stream, trigger));
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    wait_done(job, 50000);
    check_job(job);
  endtask

  // One backlogged job after each of three resets of both domains. With
  // apb_clk locked at ten clk periods, every access and crossing then falls
  // on the same cycle counted from the reset, so the write beats must leave
  // in the same order and cycles each time. Each reset comes one apb_clk
  // cycle later after its job than the one before, so state that survives a
  // reset (the chain owner, for one) shows as a change of order.
  task automatic run_repeat_jobs();
    tile_t       surface [longint];
    longint      first_addresses [$];
    longint      first_cycles [$];
    longint      reference;
    int          shown;
    if (apb_period_ns != 10.0 * clk_period_ns) begin
      report($sformatf("the repeat check needs apb_clk at ten clk periods (+apb_period_ns=%0.1f)", 10.0 * clk_period_ns));
      return;
    end
    for (longint tile = 0; tile < 12 * slices; tile++) surface[tile] = make_tile(KIND_RANDOM);
    memory.md_latency_min = 20;
    memory.md_latency_max = 20;

    for (int repeat_number = 0; repeat_number < 3; repeat_number++) begin
      junco_tb_job job;
      job = new_job($sformatf("repeat.%0d", repeat_number), 40'h1A_0000_0000, 16'd0, 40'h1B_0000_0000);
      for (longint position = 0; position < 12 * slices * TILE_BYTES; position += 1024)
        send_range(job, int'(position / 1024) % 2, surface, position, position + 1024);
      close_lanes(job);
      job.exact = 1'b1;

      repeat (1 + repeat_number) @(posedge apb_clk);
      #(APB_DRIVE_DELAY);
      reset_both();
      @(posedge apb_clk);
      reference = cycle;
      repeat (4) @(posedge apb_clk);

      program_job(job);
      beat_addresses.delete();
      beat_cycles.delete();
      beat_logging = 1'b1;
      memory.write_stall_until = memory.cycle + 600;
      start_job(job);
      wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
      wait_done(job, 50000);
      beat_logging = 1'b0;
      check_job(job);
      foreach (beat_cycles[k]) beat_cycles[k] -= reference;

      if (repeat_number == 0) begin
        first_addresses = beat_addresses;
        first_cycles = beat_cycles;
        continue;
      end
      if (beat_addresses.size() != first_addresses.size())
        report($sformatf("repeat %0d: %0d write beats, first time %0d", repeat_number, beat_addresses.size(),
                         first_addresses.size()));
      shown = 0;
      foreach (beat_addresses[k]) begin
        if (k >= first_addresses.size()) break;
        if ((beat_addresses[k] != first_addresses[k] || beat_cycles[k] != first_cycles[k]) && shown < 3) begin
          report($sformatf("repeat %0d: write beat %0d to %h in cycle %0d after the reset, first time to %h in cycle %0d",
                           repeat_number, k, beat_addresses[k], beat_cycles[k], first_addresses[k], first_cycles[k]));
          shown++;
        end
      end
    end
  endtask

  // Row 0 of new tiles of one slice, one full row a cycle on one lane, then
  // the rest of every tile. The rows reach the slice without queueing, so
  // the fill is timed from the port.
  task automatic run_fill_job(int slice, int lane);
    junco_tb_job job;
    tile_t       surface [longint];
    longint      tile;
    int          fills_before;
    int          tiles;
    tiles = 24;
    job = new_job($sformatf("fill.%0d.%0d", slice, lane), 40'h2A_0000_0000, 16'd0, 40'h2B_0000_0000);
    for (int k = 0; k < tiles; k++) surface[longint'(k) * slices + slice] = make_tile(KIND_SMOOTH);
    for (int k = 0; k < tiles; k++) begin
      tile = longint'(k) * slices + slice;
      send_range(job, lane, surface, tile * TILE_BYTES, tile * TILE_BYTES + ROW_BYTES);
    end
    for (int k = 0; k < tiles; k++) begin
      tile = longint'(k) * slices + slice;
      send_range(job, lane, surface, tile * TILE_BYTES + ROW_BYTES, (tile + 1) * TILE_BYTES);
    end
    close_lanes(job);
    job.exact = 1'b0;
    program_job(job);
    fills_before = fill_count[slice];
    probe_lane = lane;
    probe_slice = slice;
    probe_beats = 0;
    probe_waiting = 1'b0;
    probe_hold_seen = 1'b0;
    probe_on = 1'b1;
    start_job(job);
    wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 50000);
    if (fill_count[slice] == fills_before) report($sformatf("job %s: lane %0d never stopped for the fill", job.name, lane));
    probe_on = 1'b0;
    wait_done(job, 50000);
    check_job(job);
  endtask

  // Slot pressure, stale validity words and the eviction order in slice 0
  task automatic test_slots();
    memory.write_delay_max = 4;
    memory.md_latency_min = 4;
    memory.md_latency_max = 16;
    run_merge_job();
    run_crossing_job();
    mirror_rows = 0;
    for (int lane = 0; lane < 2; lane++) run_mirror_job(0, lane);
    run_mirror_job(slices - 1, 1);
    $display("FIGURE slots_mirror_rows %0d", mirror_rows);
    if (mirror_rows == 0) report("no row was completed in pieces against a full input buffer");
    run_crowd_job(96, 1000);

    // The number of early rows on lane 1 that gives the deepest slot use
    // depends on the lane timing, so a range of them is run
    for (int early = 6; early < 13; early++) run_deep_job(40, early, 400);

    // Again with row 2 of every tile left out, so that the high slots hold
    // partial tiles over the validity words of the complete tiles before
    run_deep_job(40, 8, 400, 0, 1'b0, 2);

    // The other slices with flat tiles. The farthest slice raises hold
    // earliest, with the most rows still in flight behind it, and still
    // goes as deep as slice 0 (30 slots with six slices).
    for (int slice = 1; slice < slices; slice++) begin
      for (int early = 7; early < 10; early++) run_deep_job(40, early, 400, slice, 1'b1);
    end
`ifdef JUNCO_TB_PROBES
    if (report_slots("slots") == 0) report("no slice had 28 slots in use");
`endif
    run_stale_job("stale");

    // The late row against its tile's hand-over, with the oldest tile in
    // slot 12 and then in slot 10
`ifdef JUNCO_TB_PROBES
    junco_tb_probe_pkg::handover_rows[0] = 0;
`endif
    for (int delay = 0; delay < 20; delay++) run_oldest_job(delay, 1'b0);
    for (int delay = 0; delay < 20; delay++) run_oldest_job(delay, 1'b0, 10);
`ifdef JUNCO_TB_PROBES
    $display("FIGURE slots_rows_at_handover %0d", junco_tb_probe_pkg::handover_rows[0]);
    if (junco_tb_probe_pkg::handover_rows[0] == 0) report("no row met its tile's hand-over");
`endif
    run_oldest_job(200, 1'b1);

    // New tiles in slots 11 to 15, each of which must clear the age it
    // gathered while free
    run_oldest_job(200, 1'b1, 10);
  endtask

`ifdef JUNCO_TB_PROBES
  // ==========================================================================
  // Monitors inside the slices
  // ==========================================================================

  // Every slice compares its lane inputs with the distributor's output in
  // every cycle of a test, and its buffer must never pass 10 rows
  function automatic void report_probes();
    for (int slice = 0; slice < slices; slice++) begin
      $display("FIGURE lane_checks_slice%0d %0d", slice, junco_tb_probe_pkg::lane_checks[slice]);
      if (junco_tb_probe_pkg::lane_checks[slice] == 0) report($sformatf("slice %0d: no lane cycle was checked", slice));
    end
  endfunction

  function automatic longint report_slots(string prefix);
    longint deep;
    string  slices_deep;
    deep = 0;
    slices_deep = "";
    for (int slice = 0; slice < slices; slice++) begin
      $display("FIGURE %s_peak_slots_slice%0d %0d", prefix, slice, junco_tb_probe_pkg::slots_peak[slice]);
      $display("FIGURE %s_peak_buffer_rows_slice%0d %0d", prefix, slice, junco_tb_probe_pkg::buffer_peak[slice]);
      if (junco_tb_probe_pkg::deep_cycles[slice] != 0) begin
        deep += junco_tb_probe_pkg::deep_cycles[slice];
        slices_deep = {slices_deep, $sformatf(" %0d", slice)};
      end
    end
    $display("FIGURE %s_cycles_28_slots %0d", prefix, deep);
    if (deep != 0) note($sformatf("28 or more slots in use in slices%s", slices_deep));
    return deep;
  endfunction
`endif

`ifdef JUNCO_TB_PROBES
  // ==========================================================================
  // STATUS latency
  // ==========================================================================

  // STATUS is read on the pins, every second apb_clk cycle or with random
  // gaps, while the core's own state and the snapshots are logged. A latency
  // runs from a change in the core, or from a reset pin, to the start of the
  // setup phase of the first read that shows the new state.
  localparam real LATENCY_BOUND_NS = 100.0;
  localparam real RELEASE_BOUND_NS = 200.0;
  localparam real IN_FLIGHT_NS     = 3.5;

  wire [31:0] core_status = {21'd0, dut.beat_err, dut.window_err, dut.job_start_refused || dut.bist_refused, 2'b00,
                             !dut.u_cdc.core_ready, dut.bist_fail, dut.bist_done, dut.bist_busy, dut.job_done,
                             dut.job_busy};

  bit          status_logging;
  realtime     status_clk_edge;
  realtime     apb_edge_before;
  logic [31:0] core_status_seen;
  logic        snap_req_seen;
  logic        snap_ack_seen;
  logic        link_clear_seen;
  realtime     link_releases[$];
  realtime     pulse_times[$];
  int          pulse_kinds[$];
  realtime     core_times[$];
  logic [31:0] core_values[$];
  realtime     load_times[$];
  realtime     take_times[$];

  initial begin
    status_logging = 1'b0;
    status_clk_edge = 0.0;
    apb_edge_before = 0.0;
  end

  // A register read on an edge shows the value it took on the edge before
  always @(posedge clk) begin
    if (status_logging) begin
      if (core_status !== core_status_seen) begin
        core_times.push_back($realtime - clk_period_ns);
        core_values.push_back(core_status);
      end
      if (dut.u_cdc.snap_req !== snap_req_seen) load_times.push_back($realtime - clk_period_ns);
      if (link_clear_seen === 1'b1 && dut.u_cdc.link_clear === 1'b0) link_releases.push_back($realtime - clk_period_ns);
      if (dut.job_start_pulse === 1'b1 || dut.bist_start_pulse === 1'b1) begin
        pulse_times.push_back($realtime - clk_period_ns);
        pulse_kinds.push_back(dut.bist_start_pulse === 1'b1 ? 1 : 0);
      end
    end
    core_status_seen = core_status;
    snap_req_seen = dut.u_cdc.snap_req;
    link_clear_seen = dut.u_cdc.link_clear;
    status_clk_edge = $realtime;
  end

  always @(posedge apb_clk) begin
    if (status_logging && dut.u_cdc.snap_ack !== snap_ack_seen) take_times.push_back(apb_edge_before);
    snap_ack_seen = dut.u_cdc.snap_ack;
    apb_edge_before = $realtime;
  end

  function automatic void status_log_begin();
    core_times.delete();
    core_values.delete();
    load_times.delete();
    take_times.delete();
    link_releases.delete();
    pulse_times.delete();
    pulse_kinds.delete();
    core_times.push_back($realtime);
    core_values.push_back(core_status);
    core_status_seen = core_status;
    snap_req_seen = dut.u_cdc.snap_req;
    status_logging = 1'b1;
  endfunction

  // ==========================================================================
  // STATUS poller
  // ==========================================================================

  // Writes requested while the poller runs take the next transfer slot from
  // which they complete no earlier than one apb_clk cycle before their target
  // time.
  bit          poll_on;
  bit          poll_running;
  bit          poll_gaps;
  realtime     read_starts[$];
  realtime     read_edges[$];
  logic [31:0] read_values[$];
  logic [11:0] write_addrs[$];
  logic [31:0] write_values[$];
  realtime     write_targets[$];
  realtime     write_edges[$];

  task automatic status_poller();
    logic [31:0] value;
    longint      setup_edge;
    realtime     setup_time;
    realtime     start;
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    while (poll_on || write_addrs.size() > 0) begin
      if (write_addrs.size() > 0
          && $realtime - APB_DRIVE_DELAY + 3.0 * apb_period_ns >= write_targets[0]) begin
        pin_transfer(1'b1, write_addrs[0], write_values[0], value, setup_edge, setup_time);
        write_edges.push_back(apb_edge_time);
        write_addrs.delete(0);
        write_values.delete(0);
        write_targets.delete(0);
      end else begin
        start = $realtime;
        pin_transfer(1'b0, REG_STATUS, '0, value, setup_edge, setup_time);
        read_starts.push_back(start);
        read_edges.push_back(setup_time);
        read_values.push_back(value);
        if (poll_gaps) begin
          repeat ($urandom % 2) begin
            @(posedge apb_clk);
            #(APB_DRIVE_DELAY);
          end
        end
      end
    end
  endtask

  initial begin
    poll_on = 1'b0;
    poll_running = 1'b0;
    poll_gaps = 1'b0;
    forever begin
      wait (poll_on);
      status_poller();
      poll_running = 1'b0;
    end
  end

  task automatic poll_begin(bit gaps);
    read_starts.delete();
    read_edges.delete();
    read_values.delete();
    write_edges.delete();
    poll_gaps = gaps;
    poll_running = 1'b1;
    poll_on = 1'b1;
  endtask

  task automatic poll_end();
    poll_on = 1'b0;
    while (poll_running) @(posedge apb_clk);
  endtask

  // Returns the edge at which the write completed
  task automatic poll_write(logic [11:0] addr, logic [31:0] value, realtime target, output realtime done);
    int number;
    int waited;
    number = write_edges.size() + write_addrs.size();
    write_addrs.push_back(addr);
    write_values.push_back(value);
    write_targets.push_back(target);
    waited = 0;
    while (write_edges.size() <= number && waited < 5000) begin
      @(posedge apb_clk);
      waited++;
    end
    if (write_edges.size() <= number) begin
      report($sformatf("poller: write of %h to %h never went out", value, addr));
      done = $realtime;
    end else begin
      done = write_edges[number];
    end
  endtask

  // ==========================================================================
  // Latency results
  // ==========================================================================

  real     latency_bound;
  real     release_bound;
  real     result_max [string];
  real     result_cycles [string];
  int      result_count [string];
  string   result_worst [string];
  real     item_max [string];
  real     item_cycles [string];
  int      item_count [string];
  string   item_worst [string];
  real     command_max;
  int      command_count;
  int      status_checks;
  real     load_wait_min;
  real     entry_min;
  real     entry_max;
  int      power_up_ready;

  // The first change of a core STATUS bit to value at or after from
  function automatic realtime core_change(int index, logic value, realtime from);
    for (int k = 1; k < core_values.size(); k++)
      if (core_times[k] >= from && core_values[k][index] === value && core_values[k - 1][index] !== value)
        return core_times[k];
    return -1.0;
  endfunction

  // The first read after read number after, set up at or after from, that
  // shows value in the bit
  function automatic int first_read(int index, logic value, realtime from, int after = -1);
    foreach (read_starts[k])
      if (k > after && read_starts[k] >= from && read_values[k][index] === value) return k;
    return -1;
  endfunction

  function automatic realtime load_after(realtime from);
    foreach (load_times[k]) if (load_times[k] > from + 0.001) return load_times[k];
    return -1.0;
  endfunction

  // A change waited for a snapshot in flight when its own word was loaded
  // later than the cycle after it, plus the two cycles of a command's hold
  function automatic string flight_of(realtime change);
    realtime load;
    load = load_after(change);
    if (load < 0.0) return "no load";
    return load - change > IN_FLIGHT_NS ? "word in flight" : "crossing idle";
  endfunction

  // The word a read shows was taken before its setup edge and loaded before
  // that
  function automatic string breakdown(realtime from, int read);
    realtime take;
    realtime load;
    take = -1.0;
    load = -1.0;
    foreach (take_times[k]) if (take_times[k] < read_edges[read] - 0.001) take = take_times[k];
    foreach (load_times[k]) if (load_times[k] < take) load = load_times[k];
    return $sformatf("word loaded %0.3f, taken %0.3f, read set up %0.3f, sampled %0.3f ns", load - from,
                     take - from, read_starts[read] - from, read_edges[read] - from);
  endfunction

  function automatic void status_trace(realtime from, int read, real lead = 60.0);
    realtime stop;
    stop = read >= 0 ? read_edges[read] + 25.0 : from + 300.0;
    $display("TRACE from %0.3f ns, times relative to it", from);
    foreach (core_times[k])
      if (core_times[k] >= from - lead && core_times[k] <= stop)
        $display("TRACE   %0.3f core status %h", core_times[k] - from, core_values[k]);
    foreach (load_times[k])
      if (load_times[k] >= from - lead && load_times[k] <= stop)
        $display("TRACE   %0.3f snapshot loaded", load_times[k] - from);
    foreach (take_times[k])
      if (take_times[k] >= from - lead && take_times[k] <= stop)
        $display("TRACE   %0.3f snapshot taken", take_times[k] - from);
    foreach (read_starts[k])
      if (read_starts[k] >= from - lead && read_starts[k] <= stop)
        $display("TRACE   %0.3f read set up, sampled %0.3f, STATUS %h", read_starts[k] - from,
                 read_edges[k] - from, read_values[k]);
  endfunction

  function automatic void latency_result(string item, string category, realtime from, int read, real bound,
                                         int iteration, string what);
    real   ns;
    real   cycles;
    string text;
    string key;
    if (read < 0) begin
      report($sformatf("iteration %0d, %s: no read showed it", iteration, what));
      status_trace(from, -1);
      return;
    end
    ns = read_starts[read] - from;
    cycles = ns / apb_period_ns;
    text = $sformatf("iteration %0d, %s: %0.3f ns, %0.2f cycles of %0.2f ns; %s", iteration, what, ns, cycles,
                     apb_period_ns, breakdown(from, read));
    key = {item, ": ", category};
    if (!result_count.exists(key)) begin
      result_count[key] = 0;
      result_max[key] = -1.0e9;
      result_cycles[key] = -1.0e9;
    end
    result_count[key]++;
    if (ns > result_max[key]) begin
      result_max[key] = ns;
      result_worst[key] = text;
    end
    if (cycles > result_cycles[key]) result_cycles[key] = cycles;
    if (!item_count.exists(item)) begin
      item_count[item] = 0;
      item_max[item] = -1.0e9;
      item_cycles[item] = -1.0e9;
    end
    item_count[item]++;
    if (ns > item_max[item]) begin
      item_max[item] = ns;
      item_worst[item] = text;
    end
    if (cycles > item_cycles[item]) item_cycles[item] = cycles;
    if (ns > bound) begin
      report($sformatf("%s (%s), over the bound of %0.1f ns", text, category, bound));
      status_trace(from, read);
    end
  endfunction

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  // The core is ready, every command acknowledged and its last state shown
  // on the APB side
  function automatic bit crossing_settled();
    return dut.u_cdc.core_ready === 1'b1 && dut.u_cdc.snap_idle === 1'b1 && dut.u_cdc.snap_stale === 1'b0
        && dut.u_cdc.core_word === dut.u_cdc.snap_word && dut.u_cdc.apb_word === dut.u_cdc.snap_word
        && {dut.clear_toggle, dut.bist_toggle, dut.job_toggle} === {dut.apb_clear_ack, dut.apb_bist_ack, dut.apb_job_ack};
  endfunction

  task automatic wait_settled(string what, int limit = 600);
    int waited;
    waited = 0;
    while (!crossing_settled() && waited < limit) begin
      @(posedge apb_clk);
      waited++;
    end
    if (!crossing_settled()) report($sformatf("%s: the crossing never settled", what));
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
  endtask

  function automatic void drop_lanes();
    lz0.clear();
    lz1.clear();
    lz0.paused = 1'b0;
    lz1.paused = 1'b0;
    job_open = 1'b0;
    lane_closed[0] = 1'b1;
    lane_closed[1] = 1'b1;
  endfunction

  // No job or memory test, errors cleared
  task automatic status_idle(string what);
    drop_lanes();
    if (dut.job_busy !== 1'b0 || dut.bist_busy !== 1'b0 || dut.u_cdc.core_ready !== 1'b1) begin
      note_fall(what);
      pulse_core_reset(16);
    end
    wait_settled(what);
    apb_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS);
    wait_settled(what);
  endtask

  // The model resolves a bit inside a 20 ps window around its arrival, so a
  // reset pin that falls just before a clk edge with an arrival of 1,000 ps
  // can reach its synchroniser on the third edge, and the ports go quiet one
  // edge later than the crossing tests allow. These tests place the fall
  // anywhere, so the ports get a second edge.
  function automatic void port_margin();
    reset_port_margin = 2;
    if ($value$plusargs("port_margin=%d", reset_port_margin)) begin
    end
  endfunction

  // With +status_notes, every core reset of these tests is logged against
  // the clk edge before it and the arrival drawn for the rst_n synchroniser
  function automatic void note_fall(string what);
    if ($test$plusargs("status_notes"))
      note($sformatf("%s: rst_n falls at %0.3f ns, %0.3f ns after a clk edge, rst_n arrival %0.3f ns", what,
                     $realtime, $realtime - status_clk_edge, junco_tb_skew_pkg::drawn_at("u_reset.u_core_sync")));
  endfunction

  function automatic real random_ns(real low, real high);
    return low + real'($urandom % 100001) / 100000.0 * (high - low);
  endfunction

  function automatic string spacing(bit gaps);
    return gaps ? "random gaps" : "every 2 cycles";
  endfunction

  // ==========================================================================
  // Changes in the core
  // ==========================================================================

  // An empty job held open by its lanes, a BIST_START that the core refuses
  // while the job runs, then the lanes released and a CLEAR_ERRORS aimed at
  // up to 40 ns either side of the job's end, so that either change can wait
  // for the other's snapshot. The spans are learnt in the first case.
  realtime end_span;
  realtime clear_span;
  realtime bist_span;

  task automatic change_result(string what, int index, logic value, realtime change, bit gaps, int iteration);
    if (change < 0.0) begin
      report($sformatf("iteration %0d: no core change for %s", iteration, what));
      return;
    end
    if (load_after(change) > 0.0 && load_after(change) - change < load_wait_min)
      load_wait_min = load_after(change) - change;
    latency_result("change", {what, ", ", flight_of(change), ", ", spacing(gaps)}, change,
                   first_read(index, value, change), latency_bound, iteration, what);
  endtask

  task automatic status_job_case(int iteration, bit gaps);
    junco_tb_job job;
    realtime     started;
    realtime     refused_write;
    realtime     cleared_write;
    realtime     released;
    realtime     target;
    realtime     busy_rise;
    realtime     busy_fall;
    realtime     refused_rise;
    realtime     refused_fall;
    real         offset;
    int          waited;
    int          read;

    job = new_job($sformatf("status_job.%0d", iteration), 40'h1A_0000_0000, 16'd0, 40'h1B_0000_0000);
    lz0.paused = 1'b1;
    lz1.paused = 1'b1;
    close_lanes(job);
    start_job(job, 1'b1, 1'b0);
    status_log_begin();
    poll_begin(gaps);
    poll_write(REG_CONTROL, 32'h1 << CONTROL_JOB_START, 0.0, started);

    waited = 0;
    while (dut.apb_job_ack !== dut.job_toggle && waited < 200) begin
      @(posedge apb_clk);
      waited++;
    end
    poll_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START, 0.0, refused_write);
    waited = 0;
    while (dut.apb_bist_ack !== dut.bist_toggle && waited < 200) begin
      @(posedge apb_clk);
      waited++;
    end
    repeat ($urandom % 6) @(posedge apb_clk);

    // Lanes released just after a clk edge
    @(posedge clk);
    #(0.2);
    lz0.paused = 1'b0;
    lz1.paused = 1'b0;
    released = $realtime;
    offset = random_ns(-40.0, 40.0);
    target = end_span > 0.0 ? released + end_span + offset - clear_span : 0.0;
    poll_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS, target, cleared_write);

    waited = 0;
    while (!(dut.job_busy === 1'b0 && dut.apb_job_busy === 1'b0 && dut.apb_start_refused === 1'b0
             && dut.u_cdc.snap_idle === 1'b1) && waited < 2000) begin
      @(posedge apb_clk);
      waited++;
    end
    repeat (8) @(posedge apb_clk);
    poll_end();
    status_logging = 1'b0;
    job_open = 1'b0;

    busy_rise = core_change(STATUS_JOB_BUSY, 1'b1, started);
    busy_fall = busy_rise < 0.0 ? -1.0 : core_change(STATUS_JOB_BUSY, 1'b0, busy_rise);
    refused_rise = core_change(STATUS_START_REFUSED, 1'b1, refused_write);
    refused_fall = refused_rise < 0.0 ? -1.0 : core_change(STATUS_START_REFUSED, 1'b0, refused_rise);
    if (busy_rise < 0.0 || busy_fall < 0.0 || refused_rise < 0.0 || refused_fall < 0.0) begin
      report($sformatf("iteration %0d: job case incomplete (busy %0.3f to %0.3f, refused %0.3f to %0.3f)",
                       iteration, busy_rise, busy_fall, refused_rise, refused_fall));
      status_trace(started, -1);
      return;
    end
    if (end_span <= 0.0) begin
      end_span = busy_fall - released;
      clear_span = refused_fall - cleared_write;
      note($sformatf("status latency: job end %0.3f ns after the lanes' release, clear %0.3f ns after its write",
                     end_span, clear_span));
    end

    // The command's own crossing, which STATUS hides behind the pending start
    if (busy_rise - started > command_max) command_max = busy_rise - started;
    command_count++;
    foreach (read_starts[k]) begin
      if (read_edges[k] > started && read_edges[k] <= busy_fall) begin
        status_checks++;
        if (!read_values[k][STATUS_JOB_BUSY] || read_values[k][STATUS_JOB_DONE])
          report($sformatf("iteration %0d: STATUS %h read %0.3f ns after JOB_START, before the job's end",
                           iteration, read_values[k], read_edges[k] - started));
      end
    end
    read = first_read(STATUS_BIST_BUSY, 1'b0, refused_write);
    status_checks++;
    if (read < 0 || !read_values[read][STATUS_START_REFUSED])
      report($sformatf("iteration %0d: the refused BIST_START did not read with START_REFUSED (%h)", iteration,
                       read < 0 ? 32'hx : read_values[read]));

    change_result("JOB_BUSY falls at the job's end", STATUS_JOB_BUSY, 1'b0, busy_fall, gaps, iteration);
    change_result("JOB_DONE rises at the job's end", STATUS_JOB_DONE, 1'b1,
                  core_change(STATUS_JOB_DONE, 1'b1, busy_rise), gaps, iteration);
    change_result("START_REFUSED set by the core", STATUS_START_REFUSED, 1'b1, refused_rise, gaps, iteration);
    change_result("START_REFUSED cleared in the core", STATUS_START_REFUSED, 1'b0, refused_fall, gaps, iteration);
  endtask

  // A memory test, a JOB_START that the core refuses while it runs, and a
  // CLEAR_ERRORS aimed at up to 40 ns either side of its end
  task automatic status_bist_case(int iteration, bit gaps);
    realtime started;
    realtime refused_write;
    realtime cleared_write;
    realtime target;
    realtime bist_rise;
    realtime bist_fall;
    realtime refused_rise;
    realtime refused_fall;
    real     offset;
    int      waited;
    int      read;

    status_log_begin();
    poll_begin(gaps);
    poll_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START, 0.0, started);
    waited = 0;
    while (dut.apb_bist_ack !== dut.bist_toggle && waited < 200) begin
      @(posedge apb_clk);
      waited++;
    end
    poll_write(REG_CONTROL, 32'h1 << CONTROL_JOB_START, 0.0, refused_write);
    waited = 0;
    while (dut.apb_job_ack !== dut.job_toggle && waited < 200) begin
      @(posedge apb_clk);
      waited++;
    end
    bist_rise = core_change(STATUS_BIST_BUSY, 1'b1, started);
    offset = random_ns(-40.0, 40.0);
    target = bist_span > 0.0 && clear_span > 0.0 && bist_rise > 0.0 ? bist_rise + bist_span + offset - clear_span
                                                                      : 0.0;
    poll_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS, target, cleared_write);

    waited = 0;
    while (!(dut.bist_busy === 1'b0 && dut.apb_bist_busy === 1'b0 && dut.apb_start_refused === 1'b0
             && dut.u_cdc.snap_idle === 1'b1) && waited < 5000) begin
      @(posedge apb_clk);
      waited++;
    end
    repeat (8) @(posedge apb_clk);
    poll_end();
    status_logging = 1'b0;

    bist_fall = bist_rise < 0.0 ? -1.0 : core_change(STATUS_BIST_BUSY, 1'b0, bist_rise);
    refused_rise = core_change(STATUS_START_REFUSED, 1'b1, refused_write);
    refused_fall = refused_rise < 0.0 ? -1.0 : core_change(STATUS_START_REFUSED, 1'b0, refused_rise);
    if (bist_rise < 0.0 || bist_fall < 0.0 || refused_rise < 0.0 || refused_fall < 0.0) begin
      report($sformatf("iteration %0d: memory test case incomplete (busy %0.3f to %0.3f, refused %0.3f to %0.3f)",
                       iteration, bist_rise, bist_fall, refused_rise, refused_fall));
      return;
    end
    if (bist_span <= 0.0) begin
      bist_span = bist_fall - bist_rise;
      note($sformatf("status latency: memory test busy for %0.3f ns", bist_span));
    end

    read = first_read(STATUS_JOB_BUSY, 1'b0, refused_write);
    status_checks++;
    if (read < 0 || !read_values[read][STATUS_START_REFUSED])
      report($sformatf("iteration %0d: the refused JOB_START did not read with START_REFUSED (%h)", iteration,
                       read < 0 ? 32'hx : read_values[read]));
    read = first_read(STATUS_BIST_BUSY, 1'b0, bist_fall);
    status_checks++;
    if (read < 0 || !read_values[read][STATUS_BIST_DONE] || read_values[read][STATUS_BIST_FAIL])
      report($sformatf("iteration %0d: the memory test ended with STATUS %h", iteration,
                       read < 0 ? 32'hx : read_values[read]));

    change_result("BIST_BUSY falls at the test's end", STATUS_BIST_BUSY, 1'b0, bist_fall, gaps, iteration);
    change_result("START_REFUSED set by the core", STATUS_START_REFUSED, 1'b1, refused_rise, gaps, iteration);
    change_result("START_REFUSED cleared in the core", STATUS_START_REFUSED, 1'b0, refused_fall, gaps, iteration);
  endtask

  // ==========================================================================
  // APB reset and power-up
  // ==========================================================================

  // Reads between the release and the first read of the core's state must
  // give 0
  function automatic void check_zero_reads(realtime from, int read, int iteration, string what);
    foreach (read_starts[k]) begin
      if (k < read && read_starts[k] >= from) begin
        status_checks++;
        if (read_values[k] !== 32'h0)
          report($sformatf("iteration %0d, %s: STATUS %h before the first snapshot", iteration, what,
                           read_values[k]));
      end
    end
  endfunction

  // apb_rst_n alone, with JOB_DONE set or with the core held in reset
  task automatic status_apb_reset_case(int iteration, bit gaps, bit core_held);
    junco_tb_job job;
    realtime     rise;
    string       what;
    int          held;
    int          read;

    if (!core_held) begin
      job = new_job($sformatf("status_done.%0d", iteration), 40'h1A_0000_0000, 16'd0, 40'h1B_0000_0000);
      close_lanes(job);
      start_job(job);
      wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 5000);
      wait_done(job, 20000);
    end else begin
      @(posedge clk);
      #(fraction_of(clk_period_ns));
      rst_n = 1'b0;
      note_fall($sformatf("iteration %0d", iteration));
      drop_lanes();
      repeat (20 + $urandom % 60) @(posedge clk);
    end

    status_log_begin();
    @(posedge apb_clk);
    #(fraction_of(apb_period_ns));
    apb_rst_n = 1'b0;
    held = 4 + $urandom % 4;
    repeat (held) @(posedge apb_clk);
    #(fraction_of(apb_period_ns));
    apb_rst_n = 1'b1;
    rise = $realtime;
    poll_begin(gaps);
    repeat (40) @(posedge apb_clk);
    poll_end();
    status_logging = 1'b0;

    what = core_held ? "CORE_IN_RESET after apb_rst_n, core held in reset" : "JOB_DONE after apb_rst_n";
    read = first_read(core_held ? STATUS_CORE_IN_RESET : STATUS_JOB_DONE, 1'b1, rise);
    check_zero_reads(rise, read, iteration, what);
    latency_result("apb release", {what, ", ", spacing(gaps)}, rise, read, latency_bound, iteration, what);

    if (core_held) begin
      #(fraction_of(clk_period_ns));
      rst_n = 1'b1;
    end
    wait_settled("apb reset case");
  endtask

  // Both resets at their minimum lengths, apb_rst_n first and rst_n up to
  // 28 ns later, before apb_rst_n can rise, so that either can be released
  // first. The first snapshot shows the core in reset, the next one ready.
  task automatic status_power_up_case(int iteration, bit gaps);
    realtime core_rise;
    realtime apb_rise;
    realtime later;
    realtime lag;
    realtime first_load;
    realtime link_release;
    string   order;
    int      set_read;
    int      clear_read;
    bit      core_in_reset;

    drop_lanes();
    status_log_begin();
    lag = random_ns(0.0, 28.0);
    @(posedge apb_clk);
    #(fraction_of(apb_period_ns));
    apb_rst_n = 1'b0;
    fork
      begin
        #(lag);
        rst_n = 1'b0;
        note_fall($sformatf("iteration %0d", iteration));
        repeat (16) @(posedge clk);
        #(fraction_of(clk_period_ns));
        rst_n = 1'b1;
        core_rise = $realtime;
      end
      begin
        repeat (4) @(posedge apb_clk);
        #(fraction_of(apb_period_ns));
        apb_rst_n = 1'b1;
        apb_rise = $realtime;
        poll_begin(gaps);
      end
    join
    later = core_rise > apb_rise ? core_rise : apb_rise;
    order = core_rise > apb_rise ? "rst_n released last" : "apb_rst_n released last";
    wait_settled("power-up case");
    repeat (6) @(posedge apb_clk);
    poll_end();
    status_logging = 1'b0;

    // Where rst_n ends before apb_rst_n reaches the APB logic, the core can
    // leave reset through a whole handshake first, and the first snapshot
    // after the release then shows it ready, which reads as 0. The APB reset
    // can act after its pin has risen, so the first snapshot is the one after
    // the clk side's clear ends.
    link_release = -1.0;
    foreach (link_releases[k]) if (link_release < 0.0 && link_releases[k] > apb_rise) link_release = link_releases[k];
    if (link_release < 0.0) report($sformatf("iteration %0d: the crossing's clear never ended after power-up", iteration));
    first_load = link_release < 0.0 ? -1.0 : load_after(link_release);
    core_in_reset = 1'b1;
    foreach (core_times[k]) if (core_times[k] < first_load) core_in_reset = core_values[k][STATUS_CORE_IN_RESET];
    if (first_load > 0.0 && !core_in_reset) begin
      power_up_ready++;
      check_zero_reads(apb_rise, read_starts.size(), iteration, "power-up, core ready before the first snapshot");
      return;
    end
    set_read = first_read(STATUS_CORE_IN_RESET, 1'b1, apb_rise);
    check_zero_reads(apb_rise, set_read, iteration, "power-up");
    latency_result("apb release", {"CORE_IN_RESET at power-up, ", order, ", ", spacing(gaps)}, apb_rise, set_read,
                   latency_bound, iteration, $sformatf("power-up, %s %0.3f ns apart", order, later - (
                   core_rise > apb_rise ? apb_rise : core_rise)));
    if (set_read < 0) return;
    clear_read = first_read(STATUS_CORE_IN_RESET, 1'b0, later, set_read);
    latency_result("core release", {"power-up, from the later release, ", order, ", ", spacing(gaps)}, later,
                   clear_read, release_bound, iteration, "power-up, CORE_IN_RESET 0 after the later release");
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // rst_n alone, held 16 ns or longer, after nothing, a finished job, or with
  // a job or a memory test running, or just after a JOB_START so that the
  // start's snapshot is in flight. The toggles at the fall give the parity
  // of the earlier commands.
  task automatic status_core_reset_case(int iteration, bit gaps);
    junco_tb_job job;
    realtime     started;
    realtime     fall;
    realtime     rise;
    realtime     entry;
    real         hold;
    logic [2:0]  toggles;
    string       history;
    string       length;
    string       parity;
    int          prelude;
    int          set_read;
    int          clear_read;
    int          waited;

    prelude = $urandom % 5;
    job = new_job($sformatf("status_reset.%0d", iteration), 40'h1A_0000_0000, 16'd0, 40'h1B_0000_0000);
    case (prelude)
      1: begin
        close_lanes(job);
        start_job(job, 1'(($urandom % 2)));
        wait_beats_taken(lz0.accepted_beats + lz0.queued(), lz1.accepted_beats + lz1.queued(), 5000);
        wait_done(job, 20000);
        history = "after a job";
      end
      2: begin
        lz0.paused = 1'b1;
        lz1.paused = 1'b1;
        close_lanes(job);
        start_job(job, 1'(($urandom % 2)));
        repeat ($urandom % 30) @(posedge apb_clk);
        history = "job running";
      end
      3: begin
        apb_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START);
        repeat ($urandom % 30) @(posedge apb_clk);
        history = "memory test running";
      end
      4: begin
        lz0.paused = 1'b1;
        lz1.paused = 1'b1;
        close_lanes(job);
        start_job(job, 1'b0, 1'b0);
        history = "JOB_START just before";
      end
      default: begin
        if ($urandom % 2) apb_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS);
        history = "idle";
      end
    endcase

    status_log_begin();
    poll_begin(gaps);
    if (prelude == 4) begin
      poll_write(REG_CONTROL, 32'h1 << CONTROL_JOB_START, 0.0, started);
      #(random_ns(0.0, 60.0));
    end else begin
      repeat (2 + $urandom % 4) @(posedge apb_clk);
      #(fraction_of(apb_period_ns));
    end
    toggles = {dut.clear_toggle, dut.bist_toggle, dut.job_toggle};
    hold = $urandom % 2 ? 16.0 : random_ns(17.0, 150.0);
    fall = $realtime;
    rst_n = 1'b0;
    note_fall($sformatf("iteration %0d", iteration));
    job_open = 1'b0;
    lane_closed[0] = 1'b1;
    lane_closed[1] = 1'b1;
    #(hold);
    rise = $realtime;
    rst_n = 1'b1;
    waited = 0;
    while (!(crossing_settled() && dut.apb_core_ready === 1'b1) && waited < 200) begin
      @(posedge apb_clk);
      waited++;
    end
    repeat (6) @(posedge apb_clk);
    poll_end();
    status_logging = 1'b0;
    drop_lanes();

    length = hold < 16.5 ? "held 16 ns" : "held longer";
    parity = toggles != 3'b000 ? $sformatf("toggles %b", toggles) : "toggles 000";
    set_read = first_read(STATUS_CORE_IN_RESET, 1'b1, fall);
    entry = core_change(STATUS_CORE_IN_RESET, 1'b1, fall);
    if (entry >= 0.0 && entry - fall < entry_min) entry_min = entry - fall;
    if (entry >= 0.0 && entry - fall > entry_max) entry_max = entry - fall;
    latency_result("core entry", {length, ", ", entry < 0.0 ? "no core change" : flight_of(entry), ", ", history,
                   ", ", spacing(gaps)}, fall, set_read, latency_bound, iteration,
                   $sformatf("CORE_IN_RESET 1 after rst_n falls, %s, %s, %0.3f ns", history, length, hold));
    if (set_read < 0) return;
    clear_read = first_read(STATUS_CORE_IN_RESET, 1'b0, rise, set_read);
    latency_result("core release", {length, ", ", parity != "toggles 000" ? "a toggle at 1" : "toggles at 0", ", ",
                   history, ", ", spacing(gaps)}, rise, clear_read, release_bound, iteration,
                   $sformatf("CORE_IN_RESET 0 after rst_n rises, %s, %s, %0.3f ns, %s", history, length, hold,
                             parity));
    if (clear_read >= 0) begin
      foreach (read_values[k]) begin
        if (k > clear_read && read_values[k][STATUS_CORE_IN_RESET]) begin
          report($sformatf("iteration %0d: CORE_IN_RESET read 1 again %0.3f ns after rst_n rose", iteration,
                           read_starts[k] - rise));
          status_trace(rise, k);
          break;
        end
      end
    end
  endtask

  // ==========================================================================
  // Start procedure after a reset
  // ==========================================================================

  // Ten apb_clk cycles after the later release (+procedure_wait), STATUS
  // every second cycle until CORE_IN_RESET reads 0, then BIST_START or the
  // five job registers and JOB_START. The start must be taken.
  int procedure_runs;
  int procedure_refused;
  int procedure_reads_max;
  int procedure_wait;
  int procedure_taken_refused;
  int procedure_second_starts;

  task automatic status_procedure_case(int iteration, bit power_up, bit bist);
    logic [31:0] value;
    longint      setup_edge;
    realtime     setup_time;
    realtime     later;
    realtime     core_rise;
    realtime     apb_rise;
    realtime     written;
    string       what;
    int          reads;
    int          taken;
    bit          started;
    bit          odd;

    // A refusal of the run before must not read in this one, and rst_n
    // alone keeps the APB side's refusals
    apb_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS);
    repeat (4) @(posedge apb_clk);
    drop_lanes();
    status_log_begin();
    read_starts.delete();
    read_edges.delete();
    read_values.delete();
    if (power_up) begin
      realtime lag;
      lag = random_ns(0.0, 28.0);
      @(posedge apb_clk);
      #(fraction_of(apb_period_ns));
      apb_rst_n = 1'b0;
      fork
        begin
          #(lag);
          rst_n = 1'b0;
          note_fall($sformatf("iteration %0d", iteration));
          repeat (16) @(posedge clk);
          #(fraction_of(clk_period_ns));
          rst_n = 1'b1;
          core_rise = $realtime;
        end
        begin
          repeat (4) @(posedge apb_clk);
          #(fraction_of(apb_period_ns));
          apb_rst_n = 1'b1;
          apb_rise = $realtime;
        end
      join
      later = core_rise > apb_rise ? core_rise : apb_rise;
      what = $sformatf("power-up, %s released last", core_rise > apb_rise ? "rst_n" : "apb_rst_n");
    end else begin
      @(posedge clk);
      #(fraction_of(clk_period_ns));
      rst_n = 1'b0;
      note_fall($sformatf("iteration %0d", iteration));
      #($urandom % 2 ? 16.0 : random_ns(17.0, 150.0));
      rst_n = 1'b1;
      later = $realtime;
      what = "rst_n alone";
    end
    what = {what, bist ? ", BIST_START" : ", JOB_START"};

    repeat (procedure_wait) @(posedge apb_clk);
    if (procedure_wait == 0) @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    reads = 0;
    do begin
      read_starts.push_back($realtime);
      pin_transfer(1'b0, REG_STATUS, '0, value, setup_edge, setup_time);
      read_edges.push_back(setup_time);
      read_values.push_back(value);
      reads++;
    end while (value[STATUS_CORE_IN_RESET] && reads < 200);
    if (reads > procedure_reads_max) procedure_reads_max = reads;
    if (bist) begin
      pin_transfer(1'b1, REG_CONTROL, 32'h1 << CONTROL_BIST_START, value, setup_edge, setup_time);
    end else begin
      pin_transfer(1'b1, REG_SURF_BASE_LO, 32'h0000_0000, value, setup_edge, setup_time);
      pin_transfer(1'b1, REG_SURF_BASE_HI, 32'h0000_001A, value, setup_edge, setup_time);
      pin_transfer(1'b1, REG_WINDOW, 32'h0000_0000, value, setup_edge, setup_time);
      pin_transfer(1'b1, REG_MD_BASE_LO, 32'h0000_0000, value, setup_edge, setup_time);
      pin_transfer(1'b1, REG_MD_BASE_HI, 32'h0000_001B, value, setup_edge, setup_time);
      pin_transfer(1'b1, REG_CONTROL, 32'h1 << CONTROL_JOB_START, value, setup_edge, setup_time);
    end
    written = apb_edge_time;
    repeat (30) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    status_logging = 1'b0;
    started = bist ? dut.bist_busy === 1'b1 : dut.job_busy === 1'b1;
    procedure_runs++;

    // Start pulses that reached the core
    taken = 0;
    foreach (pulse_times[k]) if (pulse_kinds[k] == int'(bist)) taken++;
    odd = 1'b0;
    if (taken == 0 && !value[STATUS_START_REFUSED]) begin
      odd = 1'b1;
      report($sformatf("iteration %0d, %s: the start was neither taken nor refused (STATUS %h)", iteration, what,
                       value));
    end
    if (taken > 0 && value[STATUS_START_REFUSED]) begin
      odd = 1'b1;
      procedure_taken_refused++;
      report($sformatf("iteration %0d, %s: the core took the start and STATUS %h shows it refused", iteration, what,
                       value));
    end
    if (taken > 1) begin
      odd = 1'b1;
      procedure_second_starts++;
      report($sformatf("iteration %0d, %s: %0d start pulses reached the core for one write", iteration, what, taken));
    end
    if (value[STATUS_START_REFUSED] || !started || !value[bist ? STATUS_BIST_BUSY : STATUS_JOB_BUSY]) begin
      procedure_refused++;
      report($sformatf("iteration %0d, %s: STATUS %h after the start, core %s (%0d reads)", iteration, what, value,
                       started ? "running" : "not running", reads));
    end
    if (odd || (value[STATUS_START_REFUSED] && procedure_refused <= 3)) begin
      status_trace(later, -1, 120.0);
      $display("TRACE   %0.3f start written (%s)", written - later, bist ? "BIST_START" : "JOB_START");
      foreach (pulse_times[k])
        $display("TRACE   %0.3f %s start pulse in the core", pulse_times[k] - later, pulse_kinds[k] == 1 ? "BIST" : "job");
      foreach (link_releases[k]) $display("TRACE   %0.3f crossing's clear ends", link_releases[k] - later);
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  function automatic void print_results(string item, string name, real bound);
    if (!item_count.exists(item)) begin
      report($sformatf("no %s latency was measured", item));
      return;
    end
    $display("FIGURE status_latency_%s_cases %0d", name, item_count[item]);
    $display("FIGURE status_latency_%s_max_ns %0.3f", name, item_max[item]);
    $display("FIGURE status_latency_%s_max_cycles %0.2f", name, item_cycles[item]);
    $display("FIGURE status_latency_%s_bound_ns %0.1f", name, bound);
    $display("WORST %s: %s", item, item_worst[item]);
  endfunction

  task automatic test_status_latency();
    real base_period;
    int  iterations;
    int  bist_every;
    bit  gaps;

    iterations = 48;
    bist_every = 24;
    latency_bound = LATENCY_BOUND_NS;
    release_bound = RELEASE_BOUND_NS;
    if ($value$plusargs("iterations=%d", iterations)) begin
    end
    if ($value$plusargs("bist_every=%d", bist_every)) begin
    end
    if ($value$plusargs("latency_bound_ns=%f", latency_bound)) begin
    end
    if ($value$plusargs("release_bound_ns=%f", release_bound)) begin
    end
    if (!$test$plusargs("watchdog=")) watchdog_cycles = cycle + 64'(iterations) * 8000 + 400000;
    $display("status latency: %0d iterations, a memory test every %0d, bounds %0.1f and %0.1f ns", iterations,
             bist_every, latency_bound, release_bound);

    skew_on();
    port_margin();
    memory.md_latency_min = 4;
    memory.md_latency_max = 12;
    program_job(new_job("status_latency", 40'h1A_0000_0000, 16'd0, 40'h1B_0000_0000));
    base_period = apb_period_ns;
    end_span = 0.0;
    clear_span = 0.0;
    bist_span = 0.0;
    command_max = 0.0;
    command_count = 0;
    load_wait_min = 1.0e9;
    power_up_ready = 0;
    entry_min = 1.0e9;
    entry_max = -1.0e9;
    status_checks = 0;
    procedure_runs = 0;
    procedure_refused = 0;
    procedure_reads_max = 0;
    procedure_wait = 10;
    procedure_taken_refused = 0;
    procedure_second_starts = 0;
    if ($value$plusargs("procedure_wait=%d", procedure_wait)) begin
    end

    for (int iteration = 0; iteration < iterations; iteration++) begin
      set_apb_period((iteration / 16) % 2 == 1 ? OTHER_APB_PERIOD_NS : base_period);
      junco_tb_skew_pkg::draw++;
      gaps = (iteration / 8) % 2 == 1;
      #(APB_DRIVE_DELAY);
      apb_stretch_ns = fraction_of(apb_period_ns);
      if (iteration % 8 != 5 && iteration % 8 != 6) status_idle($sformatf("iteration %0d", iteration));
      case (iteration % 8)
        0, 4:    status_job_case(iteration, gaps);
        1:       status_apb_reset_case(iteration, gaps, (iteration / 8) % 2 == 1);
        2:       status_power_up_case(iteration, gaps);
        3, 7:    status_core_reset_case(iteration, gaps);
        5:       status_procedure_case(iteration, 1'b1, (iteration / 8) % 2 == 0);
        default: status_procedure_case(iteration, 1'b0, (iteration / 8) % 2 == 0);
      endcase
      if (bist_every > 0 && iteration % bist_every == bist_every - 1) begin
        status_idle($sformatf("iteration %0d", iteration));
        status_bist_case(iteration, gaps);
      end
    end

    // A job runs clean afterwards
    set_apb_period(base_period);
    status_idle("after the iterations");
    memory.clear_marks();
    run_job(surface_job("after_status_latency", KIND_SMOOTH, 0, 2 * slices, 256, 0, 0, 40'h1A_0000_0000,
                        40'h1B_0000_0000));

    foreach (result_count[key])
      $display("LATENCY %s: %0d cases, max %0.3f ns, %0.2f cycles; worst %s", key, result_count[key],
               result_max[key], result_cycles[key], result_worst[key]);
    $display("FIGURE status_latency_iterations %0d", iterations);
    print_results("change", "change", latency_bound);
    print_results("apb release", "apb_release", latency_bound);
    print_results("core entry", "core_entry", latency_bound);
    print_results("core release", "core_release", release_bound);
    $display("FIGURE status_latency_command_max_ns %0.3f", command_max);
    $display("FIGURE status_latency_command_cases %0d", command_count);
    $display("FIGURE status_latency_checks %0d", status_checks);
    $display("FIGURE status_latency_load_wait_min_ns %0.3f", load_wait_min);
    $display("FIGURE status_latency_core_entry_after_pin_ns %0.3f %0.3f", entry_min, entry_max);
    $display("FIGURE status_latency_power_up_ready_first %0d", power_up_ready);
    $display("FIGURE status_procedure_runs %0d", procedure_runs);
    $display("FIGURE status_procedure_refused %0d", procedure_refused);
    $display("FIGURE status_procedure_reads_max %0d", procedure_reads_max);
    $display("FIGURE status_procedure_wait_cycles %0d", procedure_wait);
    $display("FIGURE status_procedure_taken_and_refused %0d", procedure_taken_refused);
    $display("FIGURE status_procedure_second_starts %0d", procedure_second_starts);
    if (procedure_runs == 0) report("no start procedure was run");
    report_skew("status_latency");
  endtask

  // ==========================================================================
  // Start written after a core reset
  // ==========================================================================

  // A start whose write completes on apb_clk edge k after rst_n falls, held
  // 16 ns, with every command toggle at zero before the reset. The start must
  // either reach the core once and read START_REFUSED 0, or never reach it
  // and read 1. Each case is set against the edge at which the APB side takes
  // the first snapshot that shows the core in reset.
  int after_counts [string];

  task automatic after_reset_case(bit bist, int k, int round);
    logic [31:0] value;
    longint      setup_edge;
    realtime     setup_time;
    realtime     fall;
    realtime     written;
    realtime     take;
    string       what;
    string       outcome;
    int          taken;
    int          relation;

    // Toggles to zero: a core reset with no command after it
    drop_lanes();
    pulse_core_reset(16);
    wait_settled("after-reset case");
    if ({dut.clear_toggle, dut.bist_toggle, dut.job_toggle} !== 3'b000)
      report($sformatf("after-reset case: toggles %b before the reset",
                       {dut.clear_toggle, dut.bist_toggle, dut.job_toggle}));

    junco_tb_skew_pkg::draw++;
    apb_stretch_ns = fraction_of(apb_period_ns);
    @(posedge apb_clk);
    #(fraction_of(apb_period_ns));
    status_log_begin();
    fall = $realtime;
    rst_n = 1'b0;
    fork
      begin
        #(16.0);
        rst_n = 1'b1;
      end
      begin
        repeat (k - 2) @(posedge apb_clk);
        if (k > 2) #(APB_DRIVE_DELAY);
        pin_transfer(1'b1, REG_CONTROL, 32'h1 << (bist ? CONTROL_BIST_START : CONTROL_JOB_START), value, setup_edge,
                     setup_time);
        written = apb_edge_time;
      end
    join
    wait_settled("after-reset case");
    apb_read(REG_STATUS, value);
    status_logging = 1'b0;

    taken = 0;
    foreach (pulse_times[i]) if (pulse_kinds[i] == int'(bist)) taken++;
    take = -1.0;
    foreach (take_times[i]) if (take < 0.0 && take_times[i] > fall) take = take_times[i];
    relation = take < 0.0 ? 99 : int'($floor((written - take) / apb_period_ns + 0.5));
    what = $sformatf("round %0d, %s completing at edge %0d after rst_n falls, %0d edges from the first snapshot's take",
                     round, bist ? "BIST_START" : "JOB_START", k, relation);
    if (taken == 1 && !value[STATUS_START_REFUSED]) outcome = "taken";
    else if (taken == 0 && value[STATUS_START_REFUSED]) outcome = "refused";
    else if (taken == 0) outcome = "lost";
    else if (taken > 1 && value[STATUS_START_REFUSED]) outcome = "taken twice and refused";
    else if (taken > 1) outcome = "taken twice";
    else outcome = "taken and refused";
    after_counts[$sformatf("%s, edge %0d: %s", bist ? "BIST_START" : "JOB_START", k, outcome)]++;
    after_counts[$sformatf("relation %0d: %s", relation, outcome)]++;
    if (outcome != "taken" && outcome != "refused") begin
      report($sformatf("%s: %s, STATUS %h", what, outcome, value));
      if (after_counts[$sformatf("relation %0d: %s", relation, outcome)] <= 2) begin
        status_trace(fall, -1, 20.0);
        $display("TRACE   %0.3f start written", written - fall);
        foreach (pulse_times[i])
          $display("TRACE   %0.3f %s start pulse in the core", pulse_times[i] - fall, pulse_kinds[i] == 1 ? "BIST" : "job");
      end
    end
    if (value[STATUS_START_REFUSED] || value[STATUS_CORE_IN_RESET]) apb_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS);
  endtask

  task automatic test_start_after_reset();
    int rounds;
    rounds = 8;
    if ($value$plusargs("rounds=%d", rounds)) begin
    end
    if (!$test$plusargs("watchdog=")) watchdog_cycles = 64'h7FFF_FFFF_FFFF;
    skew_on();
    port_margin();
    for (int round = 0; round < rounds; round++)
      for (int k = 2; k <= 14; k++)
        for (int kind = 0; kind < 2; kind++) after_reset_case(kind == 1, k, round);
    foreach (after_counts[key]) $display("AFTER_RESET %s: %0d", key, after_counts[key]);
    status_idle("after the cases");
    memory.clear_marks();
    run_job(surface_job("after_start_after_reset", KIND_SMOOTH, 0, 2 * slices, 256, 0, 0, 40'h1A_0000_0000,
                        40'h1B_0000_0000));
  endtask

  // ==========================================================================
  // Start against a core reset
  // ==========================================================================

  // The write of a start completes at an apb_clk edge placed phase ns after
  // a clk edge, and rst_n falls offset ns from that edge (negative where it
  // falls first), held 16 ns. The synchroniser model's arrivals are fixed:
  // the rst_n synchroniser and the command synchroniser take their own
  // values and every other stage none.
  bit      sweep_on;
  bit      sweep_not_ready;
  realtime sweep_pulses[$];
  int      sweep_pulse_kinds[$];
  realtime sweep_busy_rises[$];
  logic    sweep_busy_seen;

  initial begin
    sweep_on = 1'b0;
    sweep_not_ready = 1'b0;
    sweep_busy_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (sweep_on) begin
      if (dut.job_start_pulse === 1'b1) begin
        sweep_pulses.push_back($realtime - clk_period_ns);
        sweep_pulse_kinds.push_back(0);
      end
      if (dut.bist_start_pulse === 1'b1) begin
        sweep_pulses.push_back($realtime - clk_period_ns);
        sweep_pulse_kinds.push_back(1);
      end
      if ((dut.job_busy === 1'b1 || dut.bist_busy === 1'b1) && !sweep_busy_seen)
        sweep_busy_rises.push_back($realtime - clk_period_ns);
    end
    sweep_busy_seen = dut.job_busy === 1'b1 || dut.bist_busy === 1'b1;
  end

  always @(posedge apb_clk) begin
    if (sweep_on && dut.apb_core_ready === 1'b0) sweep_not_ready = 1'b1;
  end

  // Steps apb_clk so that the edge two cycles after the next one lies phase
  // ns after a clk edge; called just after an apb_clk edge, it returns just
  // after the next one with the time of the later edge
  task automatic sweep_place(real phase, output realtime write_edge);
    real base;
    real offset;
    real step;
    base = apb_edge_time + 3.0 * apb_period_ns;
    offset = base - status_clk_edge;
    offset = offset - clk_period_ns * $floor(offset / clk_period_ns);
    step = phase - offset;
    if (step < 0.0) step += clk_period_ns;
    apb_stretch_ns = step;
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
    write_edge = apb_edge_time + 2.0 * apb_period_ns;
  endtask

  int sweep_lost;
  int sweep_wrong;
  int sweep_after;
  int sweep_unstarted;
  int sweep_cases;

  task automatic sweep_case(bit bist, real phase, int offset_ps, output bit refused);
    logic [31:0] value;
    longint      setup_edge;
    realtime     setup_time;
    realtime     write_edge;
    realtime     done_edge;
    realtime     fall;
    realtime     rise;
    string       what;
    bit          fired;
    bit          started;
    int          waited;

    wait_settled("sweep");
    sweep_pulses.delete();
    sweep_pulse_kinds.delete();
    sweep_busy_rises.delete();
    sweep_not_ready = 1'b0;
    sweep_on = 1'b1;
    sweep_place(phase, write_edge);
    fall = write_edge + real'(offset_ps) / 1000.0;
    rise = fall + 16.0;
    fork
      begin
        pin_transfer(1'b1, REG_CONTROL, 32'h1 << (bist ? CONTROL_BIST_START : CONTROL_JOB_START), value, setup_edge,
                     setup_time);
        done_edge = apb_edge_time;
      end
      begin
        #(fall - $realtime);
        rst_n = 1'b0;
        #(16.0);
        rst_n = 1'b1;
      end
    join
    what = $sformatf("%s written %0.3f ns after a clk edge, rst_n at %0.3f ns", bist ? "BIST_START" : "JOB_START",
                     phase, real'(offset_ps) / 1000.0);
    if (done_edge < write_edge - 0.002 || done_edge > write_edge + 0.002)
      report($sformatf("%s: the write completed at %0.3f ns, placed at %0.3f ns", what, done_edge, write_edge));

    waited = 0;
    while (!sweep_not_ready && waited < 100) begin
      @(posedge apb_clk);
      waited++;
    end
    if (!sweep_not_ready) report($sformatf("%s: CORE_IN_RESET never reached the APB side", what));
    wait_settled("sweep");
    apb_read(REG_STATUS, value);
    sweep_on = 1'b0;
    refused = value[STATUS_START_REFUSED];

    fired = 1'b0;
    started = 1'b0;
    foreach (sweep_pulses[k]) begin
      if (sweep_pulses[k] < rise) begin
        if (sweep_pulse_kinds[k] == int'(bist)) fired = 1'b1;
      end else begin
        sweep_after++;
        report($sformatf("%s: a start pulse %0.3f ns after rst_n rose", what, sweep_pulses[k] - rise));
      end
    end
    foreach (sweep_busy_rises[k]) begin
      if (sweep_busy_rises[k] < rise) started = 1'b1;
      else report($sformatf("%s: the core went busy %0.3f ns after rst_n rose", what, sweep_busy_rises[k] - rise));
    end
    if (dut.job_busy !== 1'b0 || dut.bist_busy !== 1'b0) report($sformatf("%s: the core runs after the reset", what));
    if (value[STATUS_JOB_BUSY] || value[STATUS_BIST_BUSY] || value[STATUS_CORE_IN_RESET])
      report($sformatf("%s: STATUS %h after the reset", what, value));
    if (!fired && !refused) begin
      sweep_lost++;
      report($sformatf("%s: not taken and not refused (STATUS %h)", what, value));
    end
    if (fired && refused) begin
      sweep_wrong++;
      report($sformatf("%s: taken by the core and refused (STATUS %h)", what, value));
    end
    if (fired && !started) sweep_unstarted++;
    sweep_cases++;
    if ($test$plusargs("sweep_verbose"))
      $display("SWEEP_CASE %s: %s%s", what, refused ? "refused" : "taken", fired && !started ? ", never started" : "");
    apb_write(REG_CONTROL, 32'h1 << CONTROL_CLEAR_ERRORS);
  endtask

  // Largest refused and smallest taken offset over a range
  task automatic sweep_range(bit bist, real phase, int from_ps, int to_ps, int step_ps, output int refused_max,
                             output int taken_min);
    bit refused;
    refused_max = -1000000;
    taken_min = 1000000;
    for (int offset_ps = from_ps; offset_ps <= to_ps; offset_ps += step_ps) begin
      sweep_case(bist, phase, offset_ps, refused);
      if (refused && offset_ps > refused_max) refused_max = offset_ps;
      if (!refused && offset_ps < taken_min) taken_min = offset_ps;
    end
  endtask

  task automatic test_start_reset_sweep();
    string arrivals [4];
    real   reset_ns [4];
    real   start_ns [4];
    int    arrival_only;
    int    coarse_from;
    int    coarse_to;
    int    fine_from;
    int    fine_to;
    int    fine_step;
    int    phase_step;
    int    refused_max;
    int    taken_min;
    int    furthest_refused;
    int    furthest_taken;
    string kinds;

    arrivals = '{"none", "reset 0 ps, start 1000 ps", "reset 1000 ps, start 0 ps", "1000 ps at both"};
    reset_ns = '{0.0, 0.0, 1.0, 1.0};
    start_ns = '{0.0, 1.0, 0.0, 1.0};
    arrival_only = -1;
    coarse_from = -8000;
    coarse_to = 8000;
    fine_from = -1000;
    fine_to = 4000;
    fine_step = 50;
    phase_step = 50;
    kinds = "both";
    if ($value$plusargs("sweep_arrival=%d", arrival_only)) begin
    end
    if ($value$plusargs("sweep_fine_from_ps=%d", fine_from)) begin
    end
    if ($value$plusargs("sweep_fine_to_ps=%d", fine_to)) begin
    end
    if ($value$plusargs("sweep_fine_step_ps=%d", fine_step)) begin
    end
    if ($value$plusargs("sweep_phase_step_ps=%d", phase_step)) begin
    end
    if ($value$plusargs("sweep_kind=%s", kinds)) begin
    end
    if (!$test$plusargs("watchdog=")) watchdog_cycles = 64'h7FFF_FFFF_FFFF;
    skew_on();
    port_margin();
    sweep_lost = 0;
    sweep_wrong = 0;
    sweep_after = 0;
    sweep_unstarted = 0;
    sweep_cases = 0;

    for (int arrival = 0; arrival < 4; arrival++) begin
      if (arrival_only >= 0 && arrival != arrival_only) continue;
      junco_tb_skew_pkg::fixed = 1'b1;
      junco_tb_skew_pkg::fixed_ns = 0.0;
      junco_tb_skew_pkg::fixed_paths.delete();
      junco_tb_skew_pkg::fixed_delays.delete();
      junco_tb_skew_pkg::fixed_paths.push_back("u_reset.u_core_sync");
      junco_tb_skew_pkg::fixed_delays.push_back(reset_ns[arrival]);
      junco_tb_skew_pkg::fixed_paths.push_back("u_cdc.u_command_sync");
      junco_tb_skew_pkg::fixed_delays.push_back(start_ns[arrival]);
      junco_tb_skew_pkg::draw++;
      repeat (4) @(posedge apb_clk);
      if (junco_tb_skew_pkg::drawn_at("u_reset.u_core_sync") != reset_ns[arrival]
          || junco_tb_skew_pkg::drawn_at("u_cdc.u_command_sync") != start_ns[arrival]
          || junco_tb_skew_pkg::drawn_at("u_cdc.u_snap_sync") != 0.0)
        report($sformatf("arrivals %s not applied: rst_n %0.3f, command %0.3f, snapshot %0.3f ns", arrivals[arrival],
                         junco_tb_skew_pkg::drawn_at("u_reset.u_core_sync"),
                         junco_tb_skew_pkg::drawn_at("u_cdc.u_command_sync"),
                         junco_tb_skew_pkg::drawn_at("u_cdc.u_snap_sync")));
      status_idle("sweep");

      for (int kind = 0; kind < 2; kind++) begin
        string name;
        name = kind == 1 ? "BIST_START" : "JOB_START";
        if (kinds == "job" && kind == 1 || kinds == "bist" && kind == 0) continue;
        sweep_range(kind == 1, 0.375, coarse_from, coarse_to, 250, refused_max, taken_min);
        $display("SWEEP coarse, arrival %s, %s, write 0.375 ns after a clk edge: refused up to %0.3f ns, taken from %0.3f ns%s",
                 arrivals[arrival], name, real'(refused_max) / 1000.0, real'(taken_min) / 1000.0,
                 refused_max > taken_min ? ", MIXED" : "");
        furthest_refused = -1000000;
        furthest_taken = 1000000;
        for (int phase_ps = phase_step / 2; phase_ps < 1000; phase_ps += phase_step) begin
          sweep_range(kind == 1, real'(phase_ps) / 1000.0, fine_from, fine_to, fine_step, refused_max, taken_min);
          $display("SWEEP fine, arrival %s, %s, write %0.3f ns after a clk edge: refused up to %0.3f ns, taken from %0.3f ns%s%s",
                   arrivals[arrival], name, real'(phase_ps) / 1000.0, real'(refused_max) / 1000.0,
                   real'(taken_min) / 1000.0, refused_max > taken_min ? ", MIXED" : "",
                   refused_max >= fine_to || taken_min <= fine_from ? ", AT THE RANGE'S END" : "");
          if (refused_max > furthest_refused) furthest_refused = refused_max;
          if (taken_min < furthest_taken) furthest_taken = taken_min;
        end
        $display("SWEEP all phases, arrival %s, %s: refused with rst_n up to %0.3f ns after the write, taken with rst_n from %0.3f ns",
                 arrivals[arrival], name, real'(furthest_refused) / 1000.0, real'(furthest_taken) / 1000.0);
      end
    end

    junco_tb_skew_pkg::fixed = 1'b0;
    junco_tb_skew_pkg::draw++;
    repeat (4) @(posedge apb_clk);
    status_idle("after the sweep");
    memory.clear_marks();
    run_job(surface_job("after_start_reset_sweep", KIND_SMOOTH, 0, 2 * slices, 256, 0, 0, 40'h1A_0000_0000,
                        40'h1B_0000_0000));
    $display("FIGURE start_reset_sweep_cases %0d", sweep_cases);
    $display("FIGURE start_reset_sweep_lost %0d", sweep_lost);
    $display("FIGURE start_reset_sweep_taken_and_refused %0d", sweep_wrong);
    $display("FIGURE start_reset_sweep_after_release %0d", sweep_after);
    $display("FIGURE start_reset_sweep_taken_never_started %0d", sweep_unstarted);
  endtask
`endif

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          seed;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    evicted_tiles = 0;
    checked_tiles = 0;
    foreach (codes_seen[i]) codes_seen[i] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "packing";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
    end
    if (test_name == "workload" && !$test$plusargs("watchdog=")) watchdog_cycles = 200000;

    // The design's assertions are gated by its synchronised resets, which
    // hold any value from a random start until the first reset has passed
    // the synchronisers, so they are off until then.
    $assertoff;
    reset_both();
    $asserton;
    monitors_on = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_read(REG_NUM_SLICES, value);
    slices = int'(value[3:0]);
    if (slices < 6 || slices > 8) begin
      report($sformatf("NUM_SLICES reads %0d", slices));
      finish_bench();
    end
`ifdef JUNCO_BENCH_SLICES
    if (slices != SLICES) report($sformatf("NUM_SLICES reads %0d, built with %0d", slices, SLICES));
`endif
    $display("test %s, %0d slices, clk %0.3f ns, apb_clk %0.3f ns", test_name, slices, clk_period_ns, apb_period_ns);
`ifdef JUNCO_TB_PROBES
    if (junco_tb_probe_pkg::slices_bound != slices || junco_tb_probe_pkg::sources_bound != 1)
      report($sformatf("probes bound in %0d slices and %0d distributors, expected %0d and 1",
                       junco_tb_probe_pkg::slices_bound, junco_tb_probe_pkg::sources_bound, slices));
`endif

    case (test_name)
      "workload":   test_workload();
      "chunks":     test_chunks();
      "packing":    test_packing();
      "eviction":   test_eviction();
      "backtoback": test_backtoback();
      "wrport":     test_wrport();
      "mdport":     test_mdport();
      "apb":        test_apb();
      "reset":      test_reset();
      "bist":       test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      "backlog":    test_backlog();
      "slots":      test_slots();
      "apb_reset_entry": test_apb_reset_entry();
`ifdef JUNCO_TB_PROBES
      "crossing_reset":  test_crossing_reset();
      "crossing_bist":   test_crossing_end(1'b1);
      "crossing_job":    test_crossing_end(1'b0);
      "crossing_clear_start": test_crossing_clear_start();
      "crossing_apb_reset":   test_crossing_apb_reset();
      "status_latency":    test_status_latency();
      "start_reset_sweep": test_start_reset_sweep();
      "start_after_reset": test_start_after_reset();
`else
      "crossing_reset", "crossing_bist", "crossing_job", "crossing_clear_start", "crossing_apb_reset":
        report("the crossing tests need the synchroniser model of tb/junco_tb_sync_skew.sv (tb/bench.f)");
      "status_latency", "start_reset_sweep", "start_after_reset":
        report("the STATUS latency tests need the synchroniser model of tb/junco_tb_sync_skew.sv (tb/bench.f)");
`endif
      default:      report($sformatf("unknown test %s", test_name));
    endcase

    $display("tiles checked %0d, codes raw %0d, 32 B %0d, 64 B %0d, 128 B %0d, complete tiles evicted %0d",
             checked_tiles, codes_seen[0], codes_seen[1], codes_seen[2], codes_seen[3], evicted_tiles);
    $display("FIGURE cycles %0d", cycle);
    report_ready_latency();
`ifdef JUNCO_TB_PROBES
    report_probes();
`endif
    if (checked_tiles == 0 && test_name != "bist_fault" && test_name != "crossing_bist") report("no tile was checked");
    finish_bench();
  end

endmodule
