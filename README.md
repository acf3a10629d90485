# Junco-DRW

Junco-DRW is the decompress-and-recompress writer of a GPU copy engine's
asset-streaming path, in ASAP7 at 1.0 GHz. It takes the byte streams of two LZ
decoders (32 B a cycle each), gathers them into 8x8 RGBA8 tiles of 256 B, packs
every complete tile to 32, 64 or 128 B when its pixel deltas allow it, writes it
raw otherwise, and keeps a 4-bit code per tile in 64-bit metadata words. The top
level `junco_drw` holds `NUM_SLICES` = 6 copies of the hardened partition
`junco_slice` (four SRAMs each, 24 in all) and the top logic, in a 4:1 strip
under a power grid fed from a 50 um bump checkerboard.

![Top level of f03e09c routed: six slices in a row with 6 um gaps, the 12 um channels and end regions around them (the SRAMs inside the slices are not drawn)](doc/images/top_routed.png)

The layouts are those of f03e09c. Both levels route with 0 violations,
each decoder's lane runs through the slices, and the APB registers sit at the
north channel's west end. Commands and status cross between `apb_clk` and
`clk` as whole words, so bits written or changed together are always taken
together (specification, section 8.1).

Both levels are signed off on the layouts of f03e09c. In a clean clone
(`runs/2026-12-ack-crossing.rst`) make built both levels and ran the
project's own checks, which all pass (figures below). The slice's whole
sign-off run and then the top's end in SIGNOFF PASS (28 checks at the slice, 29 at the top, levels included), and
no item is pending. The hand-off views of both levels pass their
read-backs (`make handoff`).

Open beyond that: the ingest target is missed on chunks of varying size,
where the testbench's `chunks` run (`make bench-chunks`, a listed miss)
sees decoder 1 refused in most jobs, up to 59 cycles in the worst of 1,000
draws of 4,800 tiles (`runs/2026-12-chunks.rst`, targets table below). The
top's clock tree is the flow's own.

## Targets and results

Each figure names the run and the commit that produced it. Runs are recorded in
`runs/` (`runs/runs.csv` and one record per run).

