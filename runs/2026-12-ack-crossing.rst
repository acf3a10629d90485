.. ----------------------------------------------------------------------------
.. 2026-12-ack-crossing.rst  Snapshot acknowledge in the command word
.. ----------------------------------------------------------------------------

==========================================
Snapshot acknowledge in the command word
==========================================

1. Fault
========

On the RTL of 70bb544 the command toggles and the APB ready flag crossed
to ``clk`` as one word, taken only when read in three successive cycles,
but the acknowledge of each status snapshot (``snap_ack``) crossed on its
own synchroniser bit and acted in the cycle it arrived. After ``rst_n``
alone falls, the APB side takes a snapshot that shows the core in reset.
A start whose write completes on the same ``apb_clk`` edge still sees the
core as ready, so its toggle flips, and one edge later the APB side
refuses it and returns the toggle to zero. The acknowledge reached the
core two cycles before the toggle's word, so the core set ``reset_shown``,
saw the toggles at zero and left reset service, then took the flip as a
start and the return as a second start. The testbench's
``start_after_reset`` run showed it (16 errors at seed 1 on 70bb544, 2 on
e4d5fc9)::

    ERROR: ... JOB_START completing at edge 3 after rst_n falls, 0 edges from
    the first snapshot's take: taken twice and refused, STATUS 00000101

2. Repair
=========

``drw_cdc`` now takes the acknowledge into the steady word with the toggles
and the ready flag (f03e09c): two more registers carry its successive
samples (``ack_seen1``, ``ack_seen2``), and ``snap_ack_late`` is loaded
with the word. ``snap_idle``, and with it ``reset_shown`` and the loading
of the next snapshot, use ``snap_ack_late``. The acknowledge and the
toggles of one ``apb_clk`` edge therefore reach the core in the same
cycle. A start written on the edge of the first snapshot that shows the
reset arrives while the core is still out of service; it is taken into
``seen`` as a toggle that the core never ran, and its return to zero
likewise, so no start pulse is formed. A snapshot's round trip takes two
``clk`` cycles longer. Commands take as long as before.

3. Tests
========

A quick build of the testbench (``-O0``, synchroniser model included) on
f03e09c:

=======================================  ======  ===========================
Run                                      Seeds   Result
=======================================  ======  ===========================
``start_after_reset`` (8 rounds of 13    1-4     passes; the cases whose
edges, JOB_START and BIST_START)                 write completes on the
                                                 snapshot's edge (relation
                                                 0): 16 to 20 a seed, all
                                                 refused, none run
``apb_reset_entry``, ``crossing_reset``, 1-2     pass
``crossing_bist``, ``crossing_job``,
``crossing_clear_start``,
``crossing_apb_reset``
``status_latency``, ``apb``, ``reset``,  1-2     pass
``workload``, ``bist``
``start_reset_sweep``                    1-2     passes, boundaries as on
                                                 70bb544 (section 4)
=======================================  ======  ===========================

The release build's own checks (section 6) ran ``make bench-crossing`` (6
runs at seeds 1 to 4, all pass) and its binary then ran
``start_after_reset`` at seeds 1 to 4 and ``status_latency`` at seeds 1 to
8 with 1,000 iterations each (section 5).

4. A start against a core reset
===============================

``start_reset_sweep`` (quick build, seeds 1 and 2) gives the boundaries of
run ``2026-12-command-crossing``, section 4, again, since the commands'
path did not change. The offsets are the time from the write's
``apb_clk`` edge to the fall of ``rst_n``, at a write 0.375 ns after a
``clk`` edge and over all write phases, JOB_START and BIST_START alike.

======================================  ===============  ==============  ====================
Added arrival at the synchronisers      Refused up to    Taken from      All phases, refused
                                                                         up to / taken from
======================================  ===============  ==============  ====================
none, or 1,000 ps at both               +1.5 ns          +1.75 ns        +1.95 / +1.05 ns
reset 0 ps, start 1,000 ps              +2.5 ns          +2.75 ns        +2.95 / +2.05 ns
reset 1,000 ps, start 0 ps              +0.5 ns          +0.75 ns        +0.95 / +0.05 ns
======================================  ===============  ==============  ====================

No start was lost, none was both taken and refused, and none ran after
the reset, so the bounds that the interface, section 3.7, gives stand.

5. STATUS latency
=================

The ``status_latency`` run (release build, seeds 1 to 8, 1,000 iterations
each, back-to-back reads and reads at random spacing) gives the following
largest latencies, counted to the setup phase of the first read that
shows the new state, against the bounds that the interface gives and that
the run checks. The previous column is run ``2026-12-command-crossing``.

=============================================  ===========  ===========  ===========
Case                                           70bb544      f03e09c      Bound
=============================================  ===========  ===========  ===========
a change in the core                           84.8 ns      80.5 ns      100 ns
``apb_rst_n`` rises, first state shown         84.5 ns      84.9 ns      100 ns
``rst_n`` falls, ``CORE_IN_RESET`` reads 1     73.0 ns      76.7 ns      100 ns
``rst_n`` rises, ``CORE_IN_RESET`` reads 0     128.9 ns     125.2 ns     200 ns
=============================================  ===========  ===========  ===========

The documented procedure (poll ``CORE_IN_RESET`` from 10 ``apb_clk``
cycles after the release, start once a read shows 0) ran 2,000 times
over the 8 seeds and was never refused; no start was both taken and
refused and none was taken twice. ``start_after_reset`` passes at seeds 1
to 4 in the same build, with 16, 16, 17 and 20 starts written on the
snapshot's own edge, all refused and none run.

