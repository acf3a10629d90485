.. ----------------------------------------------------------------------------
.. 2026-12-first-placement.rst  First placement of both levels
.. ----------------------------------------------------------------------------

====================================
First placement of both levels
====================================

1. Run
======

The first full RTL was synthesized at the slow corner and taken through the
floorplan, power grid, scan swap, global placement, chain stitching and
detailed placement of ``junco_slice``, then the slice abstract and the
placement of ``junco_drw`` with six slice copies (``make place-slice``,
``make place-top``, commit 9e51e94 for the flow and b53cdee for the RTL).
Timing is at the slow corner with ideal clocks, scan flip-flops, OCV derates
and uncertainty. The top used a copy of its constraints with an arrival on
``rst_n`` and ``apb_rst_n``, because the committed file left the reset
synchronisers' first stages unconstrained and the flow stops on that.

2. Results
==========

The figures are given in the following table.

=====================  ===================  ==================
Item                   Slice                Top logic
=====================  ===================  ==================
synthesized cells      62,977               36,506
registers              16,764               14,075
outline                144.0 x 204.5 um     917.8 x 228.4 um
placed utilization     54.1%                not applicable
SLVT share             9.9%                 8.1%
setup WNS / TNS        -329 ps / -959 ns    -846 ps / -399 ns
hold WNS               -10 ps               -1.5 ps
scan chains            4 of 4,191           4, balanced
=====================  ===================  ==================

3. Worst paths and what followed
================================

In the slice the static ``slice_id`` input ran through the piece compare and
merge into 3,658 buffer entry registers (-329 ps). Smaller misses were in the
stage's hold count (-79 ps), the delta fold (-68 ps), the packer's width
computation (-44 ps) and the egress count (-43 ps). These were fixed in the
RTL (``2026-12-slice-timing-1`` and ``-2``).

At the top, ``md_req_ready`` ran into the request buffer's entries
(-846 ps), the mapper and distributor loop missed by about 780 ps, the east
end's empty flag crossed the strip to the job control (-774 ps), and the job
registers crossed from west to east (-578 ps). These are followed in
``2026-12-top-timing-1`` to ``-4``.

4. Not checked
==============

No clock tree, routing, congestion map or shift-mode timing was run. The
placed netlist of the slice was proved equal to its RTL (``make equiv-slice``).
