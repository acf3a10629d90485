.. ----------------------------------------------------------------------------
.. 2026-12-lanes-through-slices.rst  Lanes through the slices, end budgets
.. ----------------------------------------------------------------------------

==================================================
Lanes through the slices and the end-region budget
==================================================

1. Cause
========

The top's route of the first full pass left 95,419 router violations, 78,000
of them at the two ends of the strip (``2026-12-top-route-4``,
``2026-12-top-signoff-1``). Each 12 um channel carried a 356-bit lane the
whole strip, with its register stages and repair buffers, beside the ingress
at the west end and the write port's columns at the east end, against 581 to
588 horizontal tracks. The channel width is a target and cannot grow, so the
plan was revised: the lanes pass through the slices, one register stage a
slice, and the channels keep only narrow lines. This is an RTL change after
the freeze at 95bf903, made for that routing report.

2. Changes
==========

The RTL changes are listed in the following table, in commit order.

=========  ===================================================================
Commit     Change
=========  ===================================================================
cd06203    Each slice takes both lanes on its west edge and gives them on its
           east edge; slice_input's slot registers are the stage. The top's
           lane stages are gone. Lane latency to slice k is 1 + k, the
           reserve R = 16 + k and the eviction wait 14 + k cycles.
08c1c26    The lane carries the beat in its own byte order with its offset,
           and each slice rotates it (drw_rotator becomes drw_row_masks).
b976b6f    The write chain's stall travels west one slice a cycle; the write
           buffer drops from five entries to four.
6554fc6    One skid entry a slice: the stall pin register drives the west
           neighbour's stall, so exactly one slot arrives after a stop.
=========  ===================================================================

The second and third changes are the plan's two fallbacks for end regions
that do not hold their units. The end-region budget (``make
check-budget-top``, ``scripts/check_floorplan.py budget``) takes each unit's
synthesized area, grown by the scan flip-flops and by 4% to placement,
against the rows of its region at the top's placement density of 0.85. On
the top netlist of 6554fc6 it reads as follows (um2).

=============  =================  ========  ========  ======  ========
Region         Case               Rows      Capacity  Demand  Margin
=============  =================  ========  ========  ======  ========
west, lane 0   as synthesized     1,151.6   959.4     1,002.4  -43.0
west, lane 1   as synthesized     1,154.5   961.9     1,002.8  -40.9
east           as synthesized     2,317.5   1,931.0   2,189.8  -258.8
east           two-entry buffer   2,317.5   1,931.0   1,722.8  +208.3
=============  =================  ========  ========  ======  ========

With the rotators still in the west, a netlist synthesized for the purpose
gave 1,160.2 um2 a lane (-205.6), and the write port alone synthesized at
five entries 1,666 um2 against 993 at two. Neither end fits yet. The west
lane path is the port (300.7), the masks unit (149.4), the mapper's three
data stages with their masks (398.7) and the lane register (153.6); the
east is the write port (1,786.7) and the metadata port (403.1). The top's
floorplan is being planned so that the masks, which are control for the
distributor's loop, and the narrow metadata port stand in the channel ends.

3. Bench
========

After 6554fc6 the workload run reaches 64.00 B a cycle with no ready-low
cycle, and wrport, backtoback, backlog (0 rotation breaks, every slice
within 6 beats), mdport, packing, eviction, reset, apb and bist pass at six
slices, on the testbench before its update; its slots test still counted
the old reserve. With the testbench of 5e506c0, written against the new
latencies, all twelve tests pass at 6, 7 and 8 slices, and ``make
check-ready-latency`` gives a worst of 4 cycles in each of the six slices.
The corners that the tests exist to reach are counted and fail at zero:
451 cycles with 28 slots in use, 288 and 296 evictions under hold in slices
0 and 5, and no raw tile that later takes a row under a steady stream.

4. Slice layout
===============

The slice was laid out with its pass-through pins in two plans. In the first,
the lane pins lay in one band beside the staging SRAMs and the chain pins in
a band between the SRAM rows. In the second (2061057), lane 0 lies on M4 over
the south half of both edges and lane 1 over the north half, in bit order,
and the chain pins on M6 over the full height, so that the top's end regions
can keep each bit's registers at its pin's height. Both were built from
synthesis to GDS and views in folders of their own; the second was built
again from a clean clone of 2061057 with the same figures.

=========================================  ================  ================
Item                                       Two bands         Full height
=========================================  ================  ================
global route overflow                      0                 0
global route setup SS / hold FF            +19.87 / +6.21    +14.27 / +6.07
detailed route violations                  0                 0
final func setup SS / hold SS              +25.80 / +15.84   +26.91 / +14.05
final func setup FF / hold FF              +165.83 / +6.64   +162.00 / +6.24
final shift setup SS / hold FF             +4,714.9 / +6.64  +4,686.2 / +6.24
hold buffers                               8,964             6,328
cells without fill and taps                87,374            85,193
placed utilization                         54.1%             54.1%
die                                        147.168 x 209.280 147.168 x 209.280
=========================================  ================  ================

The crossing of the SRAM column was counted from the global-route guides
that cross the seam (x = 73.5 um), in tracks free of the supply straps.

===============================  ======  =========  ===========
Band, layer                      Tracks  Two bands  Full height
===============================  ======  =========  ===========
over the staging SRAMs, M6       1,062   71%        61%
between the SRAM rows, M2        2,025   39%        46%
between the SRAM rows, M4        1,645   52%        56%
between the SRAM rows, M6        1,009   50%        52%
over the lower SRAMs, M6         531     6%         47%
===============================  ======  =========  ===========

