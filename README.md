# Junco-DRW

Junco-DRW is the decompress-and-recompress writer of a GPU copy engine's
asset-streaming path, in ASAP7 at 1.0 GHz. It takes the byte streams of two LZ
decoders (32 B a cycle each), gathers them into 8x8 RGBA8 tiles of 256 B, packs
every complete tile to 32, 64 or 128 B when its pixel deltas allow it, writes it
raw otherwise, and keeps a 4-bit code per tile in 64-bit metadata words. The top
level `junco_drw` holds `NUM_SLICES` = 6 copies of the hardened partition
`junco_slice` (four SRAMs each, 24 in all) and the top logic, in a 4:1 strip
under a power grid fed from a 50 um bump checkerboard.

![Top level placed on the slice of 2061057: six slices in a row, 6 um gaps, 12 um channels and end regions](doc/images/top_placed.png)

The design is **not signed off**. After the first full pass, whose top
route left 95,419 violations because each 12 um channel carried a 356-bit
lane beside the ingress and the write port (`runs/2026-12-top-route-4.rst`,
`runs/2026-12-top-signoff-1.rst`), the lanes were moved through the slices
(`runs/2026-12-lanes-through-slices.rst`). Each slice now takes both lanes
on its west edge and passes them on at its east edge through one register
stage, rotates its own bytes, and passes the write chain's stall west one
slice a cycle through a one-entry skid. The slice of this RTL is routed to
GDS with its pins over the full height of both edges, and its whole
sign-off run on 5e506c0 ends in SIGNOFF PASS (28 checks, 64 minutes). The top is placed on it and its end regions
pass their area budget, but its global route overflows in the west region,
where the data rows of both lanes do not fit at their pins' heights once
the clock tree and hold cells are in, so the top is not routed, has no
final stage and no sign-off run on this RTL. `signoff/pending` lists every
open item.

The RTL was frozen at 95bf903 and changed after the freeze for the top's
routing report, in the four commits that the run record lists. An RTL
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
| Ingest 64.00 B a cycle, both inputs saturated | 64.00, no ready-low cycle, unaligned chunks | sign-off bench of both levels, 5e506c0 |
| Ready falls within 4 cycles of a slice filling | worst 4 cycles in each of the 6 slices, the farthest included (2 timed fills each); RTL assertions `p_ready_loop`, `p_hold_stops_slot` | `make check-ready-latency`, 5e506c0 |
| Setup and hold closed, slow and fast corners, both modes | slice: sign-off slack check passes, func setup +26.5 ps SS, +117.0 ps TT, +161.6 ps FF, hold +15.1 ps SS, +11.0 ps TT, +5.6 ps FF, lane outputs +85.2 ps SS; top: not laid out to its final stage on this RTL (global route: setup -200.9 ps SS, hold -67.9 ps FF on the overflow's detours); on the RTL of 95bf903, before the revision, the top's whole run on its unclean route read func setup -59.5 ps SS and shift hold -117.9 ps SS | whole sign-off run of the slice, 5e506c0; `runs/2026-12-lanes-through-slices.rst` (top, 029607f); c5a9683 (top, before the revision) |
| Partition utilization 54% | slice 54.1% placed, 58% final (2061057); top logic of this RTL: end regions within their budget at 0.85 before the clock tree (west +106.2 and +109.0 um2, east +144.3 um2), 85.3 to 96.5% of their rows after it | flow reports, 2061057; `make check-budget-top` and placed top, 029607f |
| Top channels at most 12 um | placed top of this RTL: every gap 5.90 to 12.00 um, die 936.48 x 233.18 um, aspect 4.016 | `make check-floorplan-top`, 029607f |
| SLVT at most 25% of cells | before the revision: slice 3.5%, top 9.5% of its cells (final); not measured on this RTL | `make check-layout`, 95c9ad1 |
| Uncertainty, port delays, 5% OCV | slice: sign-off clocks, constrained, exceptions and sdc checks pass with the hop hold budget (inputs no earlier than 8 ps, outputs kept 50 ps); top: before the revision the same checks passed (c5a9683) | whole sign-off run of the slice, 5e506c0 |
| Coverage 90% of lines and branches | top: lines 99.36%, branches 98.79%; slice: lines 99.83%, branches 99.52%; both in CI | sign-off coverage check, 5e506c0 |
| Mutants 26 of 30 (all) and 14 of 20 (control) | top 28 and 16, slice 29 and 18 | sign-off mutants check, 5e506c0 |
| Static IR at most 3% at 1.25 times peak power | slice of this RTL: sign-off ir check passes (0.17% VDD, 0.12% VSS at the workload against its 0.5% share); before the revision, estimates on the final layouts: slice 0.32% VDD, 0.42% VSS; top 1.74% VDD, 1.90% VSS (share 2.375%); both levels 2.06% VDD, 2.32% VSS; sign-off ir of the top at its bumps 1.00% VDD, 0.81% VSS (share 1.9%) | whole sign-off run of the slice, 5e506c0; `make ir-drop`, 95c9ad1; c5a9683 |
| No control output unknown after reset | passes (four-state, resets at 16 and 4 cycles) | `make check-reset-x`, 95bf903 |
| Testbench from random start states | reset, workload, mdport and slots pass from 4 random seeds in both simulators | `make bench-random`, 95bf903 |
| Netlists equal to their RTL | slice of this RTL: placed netlist proved (`make equiv-slice`) and final netlist by the sign-off equiv check; top: before the revision (95bf903, c5a9683) | whole sign-off run of the slice, 5e506c0 |
| Netlist BIST simulation | before the revision: the memory test passes, and finds the injected fault, on the final top netlist with the routed slice netlists; not run on this RTL, which has no final top | `make bist-netlist`, 95c9ad1 |
| Scan shift through every chain | slice: 4 chains of 4,202 pass on the routed netlist; top: all 28 chains (24 of the slices, 4 of the top) pass on the final top netlist with the routed slices | `make scan-shift-slice`, `make scan-shift-top`, 95c9ad1 |
| Flat timing, every slice copy with its own parasitics | not run on this RTL (no routed top); before the revision it failed: func setup -56.9 ps slow, shift hold -138.1 ps slow, slice boundary setup -7.4 ps slow | `make flat-timing`, 95c9ad1 |
| Neighbouring slice clock pins within 20 ps; port registers | not measured on this RTL; before the revision 24.6 ps slow, 21.1 ps fast (slices 4 and 5), over the plan | `make flat-timing`, 95c9ad1 |
| Clean route, DRC and LVS | slice of this RTL: 0 router violations, DRC and LVS clean; top: not routed on this RTL, its first global route overflows 11,709 gcells before repair; before the revision 94,985 router violations | whole sign-off run of the slice, 5e506c0; `runs/2026-12-lanes-through-slices.rst`; c5a9683 |

Cell counts at the first synthesis (slow corner): slice 62,977, top logic
36,506; at the current RTL: slice 66,880 (5e506c0), top logic 31,824 with
11,528 registers (029607f). `NUM_SLICES` = 6 is the count that comes nearest the planned 225,000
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
