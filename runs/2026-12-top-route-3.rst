.. ----------------------------------------------------------------------------
.. 2026-12-top-route-3.rst  Top floorplan by unit and bit, and the east end
.. ----------------------------------------------------------------------------

==================================================
Top routing, run 3: the ingress by unit and by bit
==================================================

1. Runs
=======

Each trial was built from the flow of 06c21f9 in a build folder of its own,
on the routed slice's views, to the clock tree and a global route without
repair, at 6 or 8 threads. Only the top's floorplan, seeds and placement
density differ between them. Overflow is the sum of the congestion column of
the global router's report, west of x = 320 um and east of x = 640 um as in
run 2. The kept trial was then routed in full in the flow of 7293881.

2. Cause at the west end
========================

In run 2 every lane's ingress (port, rotator, mapper and first lane stage) was
seeded at random over a 236 um strip of its channel. The rotator is a byte
barrel shifter over 256 bits, so wherever its bits are spread along the
channel each of its five stages runs wires across the strip, about 500 at its
middle, on top of the lane's 356. Its neighbours then follow it along the
channel.

The ingress is now laid out by unit. Each port stands in the west strip beside
its lane's channel, and each rotator in its channel's west end, from the west
edge to slice 0's first lane pin, where its shifts can run across the channel
as well as along it. The registers of the mapper's three stages and of the
first lane stage start in the order of slice 0's lane pins, spread over the
142 um that they need at the region density, so the lane leaves them bit by
bit and no wire runs back along the channel. The distributor, which serves
both lanes and has no room left in the west strip, moves into the gap after
slice 0, which is widened to the channel width of 12 um (die 928.464 um,
aspect 4.045, every gap 6 to 12 um).

3. Trials
=========

The trials are given in the following table.

=====  ==================================================  ========  ======  =======  ========  =======
Trial  Change from the run 2 flow                          Overflow  West    East     Placed    Tree
                                                                                      setup ps  setup ps
