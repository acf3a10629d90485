# Junco-DRW

Junco-DRW is the decompress-and-recompress writer of a GPU copy engine's
asset-streaming path, in ASAP7 at 1.0 GHz. It takes the byte streams of two LZ
decoders (32 B a cycle each), gathers them into 8x8 RGBA8 tiles of 256 B, packs
every complete tile to 32, 64 or 128 B when its pixel deltas allow it, writes it
raw otherwise, and keeps a 4-bit code per tile in 64-bit metadata words. The top
level `junco_drw` holds `NUM_SLICES` = 6 copies of the hardened partition
`junco_slice` (four SRAMs each, 24 in all) and the top logic, in a 4:1 strip
under a power grid fed from a 50 um bump checkerboard.

![Top level placed at 95bf903, on the routed slice views: six slices in a row, 12 um channels](doc/images/top_placed.png)

The design is **not signed off**. The slice is routed to GDS and its whole
sign-off run ends in SIGNOFF PASS (27 checks, `runs/2026-12-slice-signoff-1.rst`,
800bca4); it is the hardened block of the top, and its later rebuilds have
been byte-identical. The top is placed on the routed slice's views, has its
clock tree and is routed, but not clean. Its west units are placed by unit
(ports and rotators in the west strip, the lane's field registers over
slice 0's lane pins, the distributor and the mapper's control in the 12 um
gap after slice 0), each lane stage stands over the lane pins of the first
slice that reads it, and the mapper copies the job registers before its
window bounds. On 95bf903 global routing leaves 1,907 gcells over capacity
after repair (10,773 in the run before), with setup -109.8 ps at the slow
corner and hold -9.3 ps at the fast, and the detailed router rests after 11
rounds with 95,419 violations, 78,000 of them at the two ends of the strip
(`runs/2026-12-top-route-4.rst`). No clean routed top, top GDS or whole
sign-off run of the top exists yet, and the RTL is not frozen, since routing
the top may still call for RTL changes. `signoff/pending` lists every open
item.

## Targets and results

Each figure names the run and the commit that produced it. Runs are recorded in
`runs/` (`runs/runs.csv` and one record per run).

| Target (specification) | Result | Run, commit |
|---|---|---|
| Ingest 64.00 B a cycle, both inputs saturated | 64.00, no ready-low cycle | sign-off bench of both levels, 056414d |
| Ready falls within 4 cycles of a slice filling | worst 4 cycles over 12 timed fills (6 slices, all in the backlog test), RTL assertions `p_ready_loop`, `p_hold_stops_slot` | `make check-ready-latency`, 95bf903 |
| Setup and hold closed, slow and fast corners, both modes | slice: sign-off slack check passes (flow: setup +17.8 ps SS, hold +8.2 ps FF, func; shift +4,664 ps), 0 router violations; top placed, slow corner, ideal clocks: func +56.2 ps, shift +4,869.9 ps, TNS 0; top after its clock tree: setup -3.5 ps (slow), hold +5.9 ps (fast); top on its global routes after repair: setup -109.8 ps, hold -9.3 ps; detailed route not clean, not extracted | `2026-12-slice-route-3`, whole sign-off run of the slice at 800bca4 (PASS); `make timing-placed-top`, 95bf903; `2026-12-top-route-4`, 95bf903 |
| Partition utilization 54% | slice 54.0% placed, 57.2% final | `make check-layout` (slice), 4a9538e |
| Top channels at most 12 um | every gap 6.00 to 12.00 um (12 um after slice 0), aspect 4.045 (placed) | `make check-floorplan-top`, 95bf903 |
| SLVT at most 25% of cells | slice 3.5%, top 6.5% (after the clock tree) | `make check-layout`, 4a9538e |
| Uncertainty, port delays, 5% OCV | early run of the placed top passes (placement, constrained, exceptions, sdc) | `signoff run --early` on the placed top, 95bf903 |
| Coverage 90% of lines and branches | top: lines 99.3%, branches 98.7% | `signoff --only coverage`, 95bf903 |
| Mutants 26 of 30 (all) and 14 of 20 (control) | top 28 and 17, slice 28 and 18 | `signoff --only mutants`, 95bf903 (top), b54d098 (slice) |
| Static IR at most 3% at 1.25 times peak power | estimates: slice 0.42%, top 1.74% (top after its clock tree), both levels 2.16% | `2026-12-power-2`, bc08a30 |
| No control output unknown after reset | passes (four-state, resets at 16 and 4 cycles) | `make check-reset-x`, 95bf903 |
| Testbench from random start states | reset, workload, mdport and slots pass from 4 random seeds in both simulators | `make bench-random`, 95bf903 |
| Placed top equal to its RTL | proved, the six slices compared at their pins | `make equiv-top`, 95bf903 |
| Netlist BIST simulation | the memory test passes, and finds the injected fault, on the routed slice netlists with the top as RTL; the target takes the top's netlist only once a routed top exists, so no top netlist has run it yet | `make bist-netlist`, 95bf903 |
| Scan shift through every chain | slice: 4 chains of 4,202 pass on the routed netlist; top: all 28 chains (24 of the slices, 4 of the top of 3,382 to 3,383 flops) pass on the placed top netlist with the routed slices | `make scan-shift-slice`, `make scan-shift-top`, 95bf903 |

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
