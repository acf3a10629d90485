.. ----------------------------------------------------------------------------
.. 2026-12-top-loop-mirror.rst  Two-row mirror and the top's clean route
.. ----------------------------------------------------------------------------

========================================
Two-row mirror and the top's clean route
========================================

1. Starting point
=================

On 43358c7 the top's detailed route left 11,284 violations, 10,360 of them in
the south channel at x = 50 to 100 um, where lane 0's part of the
distributor's loop meets lane 0's front end (run ``2026-12-top-west-rows``).
A cut of the routed database of that run at x = 83 um is crossed by 597
signal nets inside the 11.9 um channel, against about 550 horizontal
tracks: 246 between cells of lane 0's part of the loop and 250 between that
part and lane 0's front end. Every slice's copy of lane 0's open row (a
12-bit tile, a 3-bit row and a 32-bit mask) is compared with the head and
look-ahead slots' fields, so those fields run the whole length of the part.

Every trial below was made in a build folder of its own at 6 or 8 threads on
the slice views of 43358c7 (``so_slice2``), from the synthesized top of the
RTL named in its row.

2. Bit columns (dropped)
========================

Trial t12 put the registers of every compared bit (the six slices' mirror
bits and the slot and head copies) in a column of their own, held FIRM
through global placement, so that each comparison would stay inside its
column. The synthesized logic is not bit-sliced that way: at x = 25 um the
nets between cells of lane 1's part rose from 104 to 298, the first global
route overflowed 1,090 gcells (153 before), setup read -416.3 ps at SS and
the detailed route left 14,395 violations. The columns were not committed.

3. Two open rows a lane
=======================

A data slot closes the open row of every slice that it has no piece for
(specification 5.3, rule 1), so a lane never has more than two open rows,
those of the last data slot's two pieces. The distributor now keeps those
two rows a lane with their slices (bc4ab5f) instead of one row a slice. The
change is cycle-exact: a bench that runs the new and the previous
distributor side by side on the same inputs and compares every output in
every cycle passed 78 runs of about 30,000 cycles each, and caught a
previous distributor with a deliberate fault in 18 of 18 runs (bf0f4ce).
The 12 top tests pass at 6, 7 and 8 slices, and ``make
check-ready-latency`` gives 4 cycles in every slice. The synthesized top
changed as follows.

==========================  ========  ========
Figure                      43358c7   bc4ab5f
==========================  ========  ========
cells                       28,491    25,950
registers                   9,836     9,456
lane part of the loop, um2  410.7     217.7
loop's stretch, um          98.6      56.8
==========================  ========  ========

4. Trials on the new RTL
========================

The trials on bc4ab5f are given in the following table. Slack is the route
stage's after its repair on the global routes, setup at SS and hold at FF.

=====  ===================================  ===========  ======  ======  ========
Trial  Change                               First route  Setup   Hold    Router
=====  ===================================  ===========  ======  ======  ========
t13    the RTL alone                        4 gcells     +9.45   +6.16   193
t14    APB registers at the north           2 gcells     +3.12   +6.13   2,164
       channel's west end
t15    t14, placement density 0.8           0 gcells     +6.41   +6.04   48
t16    t15, narrow pins on M4 only          0 gcells     +4.99   +6.09   0
=====  ===================================  ===========  ======  ======  ========

In t13, 167 of the 193 violations lay in the north channel at x = 29 to 35
um, where the APB lines from their west-edge pins crossed lane 1's front
end to reach the register file behind it; the register file now stands at
the channel's west end. The 2,164 of t14 lay in the west region at y = 40
to 60 um, under lane 0's first data rows, which the tree, the hold cells and
the repairs had filled to 95 to 100% at the placement density of 0.85; at
0.8 that band ends at 85 to 93%. The 48 of t15 were all port pins on M6 at
the west edge, shorted by the grid's M6 straps, which are built after the
pins; the narrow pins now keep to M4 (bb0ce00).

The ECO stage now routes again the nets of any violation that the router
leaves, for up to three rounds, and stops if any is left. On t13 its rounds
went from 193 to 153, 165 and 114, and the stage stopped (08ad109).

5. Shift-mode hold
==================

