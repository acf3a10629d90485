.. ----------------------------------------------------------------------------
.. 2026-12-slice-signoff-1.rst  First whole sign-off run of the slice
.. ----------------------------------------------------------------------------

=====================================
Slice sign-off, whole run 1
=====================================

1. Run
======

``signoff run signoff/junco_slice.toml -j 4 --record`` ran whole on the
routed slice of ``build/flow`` (the layout of run ``2026-12-slice-route-3``,
rebuilt by the flow of commit 920fe17 with an identical DEF), with the RTL of
855d8ab. It took 107 minutes, most of them in the clock and constraint
audits of every port path, one mode a session at the slow corner.

2. Verdict
==========

The verdict line was the following.

::

    SIGNOFF FAIL junco_slice (not signed off): 25 passed; failed: clocks;
    open: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

Every check passed but two. The clocks check passed all ten of its items and
failed only on its pending row, which had been written because the check
had timed out in an earlier run and which no longer held. The gate
simulation failed 2 of its 24 runs, as its pending row said: ``mdport`` and
``slots`` from random starts, through the testbench memory model's bug
that commit 056414d fixes. Both rows have since been removed, and a second
whole run was started.

3. Figures
==========

The main figures of the run are given in the following table.

==============================  ==================================================
Item                            Result
==============================  ==================================================
Setup, func, SS / TT / FF       +19.8 / +117.5 / +168.9 ps
Hold, func, SS / TT / FF        +18.5 / +13.3 / +7.5 ps
Setup, shift, SS                +4,686.8 ps
Clock latency, skew, slew       267 ps (SS), 26.4 ps, 33.0 ps (TT, limit 60)
Port registers                  within 14.8 ps of the mean (limit 50), 1,431 registers
Router violations, DRC          0, 0 (258 rules)
LVS                             0 shorts, 0 of 82,849 nets open
Static IR drop                  0.21% VDD, 0.26% VSS (share 0.5%)
Power, workload                 32.3 mW (SRAMs by their Liberty)
Coverage                        99.8% lines, 99.5% branches
Mutants                         28 of 30, control 18 of 20
Cells, utilization              80,760 placed, 57.2% of the core
==============================  ==================================================

These lines of the report show the clock items.

::

    PASS  clocks port_skew/func/SS/clk  0.014753 ns (at most 0.05), 0 of 1431 port registers over
    PASS  clocks slew/func/TT           33.033 ps (at most 60), 0 of 16808 pins over
    FAIL  clocks pending/*              nothing fails under the pending row junco_slice:clocks

4. Not checked here
===================

ASAP7 has no LVS deck, so the LVS check traced the GDS's metal and vias to
the cells' pins and extracted no device. The SRAMs are black boxes with no
layout, taken as their LEF pins. Power and IR rest on the SRAMs' typical-only
view and are estimates.

5. Second whole run
===================

The same command ran whole again at commit 800bca4, on the slice rebuilt by
that commit's flow (DEF and GDS identical to the first run's), with the
testbench fix of 056414d and no pending row for the slice. Its verdict line
was the following.

::

    SIGNOFF PASS junco_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The gate simulation passed all 24 runs (both netlists, three random starts
and all ones), the clocks check its ten items, and every figure equalled the
first run's. The run took 104 minutes.

