.. ----------------------------------------------------------------------------
.. 2026-12-power-2.rst  Peak power and static IR drop, routed slice
.. ----------------------------------------------------------------------------

=============================================
Peak power and static IR drop, run 2
=============================================

Every figure in this record is an estimate. Power is counted at the typical
corner (TT, 0.7 V, 25 C), the SRAMs have a typical-only Liberty model, and the
margin load rests on the stated SRAM estimates of 4.0, 2.5 and 1.5 mW.

1. Run
======

The slice is the final routed database of ``build/flow/slice`` with its
extracted SPEF. No final top database was built, because the top's global
route overflowed (GRT-0116) on every attempt. The top was therefore taken
after its clock tree (``top/cts/cts.odb``), with wire loads estimated from
placement, and read with the slice's routed views. The steps were::

    make power-activity
    make power-estimate ir-drop POWER_TOP_DB=<top>/cts/cts.odb \
      POWER_TOP_NETLIST=<netlist written from it> POWER_TOP_SPEF=

The activity came from the workload run on seed 1 (sustained window 428 to
3427 ns, 64.00 B a cycle). The renaming found every slice register and clock
gate and 15,019 of 15,309 top registers, and 99.0% of the top's nameable pins
were annotated.

2. Peak-power table
===================

The peak-power table of each level is given below in mW. The slice is counted
under the scope of slice 5, which draws the most of the six in the workload
run, so the top's total, six times that slice, is an upper bound.

=========================  ========  =========  =======  =====  ======  ======  ==========  ==========
Level                      Internal  Switching  Leakage  Clock  Macros  Total   Macros      Total
                                                                                (estimate)  (estimate)
=========================  ========  =========  =======  =====  ======  ======  ==========  ==========
``junco_slice`` (slice 5)  14.37     9.52       0.05     4.70   11.29   39.93   12.00       40.64
``junco_drw``              23.12     22.28      0.07     9.79   240.64  295.90  244.93      300.19
=========================  ========  =========  =======  =====  ======  ======  ==========  ==========

The six slices draw 37.16, 37.71, 38.64, 38.94, 39.86 and 39.93 mW. The clock
column now holds the trees (4.70 mW a slice against 0.51 before them).

3. Static IR drop with the planned grid
=======================================

The drop of each level, in percent of 0.7 V, is given in the following table.

=====  ===========  ====  =========  =======  ======  =======
Level  Load         Net   Power mW   Drop mV  Drop %  Share %
=====  ===========  ====  =========  =======  ======  =======
slice  workload     VDD   39.9       1.79     0.26    0.500
slice  workload     VSS   39.9       2.36     0.34    0.500
slice  margin       VDD   50.8       2.24     0.32    0.625
slice  margin       VSS   50.8       2.95     0.42    0.625
top    workload     VDD   295.9      10.20    1.46    1.900
top    workload     VSS   295.9      14.70    2.10    1.900
top    margin       VDD   375.2      12.80    1.83    2.375
top    margin       VSS   375.2      18.50    2.64    2.375
=====  ===========  ====  =========  =======  ======  =======

The top misses its share on VSS at both loads, and slice and top together
give 2.44% against 2.4% and 3.06% against 3%. The worst VSS node lies in the
north-east corner at (914.4, 218.2) um, and the worst VDD node in the
south-east corner at (913.7, 21.9) um.

4. Cause
========

The bump map starts 25 um from the west and south edges, so its last column
lies 47.6 um from the east edge and its last row 54.5 um from the north edge.
In the checkerboard each corner has a bump of one net only. The nearest VSS
bumps of the north-east corner are 99 and 101 um away, and the east region
draws 5.8 mW within 23 um of the east edge. The west end, which placed the
worst node in run 1, draws 3.3 mW within 40 um of its edge in this layout.

The drop is spread in M8 and M9. With M8 and M9 made ideal the worst drop
falls from 10.2 and 14.7 mV to 2.5 and 2.4 mV, and with M7 at half its
resistance only to 9.2 and 12.9 mV. Each net has a 1.6 um strap every 10 um
on those layers, 16% of the area, about 2.2 ohm a square. M7 is already at
the widest width that the technology allows (0.544 um), and M7 is the top's
last routing layer.

5. Fix
======

The grid variants below were laid by ``flow/pdn.tcl`` on the same placed top
with the same instance powers, so that only the grid differs. The figures are
the top's drop in percent at the workload (wl.) and at the margin load (mar.).

====================================  ========  ========  ========  ========
Grid                                  VDD wl.   VSS wl.   VDD mar.  VSS mar.
====================================  ========  ========  ========  ========
planned (1.6 um straps every 10 um)   1.46      2.10      1.83      2.64
straps of 2.0 um every 10 um          1.26      1.79      1.59      2.24
bump map centred on the die           1.51      1.57      1.91      1.99
straps of 1.4 um every 5 um           1.00      1.41      1.25      1.79
====================================  ========  ========  ========  ========

The rules allow no M8 or M9 strap wider than 2 um, and a 2 um strap leaves
the top 6% under its share. Centring the bump map changes the package. The
5 um pitch halves the spreading resistance at no cost in routing, since no
signal runs above M7. It was built through the floorplan, placement and clock
tree of a top run of its own, where the bump check passed, ``make ir-drop``
passed, and the top's drop was 1.10% (VDD) and 1.38% (VSS), 1.39% and 1.74%
at the margin load (1.36% and 1.72%, 1.71% and 2.16% for both levels).

A later top, placed with its end units spread at a lower density (299.6 mW),
gave the results in the following table with its own activity and with both
grids laid on it.

=====================  ========  ========  ========  ========  ===========
Grid                   VDD wl.   VSS wl.   VDD mar.  VSS mar.  Both, VSS
=====================  ========  ========  ========  ========  ===========
planned                1.49      2.03      1.87      2.56      2.37, 2.98
straps of 1.4 um / 5   0.99      1.34      1.25      1.69      1.68, 2.11
=====================  ========  ========  ========  ========  ===========

In that layout the node of slice 5 alone reaches 1.81% on VSS with the planned
grid and 1.13% with the new one, since slice 5 draws the most and stands
beside the north-east corner.

6. Checks on bad inputs
=======================

Each check was run once on a bad input, and each stopped, as the following
table shows.

=================================  =========================================
Input                              Result
=================================  =========================================
top database missing               ``missing input``, make fails
bump map missing                   ``missing input``, make fails
top netlist missing                no rule to make the netlist, make fails
top share of 0.01%                 every top and both-level row missed, fails
=================================  =========================================

7. Not checked
==============

* The top was not routed, so its wire loads are placement estimates and its
  figures will move once a final top exists.
* A first top run with 1.5 um straps every 5 um stopped at global routing
  like the other top runs (GRT-0116, overflow on M2, M4 and M6, M7 at 27%).
  The run with 1.4 um straps was taken to the clock tree only. No DRC or
  sign-off run was made on the new straps.
* Only the typical corner was analysed. Current density was not checked.
* The slices are single loads in the top's analysis, so the two levels' drops
  are added worst to worst.