The first final top of bb0ce00 met functional timing (setup +4.00 ps SS,
hold +10.71 ps FF in the flow's own extracted timing) but missed hold in
shift mode by 16.6 ps at SS and 26.2 ps at FF, on the APB inputs into the
APB registers, which shift mode clocks from ``clk`` through the clock mux
about 104 ps after the mean arrival that the port budgets count from. The
ECO stage now makes a second pass with the shift constraints, which repairs
hold only. At the functional hold margin of 6 ps that pass put 280 buffers
on paths that held by a few ps in shift mode and resized shared cells, among
them ``wr_ready``'s input buffer, and functional setup then missed by 50.8
ps at SS (trial t17), and by 52.4 ps at a margin of 0 (t18). The pass now
neither sizes nor rebuffers: each hold end under its margin gets a hold
buffer of its own ahead of its pin. At a margin of 0 one end read -0.07 ps
once extracted (t19); at 3 ps the final stage reads the figures below
(t20, 133 buffers, nearly all ahead of APB registers and the APB side of the
crossings). At 15 ps the buffers crowded the north channel's west end and
the router left 44 violations after three clean-up rounds (t21), so the
margin stays at 3 ps (c15cc00).

==========  ======  =======
Check       SS      FF
==========  ======  =======
func setup  +3.93   +207.02
func hold   +33.05  +10.72
shift hold  +22.93  +3.44
==========  ======  =======

6. Build and own checks on 4de02f3
==================================

Both levels were built in a clean clone of 4de02f3 (``make gds-slice
views-slice gds-top views-top``). The build folder was seeded with the
slice's stages of the build of 43358c7; every stage whose key matched was
kept (the slice's synthesis, placement, tree and route), the slice's ECO
and final stage ran again and gave the same GDS and views. The top's flow
reproduced t20's figures. The own checks on that build gave the following
results.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
check-layout           pass: slice 54.1% placed, 58.2% final; SLVT 9.3% of the
                       slice's cells, 7.4% of the top's; gaps 5.904 um between
                       slices, 11.904 to 12.000 um at the channels and ends
scan-shift-slice       pass: 4 chains, longest 4,358
scan-shift-top         pass: 28 chains, longest 4,358
bist-netlist           pass: memory test of every SRAM, 20,613 test cycles, and
                       the injected fault found; the bad case fails
check-reset-x          pass
ir-drop                met, estimates on the SRAMs' stated powers: at 1.25
                       times the workload's power, slice 0.30% VDD, 0.34% VSS;
                       top 1.76% VDD, 1.67% VSS; both levels 2.06% VDD, 2.01%
                       VSS (limit 3%)
flat-timing            fails: hold -0.52 ps func FF, -0.55 ps shift SS,
                       -8.86 ps shift FF (TNS -106.75 ps); 18 loaded drivers
                       without parasitics; setup met (func +23.24 ps SS);
                       neighbouring slice clock pins 7.56 ps apart at FF and
                       12.39 ps in shift at SS (plan 20 ps)
=====================  ==========================================================

Flat timing counts the port budgets from the mean clock arrival over every
register of the flat netlist, the slices' included, which lies 10 ps before
the mean over the top's own registers that the top alone uses (463.2 against
473.6 ps at FF), so input hold reads 10 ps worse there. The misses are the
APB inputs in shift mode and one LZ data input (``lz1_data[135]``) in
functional mode. The count of 18 drivers without parasitics matches
the three scan-out buffers of each slice copy in the check's list of
unannotated drivers, whose nets reach the top's scan hops.


7. Sign-off runs
================

The slice's whole sign-off run on 4de02f3 (``signoff run -j 6 --record
signoff/junco_slice.toml``, 81 minutes) ends in SIGNOFF PASS with 28
checks. Its layout is that of 43358c7, stage for stage, and so are its
figures: func setup +29.2 ps SS, hold +7.0 ps FF, 66,880 cells, 35.60 mW.

