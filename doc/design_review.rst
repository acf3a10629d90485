.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings of the Junco-DRW plan
.. ----------------------------------------------------------------------------

===========================
Junco-DRW design review
===========================

1. Method
=========

The plan was read twice against the requirements for faults in normal
operation, at its limits, under errors and at mode changes, and its budgets
were computed again. Every finding has a concrete failing case. Findings 1 to
10 and S1 to S6 are serious, 11 to 15 minor. Each row gives the fix and the
test or run that shows the fault absent. Testbench runs are named by their
plusargs (``+test=NAME`` of ``junco_drw_tb``), unit benches by their script in
``tb/unit``.

2. First review
===============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A reused slot reads stale validity words of rows that were never
       written, so a job-end flush writes old staging bytes outside the job.
     - serious
     - Row-written and row-full bits per row of each slot in flip-flops,
       cleared when the slot is taken (specification 6.1).
     - ``run_slice_stage.sh`` (SRAM models filled with random data, a job
       ending mid-tile in a reused slot, a tile split at row 4, and the RTL
       assertion that no validity word of an unwritten row is used);
       ``packing`` (job-end partial tiles, ``wr_strb`` checked byte by byte);
       ``slots`` and ``bist`` (partial tiles in reused slots after complete
       tiles and after the memory test).
   * - 2
     - A hold reserve of 12 slots leaves rows with no slot after hold rises.
     - serious
     - A reserve derived from the buffer, the open rows and the hold and
       lane latencies: 18 at first, 16 + k in slice k since the lanes pass
       through the slices (specification 5.5).
     - RTL assertion against allocation without a free slot in
       ``slice_stage``; ``eviction`` (scattered new tiles on one slice);
       ``run_slice_stage.sh``.
   * - 3
     - Job B's rows merge into job A's slots, and A's dirty metadata is
       cleared before write-back.
     - serious
     - Beats after a decoder's ``last`` are refused until the next start, a
       start is refused while a job runs, and nothing of the next job enters
       before the current one is done (specification 7.2).
     - ``backtoback`` (job B started the cycle after A is done, A ending
       mid-tile where B starts, words shared, writes delayed).
   * - 4
     - A fill in flight has no state, so the first update of a word is lost
       or a second fill is issued.
     - serious
     - Valid, pending and dirty bits per entry, an in-order FIFO of
       outstanding fills and a merge register (specification 6.4).
     - ``run_slice_meta.sh`` (latency 0, 50 and 300, requests stalled 2,000
       cycles, assertion against a second fill of a pending entry);
       ``mdport``.
   * - 5
     - The write stall reaches the chain later than a two-entry buffer
       allows, so a beat is lost.
     - serious
     - ``wr_ready`` loads the output register, the stall reaches every stage
       through L equal register stages, and the east buffer holds the beats
       in flight (specification 5.7).
     - ``run_drw_write_port.sh`` (ready low for 1, 2, 3, 5, 40 and 2,000
       cycles at every phase, overflow assertion, scoreboard); ``wrport``.
   * - 6
     - Lanes that carry rows lose a cycle per unaligned chunk, so ingest
       falls to 63.50 B a cycle.
     - serious
     - Lanes carry rotated beats with two byte masks, and each slice gathers
       an open row per lane (specification 5.2, 5.3).
     - ``workload`` (unaligned chunks on both inputs, ``FIGURE
       ingest_bytes_per_cycle`` 64.00, no ready-low cycle).
   * - 7
     - With an 8-way word layout, one slice takes two tiles of every eight
       at 6 or 7 slices and limits ingest to 64 B a cycle.
     - serious
     - s = t mod N and the word layout of specification 3.1, with N in a
       register.
     - ``workload`` at ``NUM_SLICES`` 6 (the sign-off bench) and at 7 and 8
       through ``tb/run_bench.sh``.
   * - 8
     - Evicting at every hold writes tiles raw that would complete.
     - serious
     - Eviction only after hold has been high for longer than the in-flight
       window (16 cycles at first, 14 + k in slice k since the revision) with
       no complete tile waiting and the packer idle (specification 6.3).
     - ``wrport`` (flat tiles with ``wr_ready`` one cycle in eight: one beat
       a tile, every code 1); ``slots`` (the tile marked oldest ends raw and
       every other tile packs exactly).
   * - 9
     - SRAM power is counted twice and the IR split is unbalanced.
     - serious
     - Sign-off counts the Liberty power alone, the project's own analysis at
       1.25 times uses the stated SRAM powers, and the split is 0.5% for the
       slice and 1.9% for the top.
     - Not run yet: the IR analysis needs a routed grid.
   * - 10
     - The west region is 14 um wide against the 12 um limit.
     - serious
     - 12 um west and east regions, the west logic spreading along the
       channels.
     - ``make check-floorplan-top`` (every top gap at most 12 um).
   * - 11
     - Two whole tiles colliding on one slice with a partial row overflow an
       8-row buffer.
     - minor
     - 10 rows.
     - ``run_drw_distributor.sh`` (both decoders on one slice for 128 whole
       tiles, buffer model never above 10 rows).
   * - 12
     - Plain upstream priority and reserved slots cannot both bound the wait
       and keep the port busy.
     - minor
     - Owner-rotating slots that any slice may take when the owner is not
       busy.
     - ``backlog`` (every slice backlogged after a long write stall: beats
       rotate over the slices, each waits 6 beats at N = 6, 1.00 beat a
       cycle); ``workload``.
   * - 13
     - Job-end write-back takes a beat per word.
     - minor
     - The east end merges write-backs of one 64 B line.
     - ``run_drw_write_port.sh`` (merged lines counted).
   * - 14
     - The south channel has fewer tracks than nets.
     - minor
     - Slice scan lines in the north channel, and a track budget per channel.
     - Not run yet: needs the top's global route.
   * - 15
     - The slice outline was short of its derived area, and the ready loop
       took 5 cycles.
     - minor
     - The slice is sized from its expected placed area, and the distributor
       acts in the cycle that hold arrives (specification 5.6).
     - ``make check-floorplan`` (utilization); RTL assertions
       ``p_ready_loop`` and ``p_hold_stops_slot`` in ``drw_distributor``.