=====  ==================================================  ========  ======  =======  ========  =======
A      none (run 2's kept trial, rebuilt)                  327,507   32,480  9,674    +13.5     -47.8
B      ingress by unit and bit, distributor in the gap     113,697   2,664   25,049   -635.1    -100.0
C      B, write port halves sized at 0.8, data pins in     92,966    4,025   24,377   -556.1    -235.0
       the last 60 um of each end of the east edge
D1     C, placement density 0.75 at the top                79,025    2,947   24,184   -516.4    -229.3
D2     C, placement density 0.85 at the top (kept)         66,904    6,612   19,512   -36.4     -31.9
E1     B, placement density 0.85, write port as in A       72,870    4,868   21,862   -581.0    -57.1
=====  ==================================================  ========  ======  =======  ========  =======

Trial A repeats run 2's figures exactly. The west end's overflow falls by a
factor of 5 to 12 in every trial, and what is left lies at the mouths of the
widened gap, where the distributor stands at the placement density. The east
end's sum rises from A to B because A's global route spent its ten rounds on
the west end. The nets that cross vertical cuts of the channels, counted on
the databases after the clock tree, show the east end of D2 less crowded than
A's, as the following table shows.

=======  =====================  =====  =====  =====  =====  =====
Channel  Trial                  800    830    860    890    910
=======  =====================  =====  =====  =====  =====  =====
North    A                      784    666    653    418    236
North    D2                     619    528    540    412    307
South    A                      794    617    630    485    242
South    D2                     586    594    528    466    297
=======  =====================  =====  =====  =====  =====  =====

At the slice's placement density of 0.62 the placer spread the write port
about 150 um west of its seeds (A: 229 and 15 write port cells between x = 650
and 700 um in the north and south channels, D2: 7 and 13), across the lanes'
last stretch, and its timing-driven pass lost up to 635 ps on the long
wires. At 0.85 the port keeps to the east end (placed setup -36.4 ps). The top
now places at TOP_PLACE_DENSITY of 0.85, and the slice keeps its 0.62.

4. Full route of the kept trial
===============================

Trial D2 was routed with the flow's route stage. Global route with repair left
10,773 gcells over capacity (16,783 in run 2), setup -204.0 ps at the slow
corner (-1,322.9 ps in run 2) and hold -142.5 ps at the slow corner. The
detailed router stopped after its first round with 337,371 violations (756,227
after eight rounds in run 2), since two starts in a row found no fewer::

    [WARNING DRT-9910] 337371 violations are left after 1 rounds; this layout does not close.

Of these, 149,376 are shorts, 82,160 end-of-line keep-outs and 28,609 cut
spacings. Of them 176,719 lie east of x = 700 um and 104,722 west of
x = 200 um. The middle of the strip, which global routing left without
overflow, carries the other 55,930 after the one round, about 2,800 per 100 um
of each channel. Extraction
refused the layout again::

    [ERROR RCX-0577] 44672 faults of the layout; no parasitics are kept.

So the top still has no final database, parasitics or GDS.

5. Cause at the east end
========================

The east end holds the write port and the metadata port, 3,304 um2 of cells
at the placed estimate, of which the seven-entry beat buffer (4,270 registers)
is about half. The east strip between slice 5 and the die edge has 9 um of
rows over 205.6 um (1,850 um2), so most of the port must stand in the last
150 um of both channels. Both lanes run there to slice 5's last lane pin at
x = 909 um. Each of the port's bits enters its column from the east and
leaves it for the east edge, so every bit west of a cut crosses it twice. At
x = 800 um the north channel carries 356 lane nets and 207 of the write
port's, and at 830 to 890 um 306 to 327 of the port's with 107 to 174 of the
lane's, against about 585 tracks and fewer where the port's cells take M2.

6. Shorter east buffer
======================

Three more trials, from the kept floorplan, changed only the registers of the
east end in the RTL that was synthesized, to measure what a shorter buffer
gains. They are given in the following table.

=====  =====================================================  =========  ========  ======  ======  ========  ========
Trial  RTL change from 06c21f9                                Registers  Overflow  West    East    Placed    Tree
                                                                                                   setup ps  setup ps
=====  =====================================================  =========  ========  ======  ======  ========  ========
D2     none                                                   15,309     66,904    6,612   19,512  -36.4     -31.9
H      stall in two register stages along the strip, so L     14,642     38,115    7,241   12,204  +30.4     -4.6
       is 3 and both east buffers hold 6 beats
I      H, and the write port's buffer 5 beats                 14,030     20,228    10,112  5,279   +49.4     +1.4
G      write port buffer 4 beats (not a valid design)         13,471     21,112    13,332  1,549   +37.8     +2.6
=====  =====================================================  =========  ========  ======  ======  ========  ========

Trial I stands for taking out the write port's capture stage, which holds a
beat that counts against the buffer (specification section 5.9), so the
buffer needs L + 2 beats. With two stall stages each hop of the stall covers
up to 410 um at the slow corner. Trial G only bounds the gain, since four
beats are one fewer than the stall needs. With the east end shorter, the
global router's remaining overflow moves to the mouths of the widened gap at
the west end, where the distributor stands.

7. Open
=======

The change of trial I, with the write port's capture stage taken out as well,
is in the RTL of 0d7e929 (write port buffer 5 beats, metadata port 6). The
write port unit testbench and the top bench (12 tests at NUM_SLICES = 6 and 7)
pass on it. A trial of the flow of 76e773f to global route on that RTL (13,435
registers) gave an overflow of 33,055, of which 2,751 east and 16,185 west,
placed setup -11.1 ps and setup after the tree -0.4 ps at the slow corner, so
the east end is nearly clear and the widened gap at the west end now holds
most of what is left. The top has not been routed in full on that RTL. The
changes left are these, none of them tried here.

* The distributor at a lower density in the widened gap, or part of it in
  the west strip, for the overflow that moves to the gap's mouths.
* Slice lane pins confined to the slice's west half, so that the lanes end at
  x = 862 um instead of 909 um at the east end. This needs a new slice layout
  and sign-off run.
