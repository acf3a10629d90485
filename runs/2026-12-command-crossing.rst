.. ----------------------------------------------------------------------------
.. 2026-12-command-crossing.rst  Commands crossing to the core as one word
.. ----------------------------------------------------------------------------

==========================================
Commands crossing to the core as one word
==========================================

1. Fault
========

The three command toggles (job, memory test, clear) crossed from
``apb_clk`` to ``clk`` each on its own synchroniser bit, and the APB ready
flag on another, and the core acted on each bit in the cycle in which it
arrived. The constraints bound every path into the first stages to 1,000
ps, not their skew, and a first stage that samples a changing input may
resolve either way, so bits that change on one ``apb_clk`` edge can be
taken two ``clk`` edges apart. Two failures follow on the RTL of e4d5fc9:

* ``CONTROL`` written with CLEAR_ERRORS and JOB_START while a job runs can
  reach the core as the start one cycle before the clear. The start is
  refused, the clear then clears START_REFUSED, and STATUS reads 0x1 in
  place of 0x101. With BIST_START, which the core delays by one cycle, a
  two-edge split does the same.
* An APB reset after an odd number of starts returns the job toggle to zero
  on the same ``apb_clk`` edge as the ready flag falls. The ready flag had
  one stage fewer than the toggles, which covered a split of one edge only.
  At a two-edge split the core saw the toggle fall while still armed and
  started a job with the cleared job registers.

2. Repair
=========

``drw_cdc`` now takes the three toggles and the ready flag as one word,
and only a word that it has read in three successive ``clk`` cycles
(70bb544). The bits of one ``apb_clk`` edge arrive within two ``clk``
edges of each other, and ``apb_clk`` edges lie 10 ns apart, so no mix of
two edges is ever taken. Commands written together reach the core in one
cycle, where the job control applies the clear before the start, and an
APB reset reaches it as the ready flag and the zeroed toggles together.
The settling count after a core reset grows from three to five cycles to
cover the word's two cycles. Commands reach the core two ``clk`` cycles
later than before, which moves the bounds of a start against a core reset
(section 4).

3. Tests
========

Two crossing runs were added to the testbench from the interface's rules,
in the build with the synchroniser model (``make bench-crossing``, seeds 1
to 4). The model lets a test pin each bit's delay, and the runs place the
``apb_clk`` edge that launches the bits 1 to 9 ps (in one case type -12 to
+12 ps) before a ``clk`` edge, with the early bit at 0 ps and the late one
at the full bound, so that both first stages sample inside their windows.
Each run counts the two-edge splits that it produced and fails when there
are none. The results are given in the following table.

=====================  ==============================  ==============================
Run                    e4d5fc9                         70bb544
=====================  ==============================  ==============================
crossing_clear_start   fails at every seed, 23 to 31   passes, the same splits
(96 cases)             lost refusals, 9 to 18
                       two-edge splits a seed
crossing_apb_reset     fails at every seed, 7 to 12    passes, 7 to 13 two-edge
(64 iterations)        starts never written, 10 to 14  splits a seed
                       two-edge splits a seed
=====================  ==============================  ==============================

Every lost refusal had the start taken at least one edge before the clear
(two where the start was BIST_START), and every bad APB reset a two-edge
split between a toggle and the ready flag. The earlier crossing runs pass
on both RTLs. The ``apb`` and ``reset`` runs pass at seeds 1 to 4 on
70bb544.

4. A start against a core reset
===============================

The boundary between a start that is taken and one that is refused when
``rst_n`` alone falls near the start's write was measured again as in run
``2026-12-status-crossing``, section 6, on the RTL of 70bb544 (throwaway
sweep in the top testbench, ``apb_clk`` 10.07 ns, the synchroniser model's
arrivals held fixed, ``rst_n`` held 16 ns, 4,170 cases for each of the
four arrival cases, JOB_START and BIST_START alike). The offsets are given
as the time from the write's ``apb_clk`` edge to the fall of the pin, at a
write 0.375 ns after a ``clk`` edge and over all write phases.

