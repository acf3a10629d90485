.. ----------------------------------------------------------------------------
.. 2026-12-top-west-rows.rst  West region, lane bands and the loop's channel
.. ----------------------------------------------------------------------------

===================================================
West region, lane control band and the loop channel
===================================================

1. Starting point
=================

On 029607f the top was placed and globally routed on the slice whose lanes
pass through it, and the first global route overflowed 7,000 to 7,500
gcells on each horizontal layer (``2026-12-lanes-through-slices``). Each data
bit had seven registers, six inverters and a multiplexer in one row of the
12 um west region, which filled to 85 to 97% once the clock tree and 1,800
hold cells were in, and the placer moved the data rows 17 to 25 um off their
pins.

Every run below was made in a build folder of its own with 8 threads unless
the table says otherwise, from the synthesized top of 08c1206, and was
stopped at global route when it overflowed. Overflow is counted in gcells
over capacity, as the route stage's summary gives it, or in the router's
total of overflowing tracks where the summary was not reached (marked
"tracks"). The slice views come from the slice layouts named in each row.

2. Fewer registers in the west rows
===================================

The row-mask unit's beat register and the mapper's two inner stages only
carried the data while the control was computed. The mapper now computes
the masks, the window check, the tile, the slice and the division from the
head of the port's skid in one cycle into its slot register (08c1206), so a
data bit has five registers from the LZ pin to slice 0: two skid entries,
the slot register, the mapper's output register and the distributor's lane
register. The end-region budget on the synthesized top changed as follows
(um2 at the placement density of 0.85, ``check_floorplan.py budget``).

=============  ========  ============  ===========
Region         Capacity  Demand, 7     Demand, 5
=============  ========  ============  ===========
west, lane 0   959.4     853.2         609.7
west, lane 1   961.9     852.9         609.7
=============  ========  ============  ===========

The top's synthesized cell count fell from 31,824 to 28,491 and its
registers from 11,528 to 9,836.

3. Lane rows held at their pins
===============================

With the same floorplan the first global route still overflowed 11,410
gcells (32,744 tracks), 8,111 of them horizontal over slice 0. Lane 1's data
registers stood a median 27 um above their pins and lane 0's 9 um, and the
west region was 92 to 96% full at y = 20 to 95 um and 140 to 215 um while
the band between them stood at 12 to 31%. ``flow/lane_rows.tcl`` now puts
each bit's registers into a row of its own next to its pin, one column a
stage, and keeps them FIRM through global placement (522 bits, 2,590
registers). A trial that also fed the LZ entries' clock gates from higher up
the tree, to buy the LZ inputs' hold with clock arrival, only moved the hold
cells from the LZ inputs to the entry-to-slot hop (1,107 cells there) and
was dropped.

The remaining overflow lay at the slice's lane control pins, in the middle
of the edge (lane 0's at 87 to 117 um, lane 1's at 189 to 221 um): about 100
lines a lane run from the distributor's loop in the south channel to the
lane registers of the control fields, and every one of them has to climb
the 11 um between the west edge and slice 0. Moving the loop's feeding logic
(masks, window and division) back to the front ends cut the first route to
2,959 gcells. Trial views with lane 0's pins reversed made it worse (8,907
tracks). Trial views with both lanes' control pins at the south end of the
edge, next to the loop, gave 64 tracks.

4. Slice pins
=============