| Target (specification) | Result | Run, commit |
|---|---|---|
| Ingest 64.00 B a cycle, both inputs saturated | 1 KB chunks 13 B into a row (`workload`): 64.00, no ready-low cycle, 1.00 write beat a cycle; chunks of 320 to 2,911 B to the less loaded decoder (`chunks`): missed; over 1,000 draws of 1,600 tiles (about 6,440 cycles) decoder 0 refused 0 cycles at the median, 2 at the 95th percentile, 6 at worst, decoder 1 3, 12 and 26 at N = 6 (1, 8 and 25 at N = 8), lowest rate 63.87 B a cycle; over 1,000 draws of 4,800 tiles decoder 0 0, 4 and 9, decoder 1 12, 32 and 59 at N = 6, lowest 63.90; the worst draw is not a bound; 0.99 write beats a cycle | sign-off bench, release run on f03e09c; `tb/run_bench.sh` 6 and 8 `chunks`, seeds 1 to 1,000, 70bb544 (`runs/2026-12-chunks.rst`) |
| Ready falls within 4 cycles of a slice filling | worst 4 cycles in each of the 6 slices, the farthest included (2 timed fills each); RTL assertions `p_ready_loop`, `p_hold_stops_slot` | `make check-ready-latency`, release run on f03e09c |
| Setup and hold closed, slow and fast corners, both modes | slice: func setup +29.2 ps SS, +122.0 TT, +167.2 FF, hold +19.4 ps SS, +7.0 ps FF; top: func setup +20.0 ps SS, +152.7 TT, +227.7 FF, hold +41.8 ps SS, +10.3 ps FF, shift hold +40.0 ps SS, +8.2 ps FF; the slack check passes at both levels | whole sign-off runs, release run on f03e09c |
| Partition utilization 54% | slice 54.1% placed, 58.2% final; top end regions within their rows at the placement density of 0.8 (west +293.3 and +277.0 um2, east +31.1 um2) | `make check-layout` and the top's floorplan stage, release run on f03e09c |
| Top channels at most 12 um | final top: gaps 5.904 um between slices, 11.904 to 12.000 um at the channels and ends, die 936.48 x 233.18 um | `make check-layout`, release run on f03e09c |
| SLVT at most 25% of cells | slice 9.3%, top 8.9% of cells (6.7% of the top's cell area) | `make check-layout`, release run on f03e09c |
| Uncertainty, port delays, 5% OCV | sign-off clocks, constrained, exceptions and sdc checks pass at both levels, with the hop hold budget (inputs no earlier than 8 ps, outputs kept 50 ps) | whole sign-off runs, release run on f03e09c |
| Coverage 90% of lines and branches | top: lines 99.38%, branches 98.87%; slice: lines 99.83%, branches 99.52% | sign-off coverage check, release run on f03e09c |
| Mutants 26 of 30 (all) and 14 of 20 (control) | top 29 and 17; slice 29 and 18 (survivors and their reasons in `runs/2026-12-status-crossing.rst` and `runs/2026-12-release-1.rst`; the same survivors on f03e09c) | sign-off mutants check, release run on f03e09c |
| Static IR at most 3% at 1.25 times peak power | estimates on the SRAMs' stated powers, final layouts: slice 0.30% VDD, 0.34% VSS; top 1.76% VDD, 1.76% VSS (share 2.375%); both levels 2.06% VDD, 2.10% VSS (maps `doc/images/ir_*.png`); sign-off ir check passes at the workload, slice 0.20%, top 0.62% VDD and 0.60% VSS, counting each slice with its own run's 35.6 mW (234.5 mW in all) | `make ir-drop` and whole sign-off runs, release run on f03e09c |
| No control output unknown after reset | passes (four-state, resets at 16 and 4 cycles) | `make check-reset-x`, release run on f03e09c |
| Testbench from random start states | reset, workload, mdport and slots pass from 4 random seeds in both simulators | `make bench-random`, release run on f03e09c |
| APB reset entry, status and command crossings with late synchroniser bits | APB accesses at the reset's first three edges, 48 core resets after a start, 12 failing memory tests, 64 jobs with STATUS read back to back, 96 CLEAR_ERRORS writes with a refused start and 64 APB resets with command toggles set, each split by two clk edges, pass at 4 seeds; the last two runs fail on the RTL of e4d5fc9, the first four on 1876baf; a start written on the edge of the first status word showing a core reset (`start_after_reset`, 16 to 20 such starts a seed) is refused and never run at 4 seeds, and failed on 70bb544; STATUS latencies within their documented bounds (8 seeds of 1,000 iterations) | `make bench-crossing`, release run on f03e09c; `start_after_reset` and `status_latency` on the same build (`runs/2026-12-ack-crossing.rst`, `runs/2026-12-command-crossing.rst`, `runs/2026-12-status-crossing.rst`) |
| Netlists equal to their RTL | final netlists of both levels proved by the sign-off equiv and rtl checks | whole sign-off runs, release run on f03e09c |
| Netlist BIST simulation | the memory test passes on the final netlists (20,845 test cycles, BIST_RESULT 0); a fault in every 256x64 macro reads 0x3f, one in slice 0's stage A SRAM 0x01, one in slice 5's metadata SRAM 0x20; both bad cases fail | `make bist-netlist`, `make bist-netlist-bad`, release run on f03e09c |
| Scan shift through every chain | slice: 4 chains of up to 4,358; top: 28 chains (24 of the slices, 4 of the top), longest 4,358, on the final netlists | `make scan-shift-slice`, `make scan-shift-top`, release run on f03e09c |
| Flat timing, every slice copy with its own parasitics | setup and hold met in both modes, every driver annotated, the port budgets' reference register within 0.01 ps of the top's mean: func setup +13.18 ps SS, hold +25.59 ps SS, +6.14 ps FF | `make flat-timing`, release run on f03e09c |
| Neighbouring slice clock pins within 20 ps; port registers | met: at most 6.05 ps apart at SS and 8.42 ps at FF (slices 4 and 5); the top's port registers within 24.54 ps (func, `clk`), 23.33 ps (func, `apb_clk`, the APB reset synchroniser) and 24.90 ps (shift) of the top's mean at SS | `make flat-timing`, release run on f03e09c |
| Clean route, DRC and LVS | slice: 0 router violations, DRC and LVS pass; top: 0 router violations, DRC (0 violations) and LVS pass | whole sign-off runs, release run on f03e09c |

Cell counts at the first synthesis (slow corner): slice 62,977, top logic
36,506; at the current RTL: slice 66,880 (4de02f3), top logic 25,916 with
9,456 registers (f03e09c). `NUM_SLICES` = 6 is the count that comes nearest
the planned 225,000 placed cells, as the specification's section 11
derives.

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
| `make -j2 -k signoff` | both levels to GDS, the sign-off command on each, and beside them the own checks below |
| `make equiv-slice` | proves the placed slice netlist equal to its RTL |
| `make flat-timing` | the top with every slice copy, each mode and corner |
| `make check-layout` | utilization, gaps, SLVT share, clock slew where limited |
| `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-bad` | scan flush through every chain of the netlists |
| `make bist-netlist`, `make bist-netlist-bad` | memory test on the netlists |
| `make check-reset-x` | four-state simulation: no control output unknown after reset |
| `make bench-random`, `make check-ready-latency` | testbench from random start states; ready latency |
| `make bench-crossing` | the APB reset entry, the status and command crossings with late synchroniser bits, at 4 seeds |
| `make bench-status-latency` | the STATUS latencies after a change and the resets against their documented bounds, and the start procedure after a reset, at 4 seeds |
| `make bench-chunks` | the ingest rate on chunks of varying size, which the design misses (a listed miss) |
| `make power-estimate`, `make ir-drop`, `make ir-images` | peak-power table and static IR drop at the workload and 1.25 times; the maps at 1.25 times in `doc/images` |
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
