.. ----------------------------------------------------------------------------
.. 2026-12-top-route-1.rst  First clock tree and global route of the top
.. ----------------------------------------------------------------------------

==============================================
Top clock tree and global route, run 1
==============================================

1. Design state
===============

The top was placed for the first time on the routed slice's views (LEF and
per-corner Liberty written from the final slice, commit 22aadcf's flow) and
taken through ``make cts-top`` and ``make route-top`` in a build folder of
its own. Each step below is one run of those stages, at 8 threads, with the
fixes of the step before it.

2. Clock tree
=============

The first tree had a latency of 550 to 871 ps at the slow corner and put the
APB registers, behind the clock mux, on a branch of their own 750 ps ahead
of every other register. Scan chains pass between the two clocks, and in
``func`` those hops were timed with the clocks' latencies, as the following
lines of the first tree's report show.

::

    Startpoint: u_distributor/g_slice[2].g_lane[1].mask_q[6]$_DFF_P_ (clk)
    Endpoint: u_apb_regs.md_base[19]$_SDFFE_PP0P_ (apb_clk), pin SI
                               -206.41   slack (VIOLATED)
    hold: -714.79 ps at gen_ingress[1].u_mapper/out_mask1[6]$_DFF_P_/SI
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
    inserting 12084 buffers

The fixes, each with the cause that called for it, are given in the
following table.

=====================================  =============================================================
Fix                                    Cause
=====================================  =============================================================
Tree built with ``test_mode`` high     In shift the APB registers run on clk through the mux, so
                                       they must be balanced with the rest; the func tree left them
                                       750 ps early.
Scan data crossings bounded in func    The SI pins between clk and apb_clk are read only in shift;
                                       in func they now have a 1 ns bound without latency and no
                                       hold check, like the other crossings.
No chain ends on an APB register       scan_out is timed against clk; a chain that ended on an APB
                                       register missed output hold by 647 ps.
One clock gate a 64-bit word           The write port's gates drove about 600 registers each and
                                       took the clock 290 ps ahead of them, so wr_ready missed the
                                       enables by 147 ps.
Write-port bytes grouped by word       The floorplan's byte grouping read only the bit index, so the
                                       new per-word registers all went to the south half, 400 ps
                                       from their pins.
Entries written on every push          wr_ready then reached only the output register's gates.
Trunk buffers up to 100 um apart       About the best repeater spacing on M5; the default gave
                                       45 um a level.
=====================================  =============================================================

The flow's figures after each step are given in the following table. Setup
and hold are the clock tree stage's, after its repairs.

===================================  =========  =========  =============  ============
Step                                 Setup ps   Hold ps    Hold buffers   Latency ps
                                     slow       fast                      slow
===================================  =========  =========  =============  ============
First tree                           -206.4     -59.7      12,084 (cap)   550 - 871
test_mode high, SI bounds            -62.8      -51.7      12,220 (cap)   641 - 944
Chain ends, gates a word             -142.6     -20.0      12,926 (cap)   659 - 976
Bytes grouped by word                -135.2     +0.9       11,190         691 - 999
Trunk spacing 100 um                 -91.2      +3.0       10,338         652 - 964
Entries written on every push        -39.5      +5.5       10,185         701 - 1005
===================================  =========  =========  =============  ============

3. Latency and the port budgets
===============================

The tree balances the top's registers with the slices' registers, and the
slice's own insertion delay is 235 to 340 ps at the slow corner, so the top's
registers sit near 950 ps. Port delays count from the register nearest the
mean arrival, without reconvergence credit against the capturing register,
so the 5% derates cost every port path about 0.1 times the latency (95 ps
at the slow corner) for setup and hold. That gives the 10,185 hold buffers,
almost all of them on input ports, and it is most of what the remaining
setup misses lack. The trunk itself takes 17 levels to the slice pins, a
binary tree with repeaters. A shorter latency needs an own trunk along the
south channel and a slice tree with less insertion delay; neither was tried.

4. Global route
===============

With the tree of the last step, global routing ended with overflow on every
horizontal layer (GRT-0116), as the following lines show.

::

    M2             1146848        767500           66.92%             6 /  0 / 133192
    M4             1107565        840248           75.86%             6 /  0 / 138508
    M6              763004        599878           78.62%             4 /  0 / 135718
    Total          9203461       4178955           45.41%            16 /  6 / 408756
    [WARNING GRT-1285] 3694 nets must cross the edge of the area from (198.4, 0.0)
    to (874.4, 229.5) um, but at these settings the router counts 2171 tracks across it

The congested gcells lie at both ends of both channels, x 50 to 300 um at
the west (the ingress ports, rotators and mappers, and the distributor) and
x 700 to 910 um at the east (the write port's 7 entries, capture, merge and
output registers, 6,100 registers of 610 bits each way), and the middle of
the strip is clear. Over the slices the top has no horizontal layer (the
slices take M1 to M6 and M7 runs vertically), so every east-west net uses
M2, M4 and M6 in the two 12 um channels. A top placement density of 0.4 in
place of 0.62, to spread the ends along the empty middle, raised the
overflow to 454,122 and setup at the tree to -263.5 ps, and was not kept.

5. Open
=======

The top does not route clean on this floorplan. Its write port and ingress
need more horizontal tracks at the strip's ends than the two channels give.
Candidates, none tried here: a shorter stall path with a skid stage in each
slice's chain stage, so the east buffer holds fewer beats; bit-sliced
placement of the write port and the rotators along the channels; or a wider
top region at each end, which the specification's 12 um gap rule would have
to allow. The first full pass goes on with the overflow allowed and a
bounded detailed route, so that every check downstream runs and its misses
are listed.