The slice now places both lanes' control pins at the south end of its west
and east edges, then lane 0's data and offset, then lane 1's (43358c7). At
the pins' even share of the edge (f_slice3) the top's detailed route left
5,078 violations in the west region at 80 to 100 um, where lane 0's data
begins; with the control pins two M4 tracks apart (f_slice4) it left 15,545
at 20 to 40 um, among the control pins themselves; four tracks apart
(f_slice5, trial views of the same pins before it) the west region kept
under 150. The slice of each pin plan routed clean, as the following table
shows (flow's own timing after the ECO stage, SS setup and FF hold).

========  ======================  =========  ========  =========  ===========
Slice     Control pins            Setup ps   Hold ps   Router     Hold cells
========  ======================  =========  ========  =========  ===========
f_slice3  6 tracks, 56 um         +15.2      +6.19     0          5,816
f_slice4  2 tracks, 19 um         +27.5      +5.99     0          not read
f_slice5  4 tracks, 38 um         +28.0      +6.14     0          5,936
========  ======================  =========  ========  =========  ===========

5. The loop's stretch of the south channel
==========================================

With the west region routing, the violations left lie in the south channel
between x = 0 and 125 um, where the distributor's one-cycle loop (731 um2) and
its head registers stand. The channel is 11.9 um high, and the global router's
capacities give it about 550 horizontal tracks; at x = 83 um 695 nets crossed
it (f_top6), 232 of them the distributor's own and about 170 between the loop
and lane 0's front end. The trials are given in the following table.

==========================  ========  ==================  ==================  ========
Trial                       Slice     First route         After repair, SS    Router
==========================  ========  ==================  ==================  ========
f_top6, one loop box        f_slice3  254 gcells          274 gcells, +7.2    29,347
f_top8, one loop box        f_slice4  461 gcells          1,127, -5.4         46,915
f_top10, one loop box       trial 4   1,330 gcells        1,232, -167.3       34,686
t1, loop at density 0.6     f_slice4  2,759 tracks (4)    not run             not run
t2, control north           f_slice4  486 tracks (4)      not run             not run
f_top9, t2 and LZ0 north    f_slice4  156 gcells, -275    5,889, -86.2        stopped
t5, t2 and LZ0 addr north   f_slice4  27 gcells, -233     4,010, -178.5       not run
t4, both front ends north   f_slice4  4,692 tracks (4)    not run             not run
t6, lane 0 front north      trial 4   3,255 gcells        1,431, -585.0       42,300
t7, loop in lane halves     trial 4   160 gcells          191, -223.0         11,068
t8, t7, lane 0 half at 0.6  f_slice5  120 gcells          106, -6.5           10,724
t9, t7, lane halves swapped f_slice5  124 gcells (4)      843, -325.6         stopped
t10, lane 0 front first     f_slice5  560 gcells          595, -27.4          26,813
f_top12, 43358c7            f_slice5  153 gcells          97, -152.7          11,284
t11, f_top12, LZ0 addr N    f_slice5  160 gcells          216, +0.9           13,222
==========================  ========  ==================  ==================  ========

In the table "trial 4" is a copy of the f_slice4 abstract with the control
pins moved four tracks apart, "(4)" a run at 4 threads, and a slack after a
first route is the route stage's worst setup before its repair.

Moving the job control north (t5) put the job start, which enters the
loop, 361 ps of wire away. Moving the LZ control pins or lane 0's front end
north put the loop's advance across the die into the port's ready and
pointer registers. Seeding the loop as three parts, lane 1's mirrors and
slot terms at the west end, the arbiter and buffer counts in the middle and
lane 0's next to its front end (t7), took the router from 34,686 to 11,068
violations, and lane 1's part then spread into the west region's south end.
Of the 10,724 left in t8, 9,411 lie in lane 0's part and at its border with
lane 0's front end (x = 75 to 125 um), and 910 at the corner of the west
region. Swapping the halves (t9) or putting lane 0's front end at the
channel's west end (t10) made it worse. The seeding of t7 is committed in
43358c7, and its run on the committed slice (f_top12, the slice of the
sign-off run in section 6) left 11,284 violations: 10,360 in the south
channel at x = 50 to 100 um and 491 at the west region's south corner. Its
worst setup after the repair, -152.7 ps, is on lane 0's LZ count and address
inputs, whose wires to the front end's skid cross the loop's congested
stretch. With lane 0's LZ address and count pins moved beside the north
channel (t11) that setup became +0.9 ps, but the router left 13,222
violations, so the pins stay beside the south channel.

6. Slice sign-off
=================

The slice of 43358c7 was built from a clean clone (``make gds-slice
views-slice``) and signed off there (``signoff run -j 7 --record
signoff/junco_slice.toml``, 97 minutes with the build): SIGNOFF PASS, 28
checks. The report's slack lines are given in the following table (ps; the
paths that touch an SRAM are estimates, since its views are typical only).

=========  ======  ======  ======
Check      SS      TT      FF
=========  ======  ======  ======
setup      +29.2   +122.0  +167.2
hold       +19.4   +14.1   +7.0
=========  ======  ======  ======

Shift setup is at least +4,736 ps, and output setup +78.9 ps at SS. Static IR
reads 0.16% on VDD and 0.20% on VSS against the slice's share of 0.5%, at
35.60 mW. Coverage is 99.83% of lines and 99.52% of branches, with 29 of 30
mutants and 18 of 20 control mutants killed. On the same build
``make scan-shift-slice`` passes (4 chains, longest 4,358) and ``make
check-reset-x`` passes.

7. Not done
===========

The top has no clean detailed route on this RTL, and so no ECO, final
stage, views, sign-off run, flat timing or neighbour-skew measurement. The
setup after the route stage's repair reads -6.5 to -223.0 ps at SS between
runs of the committed seeding; the worst paths are the job registers to
lane 1's mapper bounds and lane 0's LZ address and count inputs, whose
buffered wires detour round the congested stretch at 300 to 440 ps a stage.
The one-cycle ingress and the slice's new pin plan have not been through a
plan review of their own, and the top's clock tree is still the stock tree.

From random start states (``make bench-random``) the testbench's lane and
input-buffer monitors failed 12 of 16 runs on power-up contents before the
test began; they now arm once a reset has been seen, and all 32 runs of both
simulators pass. The slots test still does not clear its buffer peak before
it reports it, and a random low in the slice's reset chain can arm the
monitors a few edges before the bench's own reset; both are listed, not
fixed.
