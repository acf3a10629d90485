.. ----------------------------------------------------------------------------
.. 2026-12-release-2.rst  One sign-off run of both levels and the top's bottom row
.. ----------------------------------------------------------------------------

=========================================================
One sign-off run of both levels and the top's bottom row
=========================================================

1. Release run on c3232a7
=========================

Both levels had been signed off on the layouts of 02e4279 in separate whole
runs (run ``2026-12-status-crossing``). ``make -j2 -k signoff`` was then run
in a clean clone of c3232a7 with an empty build folder, 8 threads a stage.

Its first start lost the slice's sign-off run to the memory limit 25
minutes in, while a CI run and a testbench build ran beside it, and was
stopped. The second start reused the layouts built by the first, which
equal those of 02e4279. The slice's whole run ended in SIGNOFF PASS with
the record check comparing every figure against the committed ones::

    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS junco_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's whole run passed every check that it finished (lock, size,
structure, crossings, design, placement, equiv, grid, bench, electrical,
slack, corners, coverage, macros, rtl, power, gatesim, exceptions, clocks,
constrained, sdc) and was stopped by hand after 30 minutes, when memory ran
short beside the next run of section 3, whose top layout replaces it. The
own checks gave the figures of the status crossing's run record, flat
timing failing its reference rule alone.

2. The top's bottom row
=======================

The top's rows started on the die's lower edge. That row's VSS rail, the
grid's vias on it up to M5 and its cells' gate cuts reached up to 0.023 um
below the die in the final GDS of c3232a7 (every layer's shapes read in
KLayout), so the hand-off's layout read-back of the top failed. The top's
floorplan now removes the rows whose lower edge is the die's (788290a). An
earlier trial that took the row out (run ``2026-12-release-1``, t31) left
193 router violations; on the current top the layout is clean, as the
following table gives (flow summaries, 8 threads, on the slice of c3232a7).

=========================  ==========  ==========
Figure                     c3232a7     788290a
=========================  ==========  ==========
overflowing gcells         0           0
router violations          0           0
func setup SS, ps          +15.78      +20.24
func hold SS / FF, ps      +35.15 /    +34.54 /
                           +11.56      +10.29
shift hold FF, ps          +10.58      +10.29
top cells, final           42,622      39,597
SLVT share of top cells    8.4%        7.6%
shapes below the die       up to       none
                           0.023 um
=========================  ==========  ==========

The supply feed points under the bumps are unchanged (``make
check-signoff-sources``).

3. Release run on 788290a
=========================

``make -j2 -k signoff`` was run in a clean clone of 788290a with an empty
build folder, 8 threads a stage. The top run of section 1 went on beside
it for its first 22 minutes. The slice's final DEF equals that of
the run on c3232a7, and the top's that of the trial of section 2.

The slice's whole run ended in SIGNOFF PASS with every recorded figure
equal, as on c3232a7::

    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS junco_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's new layout moves its recorded figures (cell area, core area,
slack, power, wire length, endpoints), so its run under ``make`` would have
failed its record check alone. That run was stopped 30 s in, and the top's
whole run was made by hand in the same build with ``signoff run -j 12
signoff/junco_drw.toml --record`` (68 minutes, 4,049 s of them in DRC),
which wrote the 35 figures into ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 4049 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS junco_drw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of both runs are given in the following table (sign-off
reports).

==========================  ==============================  ==============================
Figure                      Slice                           Top
==========================  ==============================  ==============================
func setup, ps              +29.2 SS, +122.0 TT, +167.2 FF  +24.8 SS, +155.9 TT, +225.0 FF
func hold, ps               +19.4 SS, +14.1 TT, +7.0 FF     +34.3 SS, +20.0 TT, +10.3 FF
shift hold, ps              as func                         +33.3 SS, +20.0 TT, +4.5 FF
router violations, DRC      0, 0                            0, 0
coverage                    lines 99.83%, branches 99.52%   lines 99.37%, branches 98.87%
mutants                     29 of 30, 18 of 20              29 of 30, 17 of 20
clock latency, skew         268 ps SS, 34.0 ps              754 ps SS, 33.7 ps
power                       35.60 mW                        234.46 mW with the six slices
IR at the workload          0.20% (estimate)                0.66% (estimate)
==========================  ==============================  ==============================

The top's surviving mutants are those of the status crossing's run record
(27, 96, 98 and 108). Shift hold at FF is 3.0 ps below the earlier top's
+7.5 ps, and the flow read +10.29 ps there.

4. Own checks
=============

The project's own checks of the run on 788290a gave the following results.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
check-layout           pass: slice 54.1% placed, 58.2% final; SLVT 9.3% of the
                       slice's cells, 7.6% of the top's (5.8% of its area);
                       gaps 5.904 um between slices, 11.904 to 12.000 um at
                       the channels and ends
scan-shift             pass: slice 4 chains, top 28 chains, longest 4,358; the
                       three bad inputs fail on the ports they break
bist-netlist           pass: plain test (BIST_RESULT 0), fault in every 256x64
                       macro (0x3f), in slice 0's stage A SRAM (0x01) and in
                       slice 5's metadata SRAM (0x20), 20,845 test cycles each;
                       both bad cases flagged
check-reset-x          pass
ir-drop                met, estimates on the SRAMs' stated powers: at 1.25
                       times the workload, slice 0.30% VDD, 0.34% VSS; top
                       1.46% VDD, 1.67% VSS; both levels 1.76% VDD, 2.01% VSS
                       (limit 3%)
check-ready-latency    pass: worst 4 cycles in every slice
bench-random           pass: reset, workload, mdport and slots from 4 seeds in
                       both simulators
bench-crossing         pass: the four runs at 4 seeds
flat-timing            pass: func setup +20.24 ps SS, hold +25.59 ps SS and
                       +6.14 ps FF in both modes, the worst hold inside the
                       slices; every loaded driver annotated; the register
                       from which the port budgets count lies within 0.01 ps
                       of the top's mean on both clocks at both corners;
                       neighbouring slice clock pins 9.68 ps at SS, 14.09 ps
                       at FF (plan 20)
=====================  ==========================================================

Flat timing's reference rule, which failed on every earlier top layout
(2.53 ps at SS, 3.71 ps at FF on 02e4279), passes on this one, whose
port registers also lie closer to the mean (farthest 15.89 ps at SS, against
26.50).

5. Hand-off
===========

``make -k handoff`` in the same build wrote both levels' views, read each
back in a second tool and wrote both lists (8 threads)::

    layout read-back of junco_slice: LEF and GDS top junco_slice, 147.168 x 209.28 um, 2847 pins (2 supply) on the netlist's 2845 port bits
    build/handoff/slice/manifest.json: junco_slice at 788290a0aa77 (clean)
    layout read-back of junco_drw: LEF and GDS top junco_drw, 936.48 x 233.184 um, 1481 pins (2 supply) on the netlist's 1479 port bits
    build/handoff/top/manifest.json: junco_drw at 788290a0aa77 (clean)

The top's model read-back gives a worst output slack of -24.94 ps at SS
(+372.78 at TT, +588.19 at FF). That read-back times the views with the
port clocks ideal and zero delays on every port, so an output's slack
there is the period less the whole clock-to-output time through the top's
clock tree of about 0.73 ns at SS, where the block's output budgets count
from the mean clock latency instead. The read-back checks only that the three views link and
fall in corner order.

6. Not run
==========

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone) passed on
c3232a7 and again on 788290a.
