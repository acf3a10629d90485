// ----------------------------------------------------------------------------
// drw_cdc.sv  Crossings between the apb_clk and clk domains
// ----------------------------------------------------------------------------

module drw_cdc (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        job_toggle,
  input  logic        bist_toggle,
  input  logic        clear_toggle,
  output logic        apb_job_ack,
  output logic        apb_bist_ack,
  output logic        apb_clear_ack,
  output logic        apb_core_ready,
  output logic        apb_job_busy,
  output logic        apb_job_done,
  output logic        apb_bist_busy,
  output logic        apb_bist_done,
  output logic        apb_bist_fail,
  output logic        apb_start_refused,
  output logic        apb_window_err,
  output logic        apb_beat_err,
  output logic [7:0]  apb_bist_result,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        job_start,
  output logic        bist_start,
  output logic        clear_errors,
  input  logic        job_busy,
  input  logic        job_done,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        start_refused,
  input  logic        window_err,
  input  logic        beat_err,
  input  logic [7:0]  bist_result
);

  localparam int CHANNELS = 3;
  localparam int WORD     = 1 + CHANNELS + 16;

  // ==========================================================================
  // APB side ready flag
  // ==========================================================================

  logic apb_ready;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_ready <= 1'b0;
    end else begin
      apb_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // APB reset and acknowledges into clk
  // ==========================================================================

  // The snapshot registers and the acknowledges on clk belong to the
  // crossing, so rst_n leaves them alone and the handshake runs through a
  // core reset. They are cleared while the synchronised APB ready flag is
  // low, which is only while the APB side is itself in reset and takes no
  // snapshot. Both flags come from registers that an APB reset clears, so
  // their synchroniser needs no reset of its own.
  logic link_clear;
  logic apb_ready_sync;
  logic snap_ack_sync;
  logic snap_ack;

  junco_sync #(.WIDTH(2)) u_link_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({apb_ready, snap_ack}),
    .q     ({apb_ready_sync, snap_ack_sync})
  );

  // ==========================================================================
  // Command toggles into clk
  // ==========================================================================

  // The toggles, the ready flag and the snapshot acknowledge change together
  // on one apb_clk edge at a write, an APB reset or the taking of a
  // snapshot. Their paths are bounded to 1,000 ps and a first stage may
  // resolve a change an edge late, so the bits of one edge can reach the
  // core two clk cycles apart. The core takes them as one word, and only a
  // word read in three successive cycles, which skips every mix of two
  // apb_clk edges because those lie 10 ns apart. A start written on the edge
  // at which the APB side takes the snapshot that first shows a core reset
  // therefore reaches the core with that acknowledge, and is taken as one of
  // the toggles returned to zero, not as a start.
  logic [CHANNELS-1:0] toggle_sync;
  logic [CHANNELS-1:0] toggle_seen1;
  logic [CHANNELS-1:0] toggle_seen2;
  logic [CHANNELS-1:0] toggle_late;
  logic                ready_seen1;
  logic                ready_seen2;
  logic                apb_ready_late;
  logic                ack_seen1;
  logic                ack_seen2;
  logic                snap_ack_late;
  logic                command_steady;
  logic [4:0]          settle;
  logic                core_ready;
  logic                reset_shown;
  logic                armed;
  logic [CHANNELS-1:0] seen;
  logic [CHANNELS-1:0] pulse;
  logic [CHANNELS-1:0] ack_delay1;
  logic [CHANNELS-1:0] ack_delay2;
  logic                snap_req;
  logic [WORD-1:0]     snap_word;
  logic                snap_idle;
  logic                snap_stale;

  junco_sync #(.WIDTH(CHANNELS)) u_command_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({clear_toggle, bist_toggle, job_toggle}),
    .q     (toggle_sync)
  );

  assign command_steady =
      {apb_ready_sync, snap_ack_sync, toggle_sync} == {ready_seen1, ack_seen1, toggle_seen1}
   && {ready_seen1, ack_seen1, toggle_seen1} == {ready_seen2, ack_seen2, toggle_seen2};

  // Ready flag and acknowledge of the word, kept through a core reset
  always_ff @(posedge clk) begin
    ready_seen1 <= apb_ready_sync;
    ready_seen2 <= ready_seen1;
    ack_seen1   <= snap_ack_sync;
    ack_seen2   <= ack_seen1;
    if (command_steady) begin
      apb_ready_late <= apb_ready_sync;
      snap_ack_late  <= snap_ack_sync;
    end
  end

  assign link_clear = !apb_ready_late;
  assign armed      = core_ready && apb_ready_late;
  assign snap_idle  = (snap_req == snap_ack_late);

  // After a core reset the core stays out of service until the APB side has
  // taken a snapshot that shows it, returned its toggles to zero and seen
  // them arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen1 <= '0;
      toggle_seen2 <= '0;
      toggle_late  <= '0;
      settle       <= '0;
      core_ready   <= 1'b0;
      reset_shown  <= 1'b0;
      pulse        <= '0;
    end else begin
      toggle_seen1 <= toggle_sync;
      toggle_seen2 <= toggle_seen1;
      if (command_steady) begin
        toggle_late <= toggle_sync;
      end
      settle <= {settle[3:0], 1'b1};
      if (snap_idle && !snap_stale && snap_word[WORD-1]) begin
        reset_shown <= 1'b1;
      end
      if (settle[4] && reset_shown && toggle_late == '0 && seen == '0) begin
        core_ready <= 1'b1;
      end

      if (armed) begin
        pulse <= toggle_late ^ seen;
      end else begin
        pulse <= '0;
      end
    end
  end

  // The toggles last taken by the core. Through a core reset they hold the
  // starts taken before it, so that the APB side refuses exactly the starts
  // the core never took. An APB reset clears them with the APB toggles.
  always_ff @(posedge clk) begin
    if (link_clear) begin
      seen       <= '0;
      ack_delay1 <= '0;
      ack_delay2 <= '0;
    end else if (!rst_n) begin
      seen       <= seen;
    end else if (armed) begin
      seen       <= toggle_late;
      ack_delay1 <= seen;
      ack_delay2 <= ack_delay1;
    end else if (reset_shown) begin
      seen       <= toggle_late;
      ack_delay1 <= toggle_late;
      ack_delay2 <= toggle_late;
    end
  end

  assign job_start    = pulse[0];
  assign bist_start   = pulse[1];
  assign clear_errors = pulse[2];

  // ==========================================================================
  // Status snapshots into apb_clk
  // ==========================================================================

  // Acknowledges and status cross as one word, held from its request toggle
  // until the APB side acknowledges it, so every snapshot holds one clk
  // cycle's state. A word is sent when it changes, and again after an APB
  // reset. The acknowledges lag the start pulses by two cycles, the time a
  // start takes to raise its busy flag or its refusal, and no word is sent
  // while a command is inside those two cycles, so a command's acknowledge
  // and its effects always arrive in one word.
  logic [WORD-1:0]     core_word;
  logic [CHANNELS-1:0] core_ack;
  logic                snap_load;

  assign core_ack  = core_ready ? ack_delay2 : seen;
  assign core_word = {!core_ready, core_ack, bist_result, beat_err, window_err, start_refused,
                      bist_fail, bist_done, bist_busy, job_done, job_busy};
  assign snap_load = snap_idle && (ack_delay2 == seen || !core_ready)
                  && (snap_stale || core_word != snap_word);

  always_ff @(posedge clk) begin
    if (link_clear) begin
      snap_req   <= 1'b0;
      snap_word  <= '0;
      snap_stale <= 1'b1;
    end else if (snap_load) begin
      snap_req   <= !snap_req;
      snap_word  <= core_word;
      snap_stale <= 1'b0;
    end
  end

  logic            snap_req_sync;
  logic [WORD-1:0] apb_word;

  junco_sync #(.WIDTH(1)) u_snap_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  // After an APB reset the APB side takes the core as ready until the first
  // snapshot tells otherwise. A START written in that window and then
  // cleared is reported as refused.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      snap_ack <= 1'b0;
      apb_word <= '0;
    end else if (snap_req_sync != snap_ack) begin
      snap_ack <= snap_req_sync;
      apb_word <= snap_word;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Armed once the crossing has been cleared, so that a random state before
  // the first APB reset is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (link_clear) begin
      checks_armed <= 1'b1;
    end
  end

  property p_snapshot_held;
    @(posedge clk) disable iff (link_clear !== 1'b0 || !checks_armed) !snap_idle |=> $stable(snap_word);
  endproperty
  assert property (p_snapshot_held);

  assign {apb_core_ready, apb_clear_ack, apb_bist_ack, apb_job_ack, apb_bist_result, apb_beat_err,
          apb_window_err, apb_start_refused, apb_bist_fail, apb_bist_done, apb_bist_busy,
          apb_job_done, apb_job_busy} = {!apb_word[WORD-1], apb_word[WORD-2:0]};

endmodule
