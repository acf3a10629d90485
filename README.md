# Junco-DRW

Junco-DRW is the decompress-and-recompress writer of a GPU copy engine's
asset-streaming path, in ASAP7 at 1.0 GHz. It takes the byte streams of two LZ
decoders (32 B a cycle each), gathers them into 8x8 RGBA8 tiles of 256 B, packs
every complete tile to 32, 64 or 128 B when its pixel deltas allow it, writes it
raw otherwise, and keeps a 4-bit code per tile in 64-bit metadata words. The top
level `junco_drw` holds `NUM_SLICES` = 6 copies of the hardened partition
`junco_slice` (four SRAMs each, 24 in all) and the top logic, in a 4:1 strip
under a power grid fed from a 50 um bump checkerboard.

![Top level placed on the slice of 43358c7: six slices in a row, 6 um gaps, 12 um channels and end regions](doc/images/top_placed.png)

The design is **not signed off**. After the first full pass, whose top route
left 95,419 violations because each 12 um channel carried a 356-bit lane
beside the ingress and the write port (`runs/2026-12-top-route-4.rst`,
`runs/2026-12-top-signoff-1.rst`), the lanes were moved through the slices
(`runs/2026-12-lanes-through-slices.rst`). Each slice takes both lanes on
its west edge and passes them on at its east edge through one register
stage, rotates its own bytes, and passes the write chain's stall west one
slice a cycle through a one-entry skid. The ingress now has five registers a
data bit from the LZ pins to slice 0, the lane registers of the top stand in
their bit rows, and the slice's lane control pins stand at the south end of
its edges next to the top's distributor (`runs/2026-12-top-west-rows.rst`).
The slice of 43358c7 is routed to GDS and its whole sign-off run ends in
SIGNOFF PASS (28 checks). The top is placed on it, and its detailed route
leaves 11,284 violations, 10,360 of them in the distributor loop's stretch
of the south channel and 491 at the west region's south corner, so the top
has no final stage and no sign-off run on this RTL. `signoff/pending` lists
every open item.

The RTL was frozen at 95bf903 and changed after the freeze for the top's
routing reports, in the commits that the two run records list. An RTL
change needs a reason from a report, a review or a failing test, written in
its commit message and in `runs/`. CI runs the sign-off coverage check at
both levels beside the bench and mutants.

One sign-off check cannot serve the top. The RTL check pairs registers
by name and names the bits of an unpacked array of vectors whose low index
is above 0 from 0, while the netlist keeps the declared index, so in the
top's run on c5a9683 it paired 494 registers of the east end's job
pipelines and the write and metadata ports with none or with the wrong bit
(`signoff/pending`, reason starting with 'tool:'). The same run's
equivalence check proves the final top netlist equal to its RTL and stands
in for it.

## Targets and results

Each figure names the run and the commit that produced it. Runs are recorded in
`runs/` (`runs/runs.csv` and one record per run).