The router's own usage over the whole slice in the full-height plan is M2
19.6%, M3 37.3%, M4 37.8%, M5 29.7% and M6 38.4%. The pin density on each
edge is 722 pins on M4 (3.45 a um, 16.6% of the tracks) and 679 on M6 (3.24
a um, 28% of the tracks free of straps).

Unguided, the input unit's placement flipped east of the SRAMs on small
changes, and one such run stopped at the global-route gate at -57 ps. The
unit is therefore held west of the SRAMs in placement bands with gaps for
the clock and repair buffers.

5. Slice sign-off
=================

``signoff run -j 8 --record signoff/junco_slice.toml`` ran whole on a
slice rebuilt from synthesis in a clean clone of 5e506c0 (the RTL, layout
scripts and testbench of this revision) and took 64 minutes.

::

    SIGNOFF PASS junco_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    setup/func/SS   0.026475 ns, chain_in_owner[0] to u_egress.fifo_count[1]
    output_setup/func/SS  0.085212 ns, u_input.g_slot[0].data_reg[213] to lane0_out_data[213]
    hold/func/FF    0.005637 ns, u_pack.out_head[345] to u_pack.accum_strb[8]/SI
    drop/VDD 0.17386 % (at most 0.5), drop/VSS 0.11943 %

The figures went to ``runs/signoff.csv``: die 30,799 um2 against the goal of
32,000, cell area 13,292 um2, 66,880 synthesized cells, power 35.84 mW
(32.26 before the revision). Coverage is 99.83% of lines and 99.52% of
branches; 29 of 30 mutants and 18 of 20 control mutants are killed. An
earlier whole run of the same layout on 2061057, whose testbench still
counted the old latencies, failed bench, coverage, mutants and gatesim
only. On the same build, ``make scan-shift-slice`` passes (4 chains of up
to 4,358 flops) and ``make check-reset-x`` passes on the RTL.

6. Top floorplan
================

The top was planned for the new RTL (029607f) and placed, given its clock
tree and globally routed on the slice views of 2061057, in a build folder of
its own, with two settings given on the command line: no wide gap, and
16.4 um bump pads (section 6). The budget then counts the masks' registers
and the other narrow registers of the port, masks unit and mapper with the
control in the channel's west end, and the metadata port with the south
channel's east end (um2 at 0.85).

=============  ========  ======  ======
Region         Capacity  Demand  Margin
=============  ========  ======  ======
west, lane 0   959.4     853.2   +106.2
west, lane 1   961.9     852.9   +109.0
east           1,931.0   1,786.7 +144.3
=============  ========  ======  ======

The placed top passes ``check-floorplan-top`` (gaps 5.90 to 12.00 um, aspect
4.016). After the clock tree the distributor's loop has +46.7 ps at SS, the
lane registers +62.4 ps and the ready registers +74.2 ps; the whole top has
-0.13 ps at SS and +217.6 ps at FF. The budget leaves out the clock tree and
the hold cells, and with them the regions fill as follows (um2).

=============  ======  ====  =====  ======  ============
Region         Design  Hold  Clock  Repair  Share of rows
=============  ======  ====  =====  ======  ============
west, lane 0   901     108   38     51      96.5%
west, lane 1   810     83    33     49      85.3%
east           1,721   57    108    95      86.4%
=============  ======  ====  =====  ======  ============

The clock tree put in 4,662 hold cells, 1,133 of them on the register hops
between the west region's data stages and 690 on the LZ inputs. The first
global route overflows by the following counts of gcells: M2 7,082, M3
1,568, M4 7,082, M5 1,537, M6 7,494 and M7 1,472. The vertical overflow lies
in lane 0's half of the west region (M3, M5 and M7 each about 1,400), the
horizontal overflow spills over slice 0 (about 6,500 a layer) and along the
south channel near its west end (about 280 a layer at x = 30 to 150 um).
The channels' west 30 um and both east ends have none. After the route
stage's repair, setup is -200.9 ps at SS and hold -67.9 ps at FF.

The cause is the west region's data rows. Each lane's 256 data pins stand
0.285 um apart, so a bit has one row for seven registers, six inverters and
a multiplexer; the band would be about 95% full, and the placer pushes the
rows 17 to 25 um off their pins, which the vertical tracks and the wires
over slice 0 then carry. The east region keeps its rows within 1 to 4 um of
their pins. Near-identical floorplans gave first-route totals from 11,000 to
79,000 gcells. A trial slice abstract with each lane's data pins spread
over its half and the control fields interleaved cut the offsets to a
median of 5.5 um, but still overflowed 46,500 gcells. The west region needs
fewer cells in its rows: fewer data stages ahead of the lane register, and
hold on the LZ inputs and the data hops bought with clock arrival rather
than delay cells.

7. Bump map
===========

With the slice of 2061057 the die is 936.48 x 233.18 um, and the bump map
gets a fifth row at y = 225 um, whose 16 um pads reach y = 233 um, past the
top of the core. The M9 straps ended at the core, so the top's floorplan
stopped on the 19 bumps of that row ("has no whole M9 strap of its net
under it"). The top above was placed with 16.4 um pads, which drop that
row. The M8 and M9 straps now run to the die's edge; with 16 um pads the
floorplan then places every one of the 95 bumps over straps of its net
(``pdn: 95 bumps, each over M8 and M9 straps of its net``, floorplan of
the top on the slice views of 2061057, in a build folder of its own). The
grid has not been through DRC or the sign-off grid check with those
straps.

8. Not done
===========

The top has not been routed in detail on the new RTL, and has no final
stage, views or sign-off run. The hop hold budget and the neighbour skew
have not been checked in flat timing, and the top's clock tree is the stock
tree, not the trunk and spine of the plan.