3. Second review
================

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - One slice can close four rows in one cycle (both lanes close an open
       row and pass a row), but the buffer took two a cycle.
     - serious
     - The input buffer accepts four rows a cycle, and the distributor counts
       all four (specification 5.3, 5.4).
     - ``run_slice_input.sh`` and ``run_slice_stage.sh`` (the case is
       counted as it occurs); ``run_drw_distributor.sh`` (seen 40 times);
       ``packing`` with the ``split`` case (tiles 0 and N).
   * - S2
     - With ``md_req_ready`` low for 5,000 cycles, updates to several
       pending words overflow the update queue and codes are lost.
     - serious
     - The packer starts a tile only when the update queue has a reserved
       entry, and unsent fill requests are held per word (specification 6.4).
     - ``run_slice_meta.sh`` (requests stalled 2,000 cycles, overflow
       assertion); ``mdport`` (``md_req_ready`` low 5,000 cycles).
   * - S3
     - Job 2 reads a metadata word before job 1's write-back has reached
       memory and erases job 1's codes.
     - serious
     - The interface requires a metadata read to return every write handed
       over before it (interface 1.4, 3.6).
     - ``backtoback`` against a memory model that delays writes but orders
       reads behind them.
   * - S4
     - A receiver that waits for ``wr_valid`` before raising ``wr_ready``
       deadlocks the write port.
     - serious
     - The output register loads on ``wr_ready`` or an empty register, and
       the stall comes from the same term (specification 5.7).
     - ``run_drw_write_port.sh`` (ready-after-valid receiver, and a broken
       copy that loads on ``wr_ready`` alone was seen to deadlock);
       ``wrport``.
   * - S5
     - A job whose bytes all come from one decoder never ends, because the
       other decoder cannot send ``last``.
     - serious
     - A beat with ``last`` and a count of 0 is legal and writes nothing
       (specification 5.1).
     - ``run_drw_ingress.sh`` (empty last on each port); ``packing`` with the
       ``onelane`` case.
   * - S6
     - After a core reset, responses to reads made before it are matched to
       the next job's requests.
     - serious
     - The metadata read path outside must be reset with ``rst_n``, and the
       reset of each domain alone is specified (specification 8.2,
       interface 1.4).
     - ``reset`` (``rst_n`` alone with reads outstanding, the memory model's
       read path reset with it).

4. Faults found by the layout and netlist runs
==============================================

The faults that the first runs of the clock trees, the routing and the
netlist simulations found are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The slices' scan outputs were not connected to their top ports, so
       24 of the 28 chains ended nowhere.
     - serious
     - Each slice's four chains drive their own port pair (specification
       8.3).
     - ``make scan-shift-top`` (all 28 chains of the placed top with the
       routed slices).
   * - L2
     - The APB registers, behind the clock mux, sat on a branch of the top's
       tree 750 ps ahead of every other register, which shift cannot
       tolerate.
     - serious
     - The top's tree is built with ``test_mode`` high (specification 8.1).
     - ``runs/2026-12-top-route-1.rst``; the shift timing of the routed top
       is still to come.
   * - L3
     - The write port's clock gates each drove about 600 registers and took
       the clock 290 ps ahead of them, so ``wr_ready`` missed the enables.
     - moderate
     - One gate a 64-bit word, and entries written on every push
       (specification 8.1).
     - ``runs/2026-12-top-route-1.rst``; all bench runs.
   * - L4
     - From a random start, the RTL checks judged random state before the
       first reset and failed every gate simulation run.
     - minor
     - Checks are armed once a reset has been seen.
     - Sign-off gate simulation of the slice (20 of 24 runs passed with it).
   * - L5
     - The testbench memory read never-written lines as random data from a
       random start, so two runs failed on correct behaviour.
     - minor (bench)
     - The lookups test the key first.
     - ``make bench-random`` (mdport and slots from four seeds).
   * - L6
     - The top's channels have fewer horizontal tracks than the lanes, the
       ingress and the write port need at the ends of the strip.
     - serious
     - The lanes pass through the slices (findings R1 to R6), and the
       loop's copy of the open rows shrank (L7).
     - ``runs/2026-12-top-route-2.rst``; ``runs/2026-12-top-loop-mirror.rst``.
   * - L7
     - After the lanes moved through the slices, the distributor's copy of
       every slice's open rows still drew about 600 lines through the south
       channel's west end, against some 550 tracks, and the top's route left
       11,284 violations there.
     - serious
     - A lane has at most two open rows (specification 5.3, rule 1), so the
       copy keeps two rows a lane with their slices (specification 5.4);
       the behaviour is unchanged cycle for cycle.
     - ``bash tb/unit/run_drw_distributor_equiv.sh`` (78 runs, every output
       compared with the previous distributor);
       ``runs/2026-12-top-loop-mirror.rst`` (0 router violations).
   * - L8
     - In shift mode the APB registers take ``clk`` through the clock mux
       about 100 ps after the mean arrival, and their inputs missed hold by
       26 ps at FF.
     - moderate
     - The ECO stage makes a second pass with the shift constraints that
       buffers each missing hold end alone, to 10 ps at the top.
     - Top sign-off slack check; ``make flat-timing`` still misses by
       1.97 ps (``runs/2026-12-top-loop-mirror.rst``).