======================================  ===============  ==============  ====================
Added arrival at the synchronisers      Refused up to    Taken from      All phases, refused
                                                                         up to / taken from
======================================  ===============  ==============  ====================
none, or 1,000 ps at both               +1.5 ns          +1.75 ns        +1.95 / +1.05 ns
reset 0 ps, start 1,000 ps              +2.5 ns          +2.75 ns        +2.95 / +2.05 ns
reset 1,000 ps, start 0 ps              +0.5 ns          +0.75 ns        +0.95 / +0.05 ns
======================================  ===============  ==============  ====================

Each boundary lies two ``clk`` cycles later than on c3232a7, the time the
word takes. No start was lost, none was both taken and refused, and none
ran after the reset. So a start whose write completes after ``rst_n``
falls is always refused, and one whose write completes more than three
cycles before it is always taken. The interface, section 3.7, the
specification, section 8.2, and the integration notes, section 4.2, now
give these bounds in place of two cycles after and one before.

The latency of ``STATUS`` was measured by a new testbench run,
``status_latency`` (8 seeds, back-to-back reads and reads at random
spacing, the time counted to the setup phase of the first read that shows
the new state). The largest values are given in the following table, with
the bounds that the documents now give and that the run checks.

=============================================  ===========  ===========
Case                                           Largest      Bound
=============================================  ===========  ===========
a change in the core, a word in flight         84.8 ns      100 ns
``apb_rst_n`` rises, first state shown         84.5 ns      100 ns
``rst_n`` falls, ``CORE_IN_RESET`` reads 1     73.0 ns      100 ns
``rst_n`` rises, ``CORE_IN_RESET`` reads 0     128.9 ns     200 ns
=============================================  ===========  ===========

5. A start at the first word of a core reset
============================================

The new ``start_after_reset`` run writes a JOB_START or BIST_START on each
``apb_clk`` edge after ``rst_n`` alone falls, with no command toggle set.
A start that completes on the edge at which the APB side takes the
first word showing the core in reset is read as ready, so its toggle flips,
and is refused one edge later, when the toggle returns to zero. The word's
acknowledge reaches the core on the ``u_link_sync`` synchroniser, ahead of
the toggle's word, so the core sees the reset shown, the toggles at zero
and leaves reset service, then takes the flip as a start and the return as
a second one::

    ERROR: ... JOB_START completing at edge 3 after rst_n falls, 0 edges from
    the first snapshot's take: taken twice and refused, STATUS 00000101

At seed 1 it failed 16 times on 70bb544 and twice on e4d5fc9, so the race
is older than the command word, which widens it by the word's two cycles.
The cure is the same as in section 2, taking the snapshot acknowledge into
the steady word with the toggles and the ready flag, and needs another
layout pass. It was not made here. The run stays in as a listed miss, and
the documents give the defect. The procedure of polling ``CORE_IN_RESET``
from 10 ``apb_clk`` cycles after the release was never refused in 2,000
runs of ``status_latency`` (8 seeds), since the word arrives within 100 ns
of the fall.

6. Layout
=========

Only the top holds ``drw_cdc``. The slice's synthesis reran on the changed
RTL list, gave the same netlist and left every later slice stage unchanged.
The top was laid out again from synthesis with the flow's settings of
788290a (8 threads). The flow's figures are given in the following table.

=========================  ==========  ==========
Figure                     788290a     70bb544
=========================  ==========  ==========
overflowing gcells         0           0
router violations          0           0
func setup SS, ps          +20.24      +16.52
func hold SS / FF, ps      +34.54 /    +32.44 /
                           +10.29      +10.14
shift hold FF, ps          +10.29      +9.98
top cells, final           39,597      40,752
SLVT share of top cells    7.6%        8.6%
flat func setup SS, ps     +20.24      +15.83
flat hold SS / FF, ps      +25.59 /    +25.59 /
                           +6.14       +6.14