6. Release run on f03e09c
=========================

In a clean clone of f03e09c with an empty build folder, ``make
signoff-layouts`` rebuilt both levels (8 threads a stage, 15 minutes). The
slice's synthesis ran again on the changed file list and gave the same
netlist, and its final DEF equals that of 863cdf7. The top was laid out
again from synthesis with the flow's settings of 863cdf7.

=========================  ==========  ==========
Figure                     863cdf7     f03e09c
=========================  ==========  ==========
top synthesis cells        26,076      25,916
top registers              9,453       9,456
overflowing gcells         0           0
router violations          0           0
func setup SS, ps          +16.52      +13.79
func hold SS / FF, ps      +32.44 /    +43.46 /
                           +10.14      +12.56
shift hold FF, ps          +9.98       +10.46
top cells, final           40,752      39,237
SLVT share of top cells    8.6%        8.9%
flat func setup SS, ps     +15.83      +13.18
flat hold SS / FF, ps      +25.59 /    +25.59 /
                           +6.14       +6.14
neighbour pin skew SS/FF   22.93 /     6.05 /
                           16.56       8.42
=========================  ==========  ==========

The new clock tree reaches the six slice clock pins between 381.0 and
393.4 ps at SS (early arrival), so the neighbouring pins lie within the
plan's 20 ps again, and the pending row on that skew was removed.

Sign-off ran in order, each whole and in the build's default folder:

* The slice (``signoff run -j 6 --record``, 100 minutes, started once its
  views existed, beside the top's layout and the own checks): SIGNOFF
  PASS, 28 checks, with the figures of 863cdf7 (``runs/signoff.csv``
  unchanged): func setup +29.2 ps SS, +122.0 TT, +167.2 FF, hold +19.4 ps
  SS, +14.1 TT, +7.0 FF, coverage 99.83% of lines and 99.52% of branches,
  mutants 29 of 30 and 18 of 20, IR 0.16% VDD and 0.20% VSS, 35.60 mW.
* The top (``-j 12 --record``), started when the slice's run had ended:
  all 28 other checks pass and levels finds the slice's run passing on the
  same GDS, but fails on the project's own pending row
  ``junco_drw:levels``, under which nothing failed any more::

      FAIL  levels       1 of 2 items passed, 0 s
              fail pending/*: nothing fails under the pending row junco_drw:levels: remove the row

  Both rows were removed, and the file with them (66fdc4d).
* The top again on 66fdc4d (``-j 14 --record``, 61 minutes): SIGNOFF PASS,
  29 checks, levels included::

      PASS  levels       1 of 1 items passed, 0 s
      SIGNOFF PASS junco_drw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  Func setup +20.0 ps SS, +152.7 TT, +227.7 FF; hold +41.8 ps SS, +25.6
  TT, +10.3 FF; shift hold +40.0 ps SS, +22.4 TT, +8.2 FF; 0 router
  violations, DRC and LVS clean; coverage 99.38% of lines and 98.87% of
  branches; mutants 29 of 30 and 17 of 20 with the survivors of 863cdf7
  (27, 96, 98, 108); power 234.5 mW with each slice at its own run's 35.6
  mW, IR 0.62% VDD and 0.60% VSS (estimates, SRAMs typical-only). Both top
  runs recorded the same figures. Against the committed rows of 788290a
  the workload's timing, ``bench_eviction_raw_tiles_pass1`` (115, was
  100) and the layout figures moved; ``runs/signoff.csv`` holds the new
  ones.

The own checks, ``make -k signoff-own`` in the same build, all pass:
flat timing (func setup +13.18 ps SS, hold +25.59 ps SS and +6.14 ps FF,
budget reference within 0.01 ps of the mean, neighbouring slice pins at
most 6.05 ps apart at SS and 8.42 ps at FF), check-layout (top SLVT 8.9% of
cells, end regions +293.3, +277.0 and +31.1 um2), scan shift of 4 and 28
chains (top chains 2,364), bist-netlist (20,845 cycles, both bad cases
flagged), reset-x, ir-drop at 1.25 times (both levels 2.06% VDD and 2.10%
VSS, estimates), ready latency 4, bench-random and bench-crossing (6 runs
at 4 seeds). ``make handoff`` writes both levels' views and reads them
back. The top's model read-back prints a worst output slack of -42.52 ps
at SS on ``scan_out[20]``, a shift-mode port that it times against the
1 ns ``clk`` with ideal clocks and no port delays (-131.48 ps on 863cdf7).
The manifests name f03e09c as dirty only because the run's own pictures
changed the tree.

7. Not run or not checked
=========================

* The model delays only the synchronisers' first stages and resolves a
  window sample in one cycle. It has no metastability that lasts longer.
* The three-cycle rule rests on ``apb_clk`` edges lying more than four
  ``clk`` cycles apart. A faster ``apb_clk`` is outside the specification
  and was not simulated.
* The testbench's ``bist`` run still takes a refused BIST_START without
  START_REFUSED as a note, not an error.
* CI's test command, ``make ci``, passed in a clean clone of 42675f0
  with an empty build folder (25 minutes); ``.ci/run`` itself, which also
  installs system packages, was not run here.
* ``start_reset_sweep`` ran only in the quick build, at seeds 1 and 2.
* The ``chunks`` draws (run ``2026-12-chunks``) were not made again on
  f03e09c, whose change reaches only the status acknowledge.
