# Junco-DRW

Junco-DRW is the decompress-and-recompress writer of a GPU copy engine's
asset-streaming path, in ASAP7 at 1.0 GHz. It takes the byte streams of two LZ
decoders (32 B a cycle each), gathers them into 8x8 RGBA8 tiles of 256 B, packs
every complete tile to 32, 64 or 128 B when its pixel deltas allow it, writes it
raw otherwise, and keeps a 4-bit code per tile in 64-bit metadata words. The top
level `junco_drw` holds `NUM_SLICES` = 6 copies of the hardened partition
`junco_slice` (four SRAMs each, 24 in all) and the top logic, in a 4:1 strip
under a power grid fed from a 50 um bump checkerboard.

![Top level of 4de02f3 routed: six slices in a row with 6 um gaps, the 12 um channels and end regions around them (the SRAMs inside the slices are not drawn)](doc/images/top_routed.png)

Both levels are routed clean. After the first full pass, whose top route
left 95,419 violations because each 12 um channel carried a 356-bit lane
(`runs/2026-12-top-route-4.rst`, `runs/2026-12-top-signoff-1.rst`), the
lanes were moved through the slices (`runs/2026-12-lanes-through-slices.rst`,
`runs/2026-12-top-west-rows.rst`). The distributor's copy of the slices' open
rows then still drew some 600 lines through the south channel's west end;
since a lane never has more than two open rows, it now keeps two rows a lane
instead of one a slice, a cycle-exact change (`runs/2026-12-top-loop-mirror.rst`).
With that, the APB registers at the north channel's west end, the narrow
pins on M4 and a placement density of 0.8, the top routes with 0 violations.

