.. ----------------------------------------------------------------------------
.. 2026-12-status-crossing.rst  APB reset entry and the status crossing
.. ----------------------------------------------------------------------------

=======================================
APB reset entry and the status crossing
=======================================

1. Faults
=========

Three faults of the APB register file and its crossings were found by
reasoning over the RTL and shown in simulation with wire delays added by
hand:

* An access that completed at the ``apb_clk`` edge where the synchronised
  APB reset first acts at the register file was acknowledged and then lost,
  because ``pready`` was a register loaded before that edge. A WINDOW write
  read 0 after the release, and a JOB_START ran no job.
* The acknowledges and the core's not-ready bit crossed through separate
  synchronisers, and the register file relied on both being captured on one
  ``apb_clk`` edge. With 100 ps added on the acknowledge path alone, a core
  reset after a start set START_REFUSED.
* The status bits crossed bit by bit, so a read could mix old and new bits
  that changed on one ``clk`` edge. At the end of a failing memory test one
  read showed BIST_BUSY 0, BIST_DONE 1 and BIST_FAIL 0.

2. Repair
=========

``pready`` is now the register gated by the synchronised reset (bd9a509).
The acknowledges, the status and the not-ready bit cross as one 20-bit
snapshot word, held on ``clk`` from a request toggle until the APB side has
synchronised the toggle, taken the word and toggled its acknowledge back.
A word is sent when the state changes and again after an APB reset, and
never in the two cycles between a start pulse and its acknowledge, so an
acknowledge and its effects arrive in one word. Through a core reset the
crossing's ``clk`` side keeps running and the taken toggles are held, so the
first word that shows the core in reset carries exactly the starts it took.

A first version cleared the ``clk`` side from the APB reset taken into
``clk`` on its own synchroniser. That cleared the taken toggles 2 to 3 ns
after the ``apb_clk`` edge at which the reset reaches the register file's
input, before a JOB_START written at that edge had passed the command
synchroniser, so the start was acknowledged and never ran. The ``clk`` side
is now cleared by the synchronised APB ready flag, which falls one
``apb_clk`` cycle later, as the toggles' path was before (44e96b2).

3. Tests
========

The testbench gained four runs, written from the specification and the
fault descriptions, in a build that binds a synchroniser model into every
``junco_sync`` and ``junco_reset_sync`` (``tb/junco_tb_sync_skew.sv``). The
model gives each bit of each synchroniser its own late arrival of 0 to
1,000 ps, the bound of the constraints, redrawn every iteration, and a
random result inside a 20 ps window. ``make bench-crossing`` runs them at
seeds 1 to 4. The results are given in the following table.

=====================  ============================  ============================
Run                    RTL of 1876baf                RTL of 44e96b2
=====================  ============================  ============================
``apb_reset_entry``    fails, 16 misses in 24 cases   passes, 24 cases
``crossing_reset``     fails, 7 to 13 of 48           passes, 48 iterations
``crossing_bist``      fails, 3 to 7 of 12            passes, 12 memory tests
``crossing_job``       fails, 5 to 13 of 64           passes, 64 jobs
=====================  ============================  ============================

The first repair (bd9a509) failed ``apb_reset_entry`` in 4 of 24 cases, the
JOB_START that completes at the second edge, which led to 44e96b2. The
twelve runs of the sign-off bench and the unit testbench of the APB side at
its three clock ratios pass on 44e96b2. The new runs are not in the
sign-off bench, which allows twelve runs and no bound model.

4. Layout
=========

The repaired RTL changed the top's netlist by a few cells, and its next
layout did not route: global routing overflowed in the north channel's west
end (13 gcells, up to two tracks over on M2, M4 and M6 at one cut near
x = 57 um), where lane 1's mapper sat at a density of 0.8, and the router
left 2,870 violations. Trials at global route are given in the following
table (flow summaries).

==============================================  ==============  ============
Trial                                           Overflow        Router
==============================================  ==============  ============
as committed on 44e96b2                         13, 19 gcells   2,870
west-end regions at density 0.55                4, 5 gcells     265 to 400
north front region at density 0.45              5, 85 gcells    19,840
mapper padded 1 site, input hold to the ECO     not finished    not run
mapper padded 2 sites, input hold to the ECO    0, 0 gcells     0
==============================================  ==============  ============

The two overflow figures are before and after the route stage's repair.
The last trial was kept (02e4279). With the input ports' hold left to it,
its first functional ECO pass started at func setup -21.55 ps and hold
-10.66 ps (FF) and ended at +15.18 and +5.67 ps, taking one surplus hold
buffer off an input path; the last functional pass found setup already
within its 10 ps margin (flow summaries).

An earlier layout of the same RTL in this series (bd9a509 with the flow of
a21b5a6) showed why the margin is there: sign-off read func setup at SS
9.2 ps below the flow on the lz0 inputs (flow +0.39 ps, sign-off
-8.82 ps), whose paths carried four to six hold buffers of the earlier
stages and kept about 90 ps of hold at FF.

5. Sign-off
===========