5. Review of the revision
=========================

The revision that moves both lanes through the slices (specification 2, 5.2,
5.5, 5.7, 5.9, 6.3 and 9) was reviewed against the requirements, the
specification and the run records of the first full pass, for faults where
the parts meet. Its findings are given in the following table. The end-region
budget that finding R1 asked for then took the plan's two fallbacks: each
slice rotates its own bytes, and the write chain's stall travels one slice a
cycle with a skid in each slice.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The 12 um end regions cannot hold the logic put in them: the west
       region holds about 2,150 um2 of cells at the placement density, and
       the ingress of both lanes and the control need about twice that; the
       write and metadata ports exceed the east region likewise.
     - serious
     - The west region holds only the wide data path, the narrow control
       stands in the channels' west ends, and each end region is budgeted
       from the synthesized unit areas before the floorplan. Both fallbacks
       of the plan are taken: the lane carries the unrotated beat and its
       offset, and the write chain's stall travels one slice a cycle, so the
       write buffer holds four beats instead of five.
     - End-region area check (``make check-budget-top``; its over-full case
       fails): passes with the masks and the metadata port in the channel
       ends. Top global route: open, the west region overflows once the
       clock tree and hold cells are in. Distributor loop at SS after the
       tree: +46.7 ps (``runs/2026-12-lanes-through-slices.rst``).
   * - R2
     - The hop hold budget left out the clock derates and the top's
       neighbours, so hops between slices missed hold by 40 to 50 ps and the
       top's hold cells went back into the channels.
     - serious
     - Minimum external delay of every lane and chain port from the least
       clock-to-output delay of any neighbour, less skew, derates and hold
       uncertainty; a minimum-delay constraint on the slice's outputs holds
       that delay (specification 9).
     - Flat timing at FF, TT and SS with the propagated top tree, reporting
       hold on every slice-to-slice, distributor-to-slice-0 and
       metadata-port-to-last-slice pin pair, with no top hold cell on a net
       that ends on a slice lane or chain pin: not yet run, since the top
       is not routed on the revised RTL.
   * - R3
     - A buffer count delayed by the lane latency lags the slots that it
       charges, so a slice's input buffer can overrun.
     - minor
     - The count is charged when a slot is sent, and slice k's buffer runs
       the same sequence 1 + k cycles later (specification 5.4).
     - The buffer-overrun assertion in every slice; ``eviction`` with the
       farthest slice in the scattered new-tile run (passes at 6, 7 and 8
       slices).
   * - R4
     - An eviction threshold of 16 cycles falls below the in-flight window
       of the far slices, so partial tiles whose rows are still in the lane
       are written raw.
     - minor
     - Slice k evicts after more than 14 + k cycles of ``hold``, its own
       window (specification 6.3).
     - ``eviction`` counts raw tiles that later receive a row of the same
       tile: 0 under a steady stream, 212 evictions.
   * - R5
     - A lane's pass through a slice with one register stage cannot be
       registered on both sides.
     - minor
     - The output side, from the slot registers to the east pins, is the
       unregistered crossing, and it fits the slice's 400 ps (specification
       9).
     - The slice's port timing at SS in functional mode: the sign-off slack
       check of the slice passes (setup +26.5 ps).
   * - R6
     - About 2,000 wires cross the slice past its SRAM column.
     - minor
     - The slice's trial route confirms the crossing before the top is laid
       out on it.
     - The slice's global-route congestion per layer over the SRAM column:
       M6 over the SRAMs 61% and 47% of the free tracks, M2, M4 and M6
       between them 46 to 56%, no overflow
       (``runs/2026-12-lanes-through-slices.rst``).
