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
S      M, the mapper's other registers seeded in the wide gap       11,517    9,475   0       2,042  +70.7     +0.9
U      S, the rotators seeded in the west strip (kept)              6,758     3,367   0       3,391  +75.3     +0.4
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

At M's placement the channels over slice 0 held 55 to 75 % of their rows,
and 450 to 530 nets crossed each vertical cut of either channel between
x = 60 and 230 um. Its overflow lay at the mouths of the wide gap, on nets
between mapper and first lane stage cells that the placer had moved into the
gap and their partners in the channels and on slice 0's pins. In S the
mapper's registers other than the lane's fields (address, window check and
the next slot's fields, which the distributor reads) start in the gap at
their lane's end, and in U each rotator starts in the west strip beside its
port, which leaves the channels over slice 0 to the mapper's field registers
and the first lane stage. Placed setup improved with both.

4. Kept trial U
===============

Trial U is in the flow of 492778e (M in afd3472 and f071c99). The committed
flow repeats its seeds exactly. Its remaining overflow is half at the west
end, at the mouths of the wide gap, and half at the east end, on the write
port's control nets from the east strip to its byte columns in the channels,
which the global router took over slice 5 when the channels' east ends were
full.

5. Full route of the kept trials
================================

Trials M (f071c99) and U (492778e) were routed with the flow's route stage at
8 threads. The following table gives setup at the slow corner and hold at
both corners, after repair on the global routes, with run 3's route for
comparison.

==========  =============  =============  ========  ============  ============  ===========
Commit      Overflow       Overflow       Setup ps  Hold slow ps  Hold fast ps  Router
            before repair  after repair                                         violations
==========  =============  =============  ========  ============  ============  ===========
7293881     n/a            10,773         -204.0    -142.5        n/a           337,371
f071c99     10,023         10,346         -371.5    +31.7         -0.5          241,886
492778e     5,876          5,300          -61.0     -66.7         -80.0         200,958
95bf903     2,293          1,907          -109.8    +18.8         -9.3          103,667 (8 rounds)
95bf903     2,293          1,907          -109.8    +18.8         -9.3          95,419 (11 rounds)
==========  =============  =============  ========  ============  ============  ===========

The overflow columns count gcells over capacity in the route stage's own
reports. The runs of f071c99 and 492778e stopped after two rounds, since the
second found no fewer violations::

    [WARNING DRT-9910] 200958 violations are left after 2 rounds; this layout does not close.
    [INFO DRT-9984] Why: 78107 nets met in far more places than rounds can part.

Of the 200,958, 74,141 are shorts, 63,743 end-of-line keep-outs and 23,020
cut spacings; 76,111 lie in the north channel, 91,197 in the south, 23,546 in
the east strip and 7,107 in the west strip. Between x = 200 and 800 um, where
global routing left no overflow, each channel still carries 1,700 to 5,000 a
50 um stretch. Over slice 1 (x = 200 to 320 um) the north channel's
violations lie within 4 um of the slice's edge, 2,283 of 6,130 within 0.3 um
of a lane pin. The slice's 356 lane pins of each lane stand in two clusters,
at 40 to 60 um and 100 to 140 um along its edge, up to 9 pins a micron on M3
and M5.

The worst setup paths after repair run from the job registers to the
mapper's window bounds (job_base to high_row1_q, -371.5 ps in f071c99), and
the worst hold misses are the chain hops between neighbouring slices
(gen_slice[4] chain_in_data[381], -78.8 ps at the fast corner in 492778e),
whose hold cells can stand only in the channels, since the 6 um gaps hold no
rows. Extraction was not run on either route.

6. Changes tried on the routed layout
=====================================

Three more changes were routed in full and none was kept, and one RTL change
followed from the timing report. The following table gives the route stage's
figures, with 492778e for comparison.

=========================================  ============  ========  =========  =========  ===========
Change from 492778e                        Overflow      Setup ps  Hold ps    Hold ps    Router
                                           after repair  slow      slow       fast       violations
=========================================  ============  ========  =========  =========  ===========
none (492778e)                             5,300         -61.0     -66.7      -80.0      200,958
slice lane pins spread evenly on M5        7,896         -203.3    +18.8      -21.0      265,087
(4d9cfdd, reverted in f1073dd)
signal wires estimated on M4               7,166         -157.4    -54.5      -115.0     358,764 in
(trial W)                                                                                its third round
east strip's band beside the chain pins    10,380        -768.2    +11.0      -26.5      254,205
kept from placement, on 95bf903 (trial X)
=========================================  ============  ========  =========  =========  ===========

* Lane pins spread evenly along the slice's edges (one every 0.39 um on M5,
  as run 2 tried for the global route). The slice routed clean with setup
  +18.6 ps and hold +8.5 ps, but the top's router left more violations, and
  those between x = 200 and 800 um stayed as many as before. Read again, the
  violations over slice 1 involve the top's repair buffers (1,143 of them in
  the north channel between x = 200 and 320 um, a BUFx2 or BUFx3 every
  80 to 90 um on each lane net) and lie in the channel's lowest 5 um, where
  those buffers stand, rather than at the pins. The slice was reverted and
  rebuilt byte-identical to its signed-off layout (800bca4); the whole
  sign-off run of the spread slice was stopped before its end.