Both levels were signed off on the layouts of 02e4279 with
``signoff run -j 8 signoff/junco_slice.toml --record`` (on f169357, after
recording the slice's bench figures that the snapshot crossing moves) and
then ``signoff run -j 6 signoff/junco_drw.toml --record``. A first top run,
started beside the first slice run's last checks, the own checks and then
the second slice run, was killed for memory (15 GB) 22 minutes in. The
first slice run failed its record check alone, on
``bench_eviction_raw_tiles_pass1`` (100 against 107 recorded: the bench's
next job starts a few cycles later now that STATUS returns through the
snapshot), which was then recorded (f169357)::

    SIGNOFF PASS junco_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL junco_drw (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail junco_slice: no run of its own has judged this GDS; see 'signoff help levels'

The top's run (``--out build/signoff/junco_drw_2``, 108 minutes, 6,258 s of
them in DRC) started while the slice's second whole run was going, and its
levels check found no slice run that had judged the slice's GDS. ``signoff
run signoff/junco_drw.toml --only levels`` after the slice's run ended
passes. The top's power figure of that run, 21.70 mW, is the top logic
alone, since no slice run was there when it began. The top's whole run was
then repeated alone after the slice's (``signoff run -j 14
signoff/junco_drw.toml --record``, 56 minutes)::

    SIGNOFF PASS junco_drw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of the first run in the table below, but for power,
235.32 mW with the six slices, and IR at the workload, 0.66% (4.61 mV).

The figures of both runs are given in the following table.

==========================  ==============================  ==============================
Figure                      Slice                           Top
==========================  ==============================  ==============================
func setup, ps              +29.2 SS, +122.0 TT, +167.2 FF  +30.0 SS, +161.1 TT, +223.0 FF
func hold, ps               +19.4 SS, +14.1 TT, +7.0 FF     +33.7 SS, +20.1 TT, +10.9 FF
shift hold, ps              as func                         +33.7 SS, +17.7 TT, +7.5 FF
router violations, DRC      0, 0                            0, 0
coverage                    lines 99.83%, branches 99.52%   lines 99.37%, branches 98.87%
mutants                     29 of 30, 18 of 20              29 of 30, 17 of 20
clock latency, skew         268 ps SS, 34.0 ps              736 ps SS, 63.7 ps
IR at the workload          0.20% (estimate)                0.46% on 21.70 mW (estimate)
==========================  ==============================  ==============================

The top's surviving mutants are 27 and 96 of the release run's list, 108,
and 98, which holds the validity SRAM's chip enable of slice 1 at 1. Like
96 it turns idle validity-SRAM cycles into reads whose data is not
captured; it was caught in the release run, whose bench timing differed.
No equivalence proof was made for them.

The project's own checks on the same layouts are given in the following
table (``make -k signoff-own``).

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
check-layout           pass: slice 54.1% placed, 58.2% final; SLVT slice 9.3%,
                       top 8.4% of cells; gaps 5.904 um, channels 11.904 to
                       12.000 um
scan-shift             pass: slice 4 chains, top 28, longest 4,358; bad cases
                       fail
bist-netlist           pass: 0, 0x3f, 0x01 (slice 0) and 0x20 (slice 5);
                       20,845 test cycles; both bad cases flagged
check-reset-x          pass
ir-drop                met, estimates: at 1.25 times the workload slice 0.30%
                       VDD, 0.34% VSS; top 1.33%, 1.76%; both levels 1.63%,
                       2.10% (limit 3%)
check-ready-latency    pass: worst 4 cycles in every slice
bench-random           pass: reset, workload, mdport and slots from 4 seeds in
                       both simulators
bench-crossing         pass: the four runs at 4 seeds
flat-timing            every driver annotated; setup and hold met in both
                       modes (func setup +15.78 ps SS, hold +25.59 ps SS,
                       +6.14 ps FF; neighbouring slice clock pins 6.65 ps SS,
                       6.10 ps FF); fails its reference rule: the budget
                       register lies 2.53 ps (SS) and 3.71 ps (FF) from the
                       top's mean, rule 1.0 ps
=====================  ==========================================================

6. A start against a core reset
===============================

The boundary between a start that is taken and one that is refused when
``rst_n`` alone falls near the start's write was measured on the RTL of
c3232a7 in a throwaway build of the top testbench (N = 8, ``apb_clk``
10.07 ns), with the synchroniser model's arrivals held fixed. The fall of
``rst_n`` was swept from 8 ns before to 8 ns after the ``apb_clk`` edge at
which the write completes, in steps of 250 ps, with the reset held 16 ns,
and then in 50 ps steps at write phases of 0.025 to 0.975 ns after a
``clk`` edge. The offsets at which the outcome changes are given in the
following table, as the time from the write's edge to the fall of the pin
(negative where the reset falls first), with the write 0.375 ns after a
``clk`` edge.

======================================  ==================  ==================
Added arrival at the synchronisers      Refused up to       Taken from
======================================  ==================  ==================
none, or 1,000 ps at both               -0.5 ns             -0.25 ns
reset 0 ps, start 1,000 ps              +0.5 ns             +0.75 ns
reset 1,000 ps, start 0 ps              -1.5 ns             -1.25 ns
======================================  ==================  ==================

JOB_START and BIST_START gave the same boundaries. Over all write phases a
refused start was seen up to 0.95 ns before the pin fell and a taken one
up to 1.95 ns after it. A taken start read START_REFUSED 0 and a refused
one 1, no start ran after the reset, and no offset gave another outcome.
The interface's section 3.7 and the specification's section 8.2 gave
"more than one ``clk`` cycle after" and "before" as the bounds, which the
two skewed cases break. They now give more than two cycles after for a
refusal and more than one cycle before for a taken start. The sweep is not
part of the testbench, and the testbench checks neither bound.

7. Weaknesses
=============

* The model delays only synchronisers' first stages. Data held stable and
  qualified by a synchroniser (the job registers and the snapshot word) is
  not delayed, so a word taken before it settles would not be caught; the
  constraints bound those paths to one core cycle.
* Back-to-back reads sample STATUS at every second ``apb_clk`` edge.
* The reset-entry run drives the reset 1 ns after an edge and covers WINDOW
  and JOB_START writes, not reads, BIST_START or CLEAR_ERRORS.
* The model has late arrivals only, and no metastability that lasts more
  than one cycle.