The slice's whole sign-off run on 4de02f3 ends in SIGNOFF PASS (28 checks).
The top's whole sign-off run on 99f406c (layout of 25233f3) passes 27 checks, among them routing, DRC, LVS, parasitics, slack in both modes at SS, TT and FF, electrical, clocks and ir, and ends in SIGNOFF FAIL on two: `levels`, because no slice run in the same build had judged the slice's GDS (the slice's run on 4de02f3 judged the same GDS in another build), and `rtl`, open under its 'tool:' row. The slice's whole run was then made in the top's build on 99f406c (SIGNOFF PASS, 28 checks), and the levels check alone now passes there; a whole top run after it is still to be made. `signoff/pending` lists every open item.

The RTL was frozen at 95bf903 and changed after the freeze for the top's
routing reports, in the commits that the run records list. An RTL change
needs a reason from a report, a review or a failing test, written in its
commit message and in `runs/`. CI runs the sign-off coverage check at both
levels beside the bench and mutants.

One sign-off check cannot serve the top. The RTL check pairs registers by
name and names the bits of an unpacked array of vectors whose low index is
above 0 from 0, while the netlist keeps the declared index, so in the top's
run on 4de02f3 every register that it found different or unpaired (316, 144,
and 56 on each side only) belongs to such an array of the metadata port,
the write port or the job pipelines (`signoff/pending`, reason starting with
'tool:'). The same run's equivalence check proves the final top netlist
equal to its RTL and stands in for it.

## Targets and results

Each figure names the run and the commit that produced it. Runs are recorded in
`runs/` (`runs/runs.csv` and one record per run).

| Target (specification) | Result | Run, commit |
|---|---|---|
| Ingest 64.00 B a cycle, both inputs saturated | 64.00, no ready-low cycle, unaligned chunks | sign-off bench of the slice, 4de02f3, and of the top, 99f406c |
| Ready falls within 4 cycles of a slice filling | worst 4 cycles in each of the 6 slices, the farthest included (2 timed fills each); RTL assertions `p_ready_loop`, `p_hold_stops_slot` | `make check-ready-latency`, RTL of bc4ab5f |
| Setup and hold closed, slow and fast corners, both modes | slice: sign-off slack check passes, func setup +29.2 ps SS, +122.0 TT, +167.2 FF, hold +19.4 ps SS, +7.0 ps FF; top: sign-off slack check passes, func setup +8.1 ps SS, +137.1 TT, +206.8 FF, hold +32.8 ps SS, +20.9 TT, +9.2 FF, shift hold +19.9 ps SS, +2.9 ps FF | whole sign-off runs: slice 4de02f3, top 99f406c |
| Partition utilization 54% | slice 54.1% placed, 58.2% final; top end regions within their rows at the placement density of 0.8 (west +287.4 and +295.6 um2, east +25.6 um2) | `make check-layout`, 4de02f3; top floorplan stage, bb0ce00 |
| Top channels at most 12 um | final top: gaps 5.904 um between slices, 11.904 to 12.000 um at the channels and ends, die 936.48 x 233.18 um | `make check-layout`, 4de02f3 |
| SLVT at most 25% of cells | slice 9.3%, top 7.4% of cells | `make check-layout`, 4de02f3 |
| Uncertainty, port delays, 5% OCV | sign-off clocks, constrained, exceptions and sdc checks pass at both levels, with the hop hold budget (inputs no earlier than 8 ps, outputs kept 50 ps) | whole sign-off runs: slice 4de02f3, top 99f406c |
| Coverage 90% of lines and branches | top: lines 99.36%, branches 98.85%; slice: lines 99.83%, branches 99.52% | sign-off coverage check, slice 4de02f3, top 99f406c |
| Mutants 26 of 30 (all) and 14 of 20 (control) | top 27 and 16 (survivors listed in the run record); slice 29 and 18 | sign-off mutants check, slice 4de02f3, top 99f406c |
| Static IR at most 3% at 1.25 times peak power | estimates on the SRAMs' stated powers, final layouts: slice 0.30% VDD, 0.34% VSS; top 1.76% VDD, 1.67% VSS (share 2.375%); both levels 2.06% VDD, 2.01% VSS; sign-off ir check passes at both levels at the workload (slice 0.16% VDD, 0.20% VSS) | `make ir-drop`, 4de02f3; whole sign-off runs |
| No control output unknown after reset | passes (four-state, resets at 16 and 4 cycles) | `make check-reset-x`, 4de02f3 |
| Testbench from random start states | reset, workload, mdport and slots pass from 4 random seeds in both simulators; not rerun on the RTL of bc4ab5f | `make bench-random`, RTL of 43358c7 |
| Netlists equal to their RTL | final netlists of both levels proved by the sign-off equiv check | whole sign-off runs: slice 4de02f3, top 99f406c |
| Netlist BIST simulation | the memory test passes on the final top netlist with the routed slice netlists (20,613 test cycles) and finds the injected fault; the bad case fails | `make bist-netlist`, `make bist-netlist-bad`, 4de02f3 |
| Scan shift through every chain | slice: 4 chains of up to 4,358; top: 28 chains (24 of the slices, 4 of the top), longest 4,358, on the final netlists | `make scan-shift-slice`, `make scan-shift-top`, 4de02f3 |
| Flat timing, every slice copy with its own parasitics | fails: setup met in both modes, func hold +0.22 ps FF, shift hold -1.97 ps SS and -1.56 ps FF on 7 APB ends; 18 scan-out drivers of the slices have no parasitics | `make flat-timing`, 25233f3 |
| Neighbouring slice clock pins within 20 ps; port registers | 7.56 ps at FF, 12.39 ps at SS; the top's port registers within 17.8 ps of the top's mean at FF | `make flat-timing`, 4de02f3 and 25233f3 |
| Clean route, DRC and LVS | slice: 0 router violations, DRC and LVS pass; top: 0 router violations, DRC (0 violations) and LVS pass | whole sign-off runs: slice 4de02f3, top 99f406c |

Cell counts at the first synthesis (slow corner): slice 62,977, top logic
36,506; at the current RTL: slice 66,880 (4de02f3), top logic 25,950 with
9,456 registers (bc4ab5f). `NUM_SLICES` = 6 is the count that comes nearest the planned 225,000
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
| `make bump-picture` | the bump map over the slices and the M8 and M9 straps, `doc/images/bumps.png` |
| `make handoff-slice`, `make handoff-top`, `make handoff-bad` | hand-off views of a built level with a manifest, each read back by another tool; the bad cases |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed layout |
| `make check-budget-top` | the top's end regions against their units' synthesized areas |
| `make ci-sources` | sign-off lock, design, bench, coverage and mutants at both levels |
| `tb/run_bench.sh N TEST` | the top testbench at `NUM_SLICES` = N (6, 7, 8) |
| `bash tb/unit/run_<unit>.sh` | unit testbenches, in both simulators; `run_drw_distributor_equiv.sh` compares the distributor cycle by cycle with its previous mirror (`BAD=1` for the bad case) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top testbench, unit testbenches, simulation models of kit cells |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, bump map, power grid, scan and placement scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | table of runs and one record per deciding run |