The top's whole sign-off run on 4de02f3 was started beside the slice's
and was stopped by the machine's memory limit after its placement check;
run alone, it passed every check up to its DRC windows except three. The
slack check missed shift hold at FF by up to 3.14 ps on nine APB
registers, where the flow's own timing read +3.44 ps; the RTL check failed
under its 'tool:' row (below); and four checks failed only because a
pending row stood under which nothing failed any more (routing, LVS,
parasitics, electrical). The shift pass's margin at the top is now 10 ps
(25233f3). That run was stopped in its DRC windows when 25233f3 replaced
its layout.

In that run every register that the RTL check found different (316) or
unmatched (144), and every one found on one side only (56 and 56), belongs
to an unpacked array of vectors whose low index is not 0:
``u_md_port.entry_word``, the write port's ``line_q`` and ``out_line``,
``u_md_port.out_word``, ``md_base_pipe`` and ``base_pipe`` (its
``rtl/points.txt``). The check names their bits from 0 and the netlist keeps
the declared index. Its 25 undecided registers (mapper, port, mirror and
lane-stage bits) are points that its SAT sweep, at 100 conflicts, did not
settle. The equivalence check of the same run proves the final netlist
equal to the RTL.

Flat timing on the layout of 25233f3 (``make flat-timing``) meets setup in
both modes and functional hold (+0.22 ps at FF), and misses shift hold by
1.97 ps at SS and 1.56 ps at FF on seven APB ends; the 18 drivers without
parasitics remain.

The top's whole sign-off run on 99f406c, on the layout of 25233f3
(``signoff run -j 6 --record signoff/junco_drw.toml``, 81 minutes, run
alone), passes 27 checks and ends in SIGNOFF FAIL on ``levels`` ("junco_slice:
no run of its own has judged this GDS": the slice's run on 4de02f3 judged
the same GDS in another build folder) with ``rtl`` open under its 'tool:'
row. Its figures are given in the following table.

==========================  =================================================
Figure                      Top, 99f406c
==========================  =================================================
func setup, ps              +8.1 SS, +137.1 TT, +206.8 FF
func hold, ps               +32.8 SS, +20.9 TT, +9.2 FF
shift hold, ps              +19.9 SS, +9.9 TT, +2.9 FF
router violations, DRC      0, 0
clock latency, skew         780 ps SS, 41.6 ps; port registers 18.7 ps
coverage                    lines 99.36%, branches 98.85%
mutants                     27 of 30, 16 of 20
IR at the workload          0.45% (3.16 mV), estimate; power 21.48 mW
cells                       25,950 synthesized, 41,342 placed
==========================  =================================================

The verdict lines of the two runs read::

    SIGNOFF PASS junco_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL junco_drw (not signed off): 27 passed; failed: levels; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail junco_slice: no run of its own has judged this GDS; see 'signoff help levels'

Three mutants of the whole draw survived, one of them in the new mirror
(``u_distributor.g_mirror[1].a_slice[1]`` stuck at 1): the sign-off bench
does not see lane 1's row 0 piece recorded in the wrong slice, while the
comparison bench of the distributor catches such faults. It is listed; the
bench was not changed in this run.

After the top's run, the slice's whole run was made in the same build
folder on 99f406c (``signoff run -j 7 --record signoff/junco_slice.toml``,
76 minutes): SIGNOFF PASS, 28 checks, with the same figures as on 4de02f3.
A run of the top's levels check alone then passes (``signoff run --only
levels``; a partial run, which is no sign-off)::

    SIGNOFF PASS junco_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 15 s

``make handoff-top`` on that build stops at its layout read-back: the top's
abstract LEF reaches 0.023 um below the die (bounding box from y = -0.023
um against SIZE 936.48 BY 233.184 at the origin). Not yet traced.

8. Not done
===========

* The top's whole run has not been repeated after the slice's run in its
  build folder (below), so the top has no verdict with a passing levels
  check.
* Flat timing still misses shift hold on the APB inputs and lacks the
  parasitics of 18 scan-out drivers.
* The top's clock tree is the flow's own; neighbouring slice clock pins lie
  within 12.4 ps, inside the plan's 20 ps, so no tree of the project's own
  was built.
* The one-cycle ingress, the slice's pin plan and the two-row mirror have
  had no plan review of their own; the mirror rests on the cycle-exact
  comparison.
* ``make bench-random`` was not run on this RTL.
