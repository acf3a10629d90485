.. ----------------------------------------------------------------------------
.. 2026-12-top-route-2.rst  Top routing attempts and the channels' capacity
.. ----------------------------------------------------------------------------

===================================================
Top routing, run 2: pin access and channel capacity
===================================================

1. Runs
=======

The top was built with the flow of commits 855d8ab to 920fe17 (slice scan
outputs on their ports, the top routed with its overflow allowed), each run
in a build folder of its own at 8 threads, and then judged at global route
in a series of floorplan trials at 4 threads, each to the clock tree and
global route only.

2. Pin access
=============

The first detailed route of the top stopped before its first pass, as the
following line shows.

::

    [ERROR DRT-0073] No access point for gen_slice[3].u_slice/done (junco_slice).
    9395 pins have none ... 9395 pins of blocks lie on no track of their layer

The slices stood on the placement grid (0.054 x 0.27 um), so their M3 to M6
pins fell between the top's tracks. The slices now stand on a 0.144 x
0.192 um grid, the least common multiples of the M3 and M5 pitches in x and
of the M4 and M6 pitches in y, and the macro check holds hardened blocks to
it. The die became 922.56 x 229.536 um, with the south channel 11.904 um.

3. Dirty route
==============

With the pins reachable, the top routed to the end of its bounded detailed
route with the overflow of its global route. The flow's figures are given
in the following table.

=========================  ==============  ===========  ==========
Stage                      Setup ps slow   Hold ps      Overflow
=========================  ==============  ===========  ==========
Clock tree                 -54.9           +16.2        none yet
Global route, repaired     -1,322.9        -384.5       16,783 gcells
Detailed route, 8 rounds   not timed       not timed    756,227 markers
=========================  ==============  ===========  ==========

Of the 756,227 markers, 407,378 are shorts, 126,807 end-of-line keep-outs
and 89,304 dead ends. Extraction refused the layout (RCX-0577, 76,260 faults
of the layout), so the ECO stage stopped there and no final database, GDS or
parasitics of the top exist.

4. Channel capacity
===================

The floorplan trials of the following table each ran to global route with
the same flow, so only the placement differs. Overflow counts tracks over
capacity, summed over the congestion report's gcells west of x = 320 um and
east of x = 640 um; the middle of the strip had none in any run.

=====================================================  ========  ========  =======  ===========
Trial                                                  Total     West      East     Tree setup
=====================================================  ========  ========  =======  ===========
Base (write port halves seeded at random)              451,926   29,703    21,582   -54.9 ps
Byte columns for the write port and the lanes          348,609   31,449    10,372   -106.7 ps
Columns and lane slabs held through global placement   425,735   50,201    22,271   -52.6 ps
Byte columns for the write port only (kept)            327,507   32,480    9,674    -47.8 ps
The same, placement density 0.75                       375,668   58,809    4,972    -74.5 ps
The same, bytes 0 to 23 south and 24 to 63 north       335,517   27,364    13,187   -48.4 ps
The kept trial, another placement seed                 303,036   31,016    9,562    -70.6 ps
=====================================================  ========  ========  =======  ===========

Seeding each byte of the write port in a column of its own keeps each byte's
capture, merge, entry, multiplexer and output wiring across the channel, so
that only the chain input and the outputs run along it, and halves the east
end's overflow. That is in the flow now.

The west end does not move. A 12 um channel has 581 to 588 horizontal tracks
at the router's 0.57 um gcells, and in the south channel at x = 216 um the
kept trial uses 668. Each lane is 356 bits and takes about 60% of its
channel from the first slice's lane pins eastward, and each lane's ingress
(port, rotator, mapper and lane stage, 1,531 um2 of cells) lies on the same
stretch. The slice's lane pins stand in two clusters (slice x 41 to 60 um and
105 to 137 um), so every lane wire turns in within 20 to 35 um of them, and
the west peaks of the map sit on those clusters. The west ends also carry the
distributor's lane stages, job control, the memory test controller and about
3,400 hold buffers of the input ports.

5. Lane pins spread along the slice's edges
===========================================

A trial in a build folder of its own spread each lane's 356 pins evenly over
the slice's north or south edge on M5, over the SRAMs too, once in name order
and once byte by byte. The slice kept its timing (final setup +18.6 and
+33.1 ps at the slow corner, hold +8.5 and +7.4 ps at the fast, no router
violation), and the turn-in peaks of the top's map went away, but the west
end's overflow did not move, as the following table shows.

=====================  ========  ========  =======  ===========
Slice pins             Total     West      East     Tree setup
=====================  ========  ========  =======  ===========
Clusters (kept)        327,507   32,480    9,674    -47.8 ps
Spread, name order     346,263   32,848    7,659    -44.2 ps
Spread, byte order     326,655   31,280    7,967    -117.0 ps
=====================  ========  ========  =======  ===========

Nets were then counted across vertical cuts of the south channel, by the
units that they join. At x = 120, 168 and 216 um the ingress's own nets
(port, rotator and mapper, laid out as a 12 um high strip about 230 um long)
cross 489, 475 and 538 times, the lane's nets to the slice pins about 200
times, and the distributor's and other nets the rest, 873 to 996 in all,
against about 585 tracks. The ingress alone therefore needs 80 to 95% of a
channel, whatever the slice's pin order, so the spread was not kept.

6. Open
=======

The top does not route on this floorplan, so the top's whole sign-off
cannot be run yet. The changes left to try, none of them tried here,
are these.

* Take the ingress (ports, rotators, mappers) out of the 12 um channels,
  for instance into a wider top region at the west end, which the
  specification's 12 um gap rule would have to allow, or split each ingress
  so that less of its wiring runs along the channel.
* Shorten the stall path so that the east buffer holds fewer beats, with a
  skid stage in each slice's chain stage (RTL of both levels).
* Lower the top's clock latency (about 950 ps at the slow corner), whose 5%
  derates cost every input port about 95 ps of hold and so the 3,400 hold
  buffers at the west end.