=========================  ==========  ==========

7. Release run on 863cdf7
=========================

In a clean clone of 863cdf7 with an empty build folder, ``make -k
signoff-layouts check-signoff-sources`` rebuilt both levels (8 threads a
stage). The slice's final DEF equals 788290a's and the top's that of the
trial above. The slice's whole run (``signoff run -j 4 --record``) and the
top's were then started side by side, with the own checks beside them,
against the makefile's order, to save time:

* The first top run was killed by the kernel for memory 8 minutes in, with
  the slice's run and the own checks beside it. The own checks were
  stopped and run again later.
* The second top run (``-j 8 --record``) ended in SIGNOFF FAIL on levels
  alone, since the slice's report did not exist yet.
* The third (``-j 12 --record``), started 9 minutes before the slice's run
  ended, failed in the same way. The command takes the slice's run when the
  top's run starts, so the levels check found no run of the slice and the
  power check counted the top's logic alone (21.04 mW, IR 0.42% VDD and
  0.40% VSS, against 234.5 mW and 0.66% with the slices on 788290a).

::

    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS junco_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail junco_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL junco_drw (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's other checks pass: func setup +17.1 ps SS, +145.6 TT, +212.6 FF,
hold +34.3 ps SS and +9.2 ps FF, shift hold +34.3 ps SS and +6.6 ps FF,
0 router violations, DRC and LVS clean, coverage 99.38% of lines and
98.87% of branches, mutants 29 of 30 and 17 of 20 with the survivors of
788290a (27, 96, 98, 108). The slice's run gives the figures of 788290a
again, but for the workload's timing (start 435 ns, end 3,434 ns) and
``bench_eviction_raw_tiles_pass1`` (115, was 100), which the later command
moves; its figures are recorded in ``runs/signoff.csv``. The top's rows
there are left at 788290a's, since this run's power leaves out the slices.
The top must be run whole once more after the slice, which was not done in
this pass and is listed in ``signoff/pending``.

The own checks, ``make -k signoff-own`` in the same build, all pass:
flat timing (func setup +15.83 ps SS, hold +25.59 ps SS and +6.14 ps FF,
budget reference within 0.9 ps of the mean), check-layout (top SLVT 8.6% of
cells, end regions +266.1, +295.5 and +29.0 um2), scan shift of 4 and 28
chains (top chains 2,363 to 2,364), bist-netlist (20,845 cycles, both bad
cases flagged), reset-x, ir-drop at 1.25 times (both levels 1.93% VDD and
2.08% VSS, estimates), ready latency 4, bench-random and bench-crossing
(24 runs). Flat timing gives the slice clock pins 0 and 1 22.93 ps apart
at SS (16.56 ps at FF) against the plan's 20 ps, listed in
``signoff/pending``. ``make handoff`` writes both levels' views and reads
them back. The top's model read-back prints a worst output slack of
-131.48 ps at SS on ``scan_out[23]``, a shift-mode port that it times
against the 1 ns ``clk`` with ideal clocks and no port delays, as the
-24.94 ps of 788290a was. The manifests name 863cdf7 as dirty only because
the run's own outputs (pictures and ``runs/signoff.csv``) changed the tree.

The ``status_latency`` run was not part of this build's own checks; it ran
on 66a8876's testbench and 70bb544's RTL (8 seeds of 1,000 iterations, and
seed 1 of the default 48 after the merge).

8. Not run or not checked
=========================

* The model delays only the synchronisers' first stages and resolves a
  window sample in one cycle. It has no metastability that lasts longer.
* The three-cycle rule rests on ``apb_clk`` edges lying more than four
  ``clk`` cycles apart. A faster ``apb_clk`` is outside the specification
  and was not simulated.
* The testbench's ``bist`` run still takes a refused BIST_START without
  START_REFUSED as a note, not an error.
* CI (``.ci/run``) was not run on these commits here.
* The top's whole sign-off run after the slice's, which would sign the top
  off, was not made.
