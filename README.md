# Junco-DRW

Junco-DRW is the decompress-and-recompress writer of a GPU copy engine's
asset-streaming path, in ASAP7 at 1.0 GHz. It takes the byte streams of two LZ
decoders (32 B a cycle each), gathers them into 8x8 RGBA8 tiles of 256 B, packs
every complete tile to 32, 64 or 128 B when its pixel deltas allow it, writes it
raw otherwise, and keeps a 4-bit code per tile in 64-bit metadata words. The top
level `junco_drw` holds `NUM_SLICES` = 6 copies of the hardened partition
`junco_slice` (four SRAMs each, 24 in all) and the top logic, in a 4:1 strip
under a power grid fed from a 50 um bump checkerboard.

![Top level routed at 95bf903, signal layers M2 to M6: six slices in a row, 12 um channels](doc/images/top_routed.png)

The design is **not signed off**. The slice is routed to GDS and its whole
sign-off run ends in SIGNOFF PASS (28 checks, run on 636b2df,
`runs/2026-12-top-signoff-1.rst`; first at 800bca4); it is the hardened
block of the top, and its rebuilds have been byte-identical. The top is
placed on the routed slice's views, has its clock tree, is routed with its
congestion and goes through the final stage to GDS and its timing views,
but its route is not clean: the detailed router rests after 11 rounds with
95,419 violations, 78,000 of them at the two ends of the strip, where the
channels carry more nets than tracks (`runs/2026-12-top-route-4.rst`). The
layout tool keeps no parasitics of a layout with shorts, so the final
stage has OpenROAD extract the top (`tools/README.rst`) and the ECO stage
passes the top on unchanged. The top's whole sign-off run on c5a9683 ends in
SIGNOFF OPEN: 22 checks pass, among them levels, clocks, constraints,
crossings, equivalence, gate simulation, power and IR drop fed at the bumps
(1.00% VDD, 0.81% VSS against the top's share of 1.9%), and the routing, DRC,
LVS, parasitics, slack, electrical and RTL checks stay open
(`runs/2026-12-top-signoff-1.rst`). `signoff/pending` lists every open
item.

The RTL is frozen at 95bf903. After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit message and
in `runs/`. CI runs the sign-off coverage check at both levels beside the
bench and mutants.

One sign-off check cannot serve the top. The RTL check pairs registers
by name and names the bits of an unpacked array of vectors whose low index
is above 0 from 0, while the netlist keeps the declared index, so at the top
it pairs 494 registers of the east end's job pipelines and the write and
metadata ports with none or with the wrong bit (`signoff/pending`, reason
starting with 'tool:'). The same run's equivalence check proves the final
top netlist equal to its RTL and stands in for it.

## Targets and results

Each figure names the run and the commit that produced it. Runs are recorded in
`runs/` (`runs/runs.csv` and one record per run).

| Target (specification) | Result | Run, commit |
|---|---|---|
| Ingest 64.00 B a cycle, both inputs saturated | 64.00, no ready-low cycle | sign-off bench of both levels, 056414d |
| Ready falls within 4 cycles of a slice filling | worst 4 cycles over 12 timed fills (6 slices, all in the backlog test), RTL assertions `p_ready_loop`, `p_hold_stops_slot` | `make check-ready-latency`, 95bf903 |
| Setup and hold closed, slow and fast corners, both modes | slice: sign-off slack check passes (setup +19.8 ps SS, hold +7.5 ps FF, func; shift +4,686.8 ps); top, whole sign-off run on the unclean route: func setup -59.5 ps SS (TNS -3.461 ns, 198 endpoints), +94.1 ps TT, +164.9 ps FF; func hold +23.7 / +9.4 / +0.8 ps; shift setup +4,724.7 ps SS; shift hold -117.9 ps SS (TNS -4.727 ns, 124 endpoints), -92.8 ps TT, -76.9 ps FF, on the APB inputs and the hops into the APB registers | whole sign-off runs, 636b2df (slice) and c5a9683 (top, layout of 95bf903) |
| Partition utilization 54% | slice 54.0% placed, 57.2% final; top logic 29.1% of the core outside the slices (10,030 um2 of cells) | `make check-layout`, 95c9ad1 |
| Top channels at most 12 um | every gap 6.00 to 12.00 um (12 um after slice 0) placed and final; die 928.464 x 229.536 um, aspect 4.045 | `make check-layout`, 95c9ad1 |
| SLVT at most 25% of cells | slice 3.5%, top 9.5% of its cells (final) | `make check-layout`, 95c9ad1 |
| Uncertainty, port delays, 5% OCV | sign-off clocks, constrained, exceptions and sdc checks pass; port registers within 30.2 ps of the mean, clock skew 67.6 ps, clock slew 34.3 ps | whole sign-off run of the top, c5a9683 |
| Coverage 90% of lines and branches | top: lines 99.3%, branches 98.7%; slice passes; both in CI | whole sign-off runs, 636b2df and c5a9683 |
| Mutants 26 of 30 (all) and 14 of 20 (control) | top 28 and 17, slice 28 and 18 | whole sign-off runs, c5a9683 (top), 636b2df (slice) |
| Static IR at most 3% at 1.25 times peak power | estimates on the final layouts: slice 0.32% VDD, 0.42% VSS; top 1.74% VDD, 1.90% VSS (share 2.375%); both levels 2.06% VDD, 2.32% VSS; sign-off ir check of the top fed at its bumps, at the workload with each slice at its own run's 32.26 mW: 1.00% VDD, 0.81% VSS (share 1.9%), passes | `make ir-drop`, 95c9ad1; whole sign-off run, c5a9683 |
| No control output unknown after reset | passes (four-state, resets at 16 and 4 cycles) | `make check-reset-x`, 95bf903 |
| Testbench from random start states | reset, workload, mdport and slots pass from 4 random seeds in both simulators | `make bench-random`, 95bf903 |
| Top netlist equal to its RTL | placed netlist proved (`make equiv-top`, 95bf903); final netlist proved by the sign-off equiv check | whole sign-off run, c5a9683 |
| Netlist BIST simulation | the memory test passes, and finds the injected fault, on the final top netlist with the routed slice netlists | `make bist-netlist`, 95c9ad1 |
| Scan shift through every chain | slice: 4 chains of 4,202 pass on the routed netlist; top: all 28 chains (24 of the slices, 4 of the top) pass on the final top netlist with the routed slices | `make scan-shift-slice`, `make scan-shift-top`, 95c9ad1 |
| Flat timing, every slice copy with its own parasitics | fails: func setup -56.9 ps slow (TNS -685.2 ps), hold +0.4 ps fast; shift hold -138.1 ps slow, -82.0 ps fast; slice boundary setup -7.4 ps slow | `make flat-timing`, 95c9ad1 |
| Neighbouring slice clock pins within 20 ps; port registers | 24.6 ps slow, 21.1 ps fast (slices 4 and 5), over the plan; port registers within 28.4 ps of the mean at the slow corner | `make flat-timing`, 95c9ad1 |
| Clean route, DRC and LVS | top: 94,985 router violations and one open net, 14,857 DRC markers in 13 judged rules (428 of 2,139 windows), 1,488 shorts; slice: 0, 0 and 0 | whole sign-off runs, c5a9683 (top), 636b2df (slice) |

Cell counts at the first synthesis (slow corner): slice 62,977, top logic
36,506; at the current RTL: slice 64,836 (95bf903), top logic 38,096 with 13,531 registers (95bf903). `NUM_SLICES` = 6 is the count that comes nearest the planned 225,000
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