| Target (specification) | Result | Run, commit |
|---|---|---|
| Ingest 64.00 B a cycle, both inputs saturated | 64.00, no ready-low cycle, unaligned chunks | sign-off bench of the top (RTL of 08c1206) and of the slice, 43358c7 |
| Ready falls within 4 cycles of a slice filling | worst 4 cycles in each of the 6 slices, the farthest included (2 timed fills each); RTL assertions `p_ready_loop`, `p_hold_stops_slot` | `make check-ready-latency`, RTL of 08c1206 |
| Setup and hold closed, slow and fast corners, both modes | slice: sign-off slack check passes, func setup +29.2 ps SS, +122.0 ps TT, +167.2 ps FF, hold +19.4 ps SS, +14.1 ps TT, +7.0 ps FF, output setup +78.9 ps SS; top: not laid out to its final stage on this RTL (global route after repair: setup -152.7 ps SS, hold +6.6 ps FF); on the RTL of 95bf903, before the revision, the top's whole run on its unclean route read func setup -59.5 ps SS and shift hold -117.9 ps SS | whole sign-off run of the slice, 43358c7; `runs/2026-12-top-west-rows.rst` (top, 43358c7); c5a9683 (top, before the revision) |
| Partition utilization 54% | slice 54% placed, 58% final; top logic of this RTL: end regions within their budget at 0.85 before the clock tree (west +349.7 and +352.2 um2, east +141.6 um2) | flow reports, 43358c7; `make check-budget-top`, 08c1206 |
| Top channels at most 12 um | placed top of this RTL: every gap 5.90 to 12.00 um, die 936.48 x 233.18 um, aspect 4.016 | `make check-floorplan-top`, 43358c7 |
| SLVT at most 25% of cells | before the revision: slice 3.5%, top 9.5% of its cells (final); not measured on this RTL | `make check-layout`, 95c9ad1 |
| Uncertainty, port delays, 5% OCV | slice: sign-off clocks, constrained, exceptions and sdc checks pass with the hop hold budget (inputs no earlier than 8 ps, outputs kept 50 ps); top: before the revision the same checks passed (c5a9683) | whole sign-off run of the slice, 43358c7 |
| Coverage 90% of lines and branches | top: lines 99.35%, branches 98.78%; slice: lines 99.83%, branches 99.52%; both in CI | sign-off coverage check, top on the RTL of 08c1206, slice 43358c7 |
| Mutants 26 of 30 (all) and 14 of 20 (control) | top 28 and 16, slice 29 and 18 | sign-off mutants check, top on the RTL of 08c1206, slice 43358c7 |
| Static IR at most 3% at 1.25 times peak power | slice of this RTL: sign-off ir check passes (0.16% VDD, 0.20% VSS at the workload against its 0.5% share, estimate on the SRAMs' stated powers); before the revision, estimates on the final layouts: slice 0.32% VDD, 0.42% VSS; top 1.74% VDD, 1.90% VSS (share 2.375%); both levels 2.06% VDD, 2.32% VSS; sign-off ir of the top at its bumps 1.00% VDD, 0.81% VSS (share 1.9%) | whole sign-off run of the slice, 43358c7; `make ir-drop`, 95c9ad1; c5a9683 |
| No control output unknown after reset | passes (four-state, resets at 16 and 4 cycles) | `make check-reset-x`, 43358c7 |
| Testbench from random start states | reset, workload, mdport and slots pass from 4 random seeds in both simulators; the lane and buffer monitors arm only once a reset has been seen (they judged power-up contents before, and failed 12 of 16 runs) | `make bench-random` with the monitors as fixed after 0eb7d82, RTL of 43358c7 |
| Netlists equal to their RTL | slice of this RTL: final netlist proved by the sign-off equiv check; top: before the revision (95bf903, c5a9683) | whole sign-off run of the slice, 43358c7 |
| Netlist BIST simulation | before the revision: the memory test passes, and finds the injected fault, on the final top netlist with the routed slice netlists; not run on this RTL, which has no final top | `make bist-netlist`, 95c9ad1 |
| Scan shift through every chain | slice: 4 chains of up to 4,358 pass on the routed netlist; top: before the revision all 28 chains (24 of the slices, 4 of the top) passed on the final top netlist with the routed slices | `make scan-shift-slice`, 43358c7; `make scan-shift-top`, 95c9ad1 |
| Flat timing, every slice copy with its own parasitics | not run on this RTL (no routed top); before the revision it failed: func setup -56.9 ps slow, shift hold -138.1 ps slow, slice boundary setup -7.4 ps slow | `make flat-timing`, 95c9ad1 |
| Neighbouring slice clock pins within 20 ps; port registers | not measured on this RTL; before the revision 24.6 ps slow, 21.1 ps fast (slices 4 and 5), over the plan | `make flat-timing`, 95c9ad1 |
| Clean route, DRC and LVS | slice of this RTL: 0 router violations, DRC and LVS clean; top: not routed clean on this RTL, its detailed route leaves 11,284 violations, 10,360 in the distributor loop's stretch of the south channel; before the revision 94,985 router violations | whole sign-off run of the slice, 43358c7; `runs/2026-12-top-west-rows.rst`; c5a9683 |

Cell counts at the first synthesis (slow corner): slice 62,977, top logic
36,506; at the current RTL: slice 66,880 (43358c7), top logic 28,491 with
9,836 registers (08c1206). `NUM_SLICES` = 6 is the count that comes nearest the planned 225,000
placed cells, as the specification's section 11 derives.

## Using the repository

The test command, which CI runs, is

    make ci

It needs the sign-off command `signoff` (installed on the build machine, a
required tool), the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names, Verilator, OpenROAD, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated file.

Other targets are listed below.

| Target | What it does |
|---|---|
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make place-slice`, `make place-top` | floorplan, grid, scan, placement |
| `make gds-slice`, `make views-slice`, `make gds-top`, `make views-top` | clock tree, routing, ECO, final timing, GDS and the timing views of each level |
| `make -k signoff` | both levels to GDS, the sign-off command on each, then the own checks below |
| `make equiv-slice` | proves the placed slice netlist equal to its RTL |
| `make flat-timing` | the top with every slice copy, each mode and corner |
| `make check-layout` | utilization, gaps, SLVT share, clock slew where limited |
| `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-bad` | scan flush through every chain of the netlists |
| `make bist-netlist`, `make bist-netlist-bad` | memory test on the netlists |
| `make check-reset-x` | four-state simulation: no control output unknown after reset |
| `make bench-random`, `make check-ready-latency` | testbench from random start states; ready latency |
| `make power-estimate`, `make ir-drop` | peak-power table and static IR drop at the workload and 1.25 times |
| `make signoff-sources` | writes the top's supply feed points under its bumps for the sign-off configuration |
| `make flow-images`, `make flow-images-routed` | layout pictures in `doc/images/` |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed layout |
| `make check-budget-top` | the top's end regions against their units' synthesized areas |
| `make ci-sources` | sign-off lock, design, bench, coverage and mutants at both levels |
| `tb/run_bench.sh N TEST` | the top testbench at `NUM_SLICES` = N (6, 7, 8) |
| `bash tb/unit/run_<unit>.sh` | unit testbenches, in both simulators |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top testbench, unit testbenches, simulation models of kit cells |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, bump map, power grid, scan and placement scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | table of runs and one record per deciding run |