* Signal wires estimated on M4 (20 ohm/um) instead of the platform's average
  (32 ohm/um), for fewer buffers on the lanes: the buffers fell by about 6 %
  and the router's count rose in its third round, so the run was stopped.
* Trial V kept the rows in the 6 um gaps under soft blockages, which kept
  global placement out (4 cells, clock buffers aside) and left the rows to
  the tree and the repairs. Overflow stayed at 6,683, and hold on the global
  routes after repair went from -89.7/-117.1 to -81.9/-76.2 ps (slow/fast),
  with setup from -268.1 to -419.2 ps. Not routed in full and not kept.
* Trial X kept global placement out of the east strip's 75 um band beside
  slice 5's chain pins, where 11,840 of the east strip's 12,919 violations
  of 95bf903 lie (vertical layers, where the chain turns to the channels).
  The write port's control and the metadata port then stood in the channel
  ends, and the east end's overflow rose to 17,356 in the report.
* A second detailed route on the routed database of 95bf903 with another
  seed went from 95,419 to 87,986 violations in one round and then gave up
  on the same places.
* The job registers into the mapper's window bounds missed setup by
  371.5 ps on the global routes of f071c99 and by 78.2 ps at placement. The
  mapper now copies them before the bound adders (95bf903), and its
  assertion p_bounds_settled fails when the job start is moved up to one
  cycle after the registers load (the bad case).

The route of 95bf903 (the mapper's copy of the job registers on the flow of
492778e) went through all eight rounds that the flow allowed, still gaining
about 5 % a round, so the flow now allows the router's full 64 (this
commit's settings); the same layout then rested after 11 rounds at 95,419::

    [WARNING DRT-9910] 95419 violations are left after 11 rounds; this layout does not close.

Of these, 33,844 are end-of-line keep-outs, 30,879 shorts and 9,820 cut
spacings. The middle of the strip, x = 200 to 800 um, now holds about 3,000
in the north channel and 8,000 in the south; west of x = 200 um there are
38,500 (west strip 9,589) and east of x = 800 um 39,400 (east strip 12,919).
Placed setup is +56.2 ps, setup after the tree -3.5 ps at the slow corner
and hold after it +5.9 ps at the fast. Extraction was not run.

7. Checks on 95bf903
====================

The project's checks were run again on 95bf903 in a build folder of their
own, with the routed slice copied in (its rebuilt netlist and floorplan were
byte-identical). The following table gives the results.

==========================================  =====================================================
Check                                       Result
==========================================  =====================================================
make check-floorplan-top                    15 of 15 pass, gaps 6.00 to 12.00 um, aspect 4.045
make timing-placed-top (ideal clocks)       func +56.23 ps, shift +4,869.93 ps at the slow corner
make equiv-top                              proved, 9,518 compare points
make scan-shift-bad scan-shift-top          bad cases fail; 28 chains pass (top 3,382 to 3,383)
make bist-netlist-bad bist-netlist          bad case fails; test and injected fault pass
make check-reset-x                          passes
make bench-random                           16 of 16 runs in each simulator
make check-ready-latency                    worst 4 cycles over 12 fills
signoff --only coverage                     lines 99.35 %, branches 98.75 %
signoff --only mutants                      all 28 of 30, control 17 of 20
signoff --early on the placed top           placement, sdc, constrained, exceptions pass
==========================================  =====================================================

Clock arrivals after the tree of 95bf903 were read with placement estimates,
midway between early and late. The six slice clock pins arrive at 629.4 to
641.7 ps at the slow corner and 388.3 to 402.3 ps at the fast, so
neighbouring slices differ by at most 8.2 ps (slow) and 13.3 ps (fast),
against the 20 ps planned. The LZ ports' entry registers (40 sampled) arrive
at 927.0 to 931.3 ps against a mean of 928.5 ps over the top's registers at
the slow corner, and 572.0 to 577.5 ps against 574.6 ps at the fast.

Three things were read from these runs. The memory test on netlists runs the
top as RTL until a routed top exists (the target takes only the final top
netlist), which the README had described as the placed top netlist; the
README now says so. The ready latency is at its limit of 4 cycles, and only
the backlog test times fills (12 of them). The placed top's hold with ideal
clocks is -6.8 ps, on the md_rsp_data and rst_n inputs, which hold repair at
the clock tree takes up.

7. Open
=======

* The two ends of the strip: 78,000 of the 95,419 violations lie west of
  x = 200 um or east of x = 800 um, where the ingress and the write port
  share the channels with the lanes and their repair buffers.
* Hold on the chain hops between slices, whose cells can stand only in the
  channels while the 6 um gaps hold no rows (trial V's soft blockages are
  one way).
* The write port's control at the east end, whose nets to the byte columns
  cross the full channel ends.
