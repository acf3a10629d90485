.. ----------------------------------------------------------------------------
.. 2026-12-top-place-2.rst  Top placement: seeded unit areas and timing repair
.. ----------------------------------------------------------------------------

====================================================
Top placement, run 2: seeded areas and timing repair
====================================================

1. Seeded unit areas
====================

The areas of ``2026-12-top-place-1`` are kept, but as starting places. The
floorplan puts every cell of a unit at a random point of its area (drawn
with a fixed seed), and every other cell at the mean place of its seeded
neighbours. The first global placement starts from these places, and the
timing-driven pass now goes on from the first one (``-skip_initial_place``)
instead of placing anew, which would undo the seeds. The seeded cells are
off their rows until global placement, so the top's power grid is checked
after detailed placement only.

The setup WNS rose from -1229.7 ps (baseline) to -537.2 ps, and the ingress
units, distributor and write port each stayed on their own side of the die.
The worst paths now ran through the top's own pipeline registers, which had
been seeded next to their sources and were left there. The BIST command
stage of slice 5 stood in the west strip and its output crossed both channels
on its way to slice 5 (-537.2 ps). The second stage of the metadata base
pipeline stood at the west end, so the hop to its third stage at x = 776 um
took a whole cycle (-435.1 ps).

2. Pipeline seeds
=================

The registers of the pipelines that cross the strip are now seeded at their
share of the way from source to sink: the per-slice copies of the busy
lines, BIST commands, done and fail flags, the job register pipelines to the
east end, the east end's empty flag, the slice reset pipelines, and the taps
of the stall tree. The control units (job control, APB, CDC, BIST and the
resets) are seeded in the middle of the west strip.

The WNS fell to -1071.8 ps. The slew buffers of ``repair_design`` do not
look at which load is late, and several long nets were buffered as chains
that ran along a channel and came back. On the worst path, from the APB
window register to ``job_window``, a chain ran 150 um east along the south
channel and back before the next gate of the job control::

      268.8  u_job_control/_496_/A1                (8.4, 112.9)
      537.6  u_job_control/load_slew19993/A        (140.1, 8.1)
      594.2  u_job_control/load_slew19994/A        (158.6, 7.8)
      838.4  u_job_control/_497_/A                 (6.8, 113.1)
     1085.2  u_job_control/load_slew20056/A        (154.7, 219.0)
     2019.3  u_job_control/job_window[12]$_SDFFE_PP0P_/D  (62.4, 218.7)

3. Timing repair at placement
=============================

The top now runs ``repair_timing -setup`` after ``repair_design`` and
before detailed placement, which buffers the late nets again by their
timing. The slice's placement is unchanged. The WNS rose to -427.3 ps and
the TNS to -8.5 ns. The worst path was still the one into ``job_window``,
whose logic lay in the west strip and both channels, because the job
registers had moved out toward the mappers of both lanes.

4. Results
==========

The figures of the three runs are compared in the following table. The
crossing and reset changes of 96e01a0 reached the top RTL during these runs,
hence the register counts.

=============  ==========  ===============  ===============
Figure         Seeds       Pipeline seeds   Timing repair
=============  ==========  ===============  ===============
Setup WNS ps   -537.2      -1071.8          -427.3
Setup TNS ns   -80.2       -237.5           -8.5
Hold WNS ps    -8.2        -7.7             -7.8
Registers      14,457      14,460           14,460
Design area    187,921     187,825          187,556
=============  ==========  ===============  ===============
