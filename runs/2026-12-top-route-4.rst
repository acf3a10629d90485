.. ----------------------------------------------------------------------------
.. 2026-12-top-route-4.rst  West end of the top: rows, hold cells, lane stages
.. ----------------------------------------------------------------------------

=============================================================
Top routing, run 4: hold cells, row halos and the lane stages
=============================================================

1. Runs
=======

Every trial starts from the synthesized top of 0d7e929 (13,435 registers) and
the routed slice's views, and goes through the clock tree to a global route
without repair, at 7 or 8 threads, as in run 3. Trial J is run 3's last trial,
the flow of 76e773f on that RTL. Overflow is the global router's total; the
west, middle and east columns sum the congestion report's gcells west of
x = 320 um, between, and east of x = 640 um. The kept trial M was then rebuilt
from the committed flow (f071c99), which repeated its placement exactly, and
routed in full.

2. Causes read from trial J
===========================

Hold cells in the west strip
----------------------------

Hold repair after the tree put in 6,488 cells, 4,096 of them in the middle of
the west strip, where the distributor's control and the ports stand. Traced
back, most are chains of up to eight buffers behind the LZ data and address
inputs. The inputs count from the mean clock arrival, and the 5 % derates
widen the 560 ps of clock latency at the fast corner by about a tenth between
the launch and the capture register, so each input needs about 60 ps::

    0.0  521.8   u_distributor/.../mask_q[20]/CLK   (reference pin, early)
         546.4   data arrival time
         605.8   data required time   (entry1_data[5], late clock 595.9)
         -59.4   slack (VIOLATED)

On trial J's tree database, with its hold cells taken out, hold repair with
buffers alone put in 6,433 cells; with the kit's delay cells (HB1 to HB4) it
put in 3,068, for 332 um2 less. The top's hold repair now takes them
(TOP_HOLD_CELLS); the slice keeps buffers alone and rebuilt byte-identical.

Lane stages that run back
-------------------------

The first lane stage feeds slice 0, slice 1 and the second stage. Its
registers were seeded in slice 0's pin order over the mapper's length at the
region density, 53 to 213 um, so many stood east of the gap after slice 0
(160 to 225 um) and their wires ran back west to slice 0's pins over the full
channel. The nets that global routing could not fit ran over slice 0 itself
(capacity 0), for example::

    u_distributor/u_lane1_stage/_0586_  Y (210.2, 9.7)  ->  gen_slice[0] lane1_data[224]

The second and third stages stood between their two reading slices, so each
lane ran east to the stage and back west over the first reader's pins. In
trial K, at x = 372 to 450 um, the north channel's 21 gcells had a capacity of
560 to 600 tracks and a demand of 645 to 700.

3. Trials
=========

The trials are given in the following table.

=====  ===========================================================  ========  ======  ======  =====  ========  =======
Trial  Change                                                       Overflow  West    Middle  East   Placed    Tree
                                                                                                     setup ps  setup ps
=====  ===========================================================  ========  ======  ======  =====  ========  =======
J      none (run 3's last trial)                                    33,055    16,185  0       2,751  -11.1     -0.4
K      row halo 1 um beside every slice, delay cells for hold,      57,286    4,357   18,888  253    -465.4    -58.3
       lane field registers over slice 0's pins, the mapper's
       other registers seeded before the gap
L      K, narrow gaps without rows, stages 2 and 3 over their       103,801   39,176  30      6,272  +52.6     +2.6
       first reader, every lane register pinned through global
       placement
M      L without pins and without K's mapper seeding (kept)         19,030    13,211  0       1,671  -70.8     +1.3
N      M, distributor fenced in the wide gap                        42,912    24,944  0       40     -222.2    -2.9
O      N, lane stage registers pinned through global placement      105,994   38,204  24      55     -1,265.9  +1.1
P      N, first lane stage held over slice 0 by an inclusive        305,817   93,112  0       0      -835.8    -134.0
       region
Q      P, the mapper in the same region                             259,752   84,698  0       9      -1,653.9  -66.4
=====  ===========================================================  ========  ======  ======  =====  ========  =======

In trial K the wider rows let the placer put lane stage and write port cells
into the 6 um gaps, which carry the chains from slice to slice, and the lane
doubled back over slice 2: the middle of the strip overflowed. From L on the
floorplan takes the rows and taps out of the narrow gaps again, and each
later lane stage starts over the lane pins of the first slice that reads it,
so the lane only runs east; the middle has no overflow left.

Pinning the lane registers at their pins (L, O) held them there but pushed
the mapper east of the gap, and the west end overflowed more. A fence that
keeps all other cells out of the wide gap (N) cleared the west end west of
x = 120 um, but the first lane stage's cells then stood east of the gap and
ran back to slice 0. Inclusive regions for the first stage (P, Q) made the
placer stack units at the regions' edges, and timing failed by up to 1.6 ns.
None of L, N, O, P or Q was kept.

4. Kept trial M
===============

Trial M is in the flow of afd3472 and f071c99. At its placement the channels
over slice 0 hold 55 to 75 % of their rows, and 450 to 530 nets cross each
vertical cut of either channel between x = 60 and 230 um. What overflow is
left lies at the mouths of the wide gap (x = 120 to 170 um), on nets between
cells of the mapper and of the first lane stage that the placer moved into
the gap and their partners in the channels and on slice 0's pins.

5. Full route of the kept trial
===============================

To be filled from the route of f071c99.

6. Open
=======

* The channels over slice 0 hold the rotator, mapper and first lane stage of
  each lane at 55 to 75 % of their rows, so every unit that the placer moves
  into the gap or the west strip brings nets back across the gap's mouths.
  Less area at the west end (the mapper's three data stages, the rotator's
  output register) would need an RTL change.
