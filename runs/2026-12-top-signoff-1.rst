.. ----------------------------------------------------------------------------
.. 2026-12-top-signoff-1.rst  First whole sign-off runs of the top
.. ----------------------------------------------------------------------------

======================================
Top sign-off, whole runs 1 to 3
======================================

1. Layout
=========

The top of run ``2026-12-top-route-4`` (RTL of 95bf903, routed with its
congestion, 95,419 router violations after 11 rounds) had no final database,
since the layout tool keeps no parasitics of a layout with shorts and
stopped the ECO stage on 17,460 faults (its message is quoted in
``tools/README.rst``). From 151e4ca a level that routes with its congestion goes on: the ECO stage
passes such a layout on unchanged and says why, and the final stage has the
open extractor take the final DEF (``flow/run_extract.tcl``), so its
parasitics of the shorted nets are estimates. The slice's ECO and final
stages ran again and came out byte-identical. The top then reached its final
DEF, netlist, SPEF, GDS and timing views. A rebuild of the top from
synthesis in a fresh clone of 636b2df (6 threads against 8) gave the same
final DEF and netlist, and a SPEF that differs only in its date line.

The flow's final timing of that layout is given in the following table.

=====  ======  ==========  ==========  ========  ==========
Mode   Corner  Setup ps    TNS ps      Hold ps   TNS ps
=====  ======  ==========  ==========  ========  ==========
func   slow    -56.86      -2,559.30   +27.47    0
func   fast    +187.74     0           +2.68     0
shift  slow    +4,727.81   0           -110.00   -3,906.52
shift  fast    +5,103.06   0           -70.81    -4,449.08
=====  ======  ==========  ==========  ========  ==========

2. Whole run 1
==============

``signoff run -j 8 signoff/junco_drw.toml`` ran whole on that layout at
95c9ad1 and took 77 minutes, most of it in the DRC deck (428 of 2,139
windows). Its verdict line was::

    SIGNOFF FAIL junco_drw (not signed off): 7 passed; failed: gatesim, equiv,
    crossings, placement, macros, grid, antenna, power, corners, clocks, sdc,
    constrained, exceptions; open: rtl, structure, routing, ir, drc, lvs,
    parasitics, slack, electrical, levels, record; not applicable: frozen,
    rebuilt, faults

Every failed check failed only on its pending row, written while the top
had no final layout, under which nothing failed any more. The open checks
and their causes are these.

* structure: ten constant outputs, the low address bits that the interface
  aligns (``wr_addr[5:0]``, ``md_req_addr[2:0]``) and ``apb_pslverr``. They
  are now listed under ``[[allow]]`` with that reason (636b2df).
* slack, functional mode: the chain hops between ``apb_clk`` and ``clk``
  registers were timed through the scan data pins, since the kit's scan flop
  checks SI whatever ``scan_en`` holds. Setup -399.9 ps and hold -878.4 ps at
  the slow corner, 27 endpoints each, for example::

      u_cdc.u_status_sync.stage2_q[1]$_SDFF_PP0_/QN (apb_clk)
        -> u_job_control/held_md_base[27]$_SDFFE_PP0P_/SI (clk)   -0.8784 slack (VIOLATED)

  The layout constraints already bounded these hops; the bounds now stand
  in the functional constraints, which the layout constraints source, so
  that both see them (73fdfd7). The stage keys hash that file too
  (e54a3bd). Without the hops, functional setup at the slow corner is
  -59.5 ps over 198 endpoints and functional hold has no miss.
* slack, shift mode: hold -117.9 ps (slow) to -76.9 ps (fast), 124 to 200
  endpoints, on the APB data inputs and the hops from ``clk`` registers into
  the ``apb_clk`` registers. In test mode the APB registers take ``clk``
  through the clock mux, 60 to 90 ps after the mean arrival, and the flow
  repairs hold with the functional constraints only, where these paths are
  crossings without a hold relation. A hold repair with the shift
  constraints is needed and was not made.
* ir: 5.70 % (VDD) and 5.13 % (VSS) at the east end, against 1.9 %. The
  check fed each net at its block pins, which the grid places on M8 along
  the west edge only. The configuration now feeds both nets under the bumps,
  on every M9 strap of its net that a pad covers (4dfe1f8).
* rtl: the check names the bits of an unpacked array of vectors with a low
  index above 0 from 0, while the netlist keeps the declared index. The RTL
  side has ``md_base_pipe[0][0]`` to ``[5]`` and the netlist
  ``md_base_pipe[0][34]`` to ``[39]`` (declared ``[39:6]``), so 156
  registers pair with none and 338 with a bit of another index. The sign-off
  equivalence check of the same run proves the final netlist equal to the
  RTL. 16 registers of the second ingress, the distributor and lane 1's
  stage are left undecided, cause not traced.
* routing, drc, lvs, parasitics, electrical: the unclean route (94,985
  violations by the check's router, 14,857 DRC markers in 13 judged rules,
  1,488 shorts, one open net, 25 pins over the slew limit on detoured write
  port nets).
* levels: the slice's whole run had judged an earlier stream of the same
  layout, so the slice's whole run was repeated on the present GDS.
* record: the top had no row in ``runs/signoff.csv``.

3. Whole runs 2 and 3
=====================

The bounds through every scan input slowed sign-off's timer about tenfold:
the second whole run, started on 31b13f4,
had written 1,873 of 13,537 registers of its functional session at the slow
corner after 52 minutes, against six minutes for the whole session in run 1,
so it was stopped. The functional constraints now name the hops' scan inputs
(165 into ``apb_clk`` registers, 41 into ``clk`` registers), and the layout
constraints keep the bounds through every scan input with which the top was
laid out (c5a9683). A rebuild of the top from synthesis in a fresh clone of
c5a9683 gave the same final DEF and netlist again.

The slice's whole run was repeated first, on 636b2df, since the top's levels
check wants the slice's own run on the present stream. It passed in 92
minutes::

    SIGNOFF PASS junco_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

The top's third whole run, on c5a9683 (``signoff run -j 8 --record``), took
79 minutes. Its verdict line was::

    SIGNOFF OPEN junco_drw (not signed off): 22 passed; open: rtl, routing,
    drc, lvs, parasitics, slack, electrical; not applicable: frozen, antenna,
    rebuilt, faults, record

The following table gives the top's slack by mode and corner in run 3.

=====  ======  ========  ========  ===========  ========  ========  ===========
Mode   Corner  Setup ps  TNS ns    Endpoints    Hold ps   TNS ns    Endpoints
=====  ======  ========  ========  ===========  ========  ========  ===========
func   SS      -59.5     -3.461    198          +23.7     0         0
func   TT      +94.1     0         0            +9.4      0         0
func   FF      +164.9    0         0            +0.8      0         0
shift  SS      +4,724.7  0         0            -117.9    -4.727    124
shift  TT      +4,969.3  0         0            -92.8     -4.892    162
shift  FF      +5,101.8  0         0            -76.9     -5.365    200
=====  ======  ========  ========  ===========  ========  ========  ===========

The other figures of run 3 are given in the following table.

==============================  ==================================================
Item                            Result
==============================  ==================================================
Clocks, constraints             clocks, constrained, exceptions and sdc pass;
                                latency 990 ps (SS), skew 67.6 ps, slew 34.3 ps,
                                port registers within 30.2 ps of the mean
Static IR drop, bumps           1.00 % VDD (6.98 mV), 0.81 % VSS, limit 1.9 %
Power, workload                 243.4 mW, 193.6 mW of it the six slices
Router violations               94,985 by the check's router, net10720 open
DRC                             14,857 markers in 13 judged rules, on 428
                                of 2,139 windows
LVS                             1,488 shorts, 1 of 74,684 nets open
Slew                            25 pins over 320 ps at SS on the write port
Coverage, mutants               99.3 % lines, 98.7 % branches; 28 of 30, 17 of 20
Die, utilization                928.464 x 229.536 um, 88.5 % with the slices
==============================  ==================================================

The functional setup misses are real paths of the unclean route, the worst
from the distributor's take register to a copy of lane 1's slot gate::

    u_distributor/take_b_q[1][0]$_SDFFE_PP0P_/QN
      -> clone_1_u_distributor_u_lane1_stage_u_slot_gate_u_icg/ENA   -0.0595 slack (VIOLATED)

and the ``md_rsp_data`` inputs into the metadata port (-59.0 ps). The shift
hold misses are those of run 1, which no repair has addressed yet. The levels
check passed on the slice's repeated run, the structure check on the listed
constant outputs, and the IR check with the feed points under the bumps and
each slice counted at the 32.26 mW of its own run. The figures are in
``runs/signoff.csv``, written by this run.

4. Own checks
=============

The project's checks ran on the final netlists and parasitics of the same
layout (build ``build/flow``, 95c9ad1), which the rebuilds of 636b2df and
c5a9683 repeated byte for byte. The following table gives the results.

============================================  =====================================================
Check                                         Result
============================================  =====================================================
``make flat-timing``                          fails: func slow setup -56.86 ps (TNS -685.20 ps),
                                              hold +18.87 ps; func fast setup +198.13 ps, hold
                                              +0.38 ps; shift slow hold -138.08 ps, shift fast
                                              hold -81.98 ps; slice boundary setup -7.42 ps at a
                                              write port clock gate's enable (slow); bad cases fail
``make check-layout``                         passes: top 29.1 % of the core less the slices
                                              (10,030 um2 of cells), SLVT 9.5 % of the top's cells,
                                              gaps 6.00 to 12.00 um; slice 57.2 % final
``make scan-shift-bad`` and ``-top``          bad cases fail; 28 chains pass on the final netlists
``make bist-netlist-bad``, ``bist-netlist``   bad case fails; test and injected fault pass on the
                                              final top netlist with the routed slices
``make check-reset-x``                        passes
``make ir-drop`` (estimates)                  top at 1.25 times: 1.74 % VDD, 1.90 % VSS (share
                                              2.375 %); both levels 2.06 % and 2.32 % (limit 3 %)
``make check-ready-latency``                  worst 4 cycles over 12 fills
============================================  =====================================================

Flat timing reads the six slice copies, each with its own parasitics. The
slice clock pins arrive at 613.7 to 636.5 ps (early) at the slow corner, and
neighbouring slices differ by up to 24.6 ps (slices 4 and 5) at the slow
corner and 21.1 ps at the fast, against the 20 ps planned. The port
registers lie within 28.4 ps of the mean arrival at the slow corner (the
write port's last output word the farthest). The clock slew is not limited
by the constraints, so it was not measured.

5. Open
=======

* The route. The channel ends carry more nets than tracks. On the clock
  tree's placement, 393 nets that stay in the north channel and 434 that
  stay in the south one cross x = 870 um, before the write port's nets to
  the east strip are counted, against 581 to 588 horizontal tracks, while
  cells fill 70 to 84 % of the rows there after routing. The write port's
  data runs west along the channel to its byte column and back east to the
  ports, about 2 x 256 wires a channel, over the lane's last stretch to
  slice 5. The west end has the same limit where the ports, rotators and the
  mapper meet the channels, and the router reports more nets than tracks at
  the foot of the west strip (x = 7 to 10 um, y = 11 to 16 um) and at the
  north mouth of the wide gap. A fix has to move wires out of the channel
  ends rather than cells, for example write port storage that the chain
  fills in place, or chain and lane pins of slice 5 placed for it. Neither
  was tried.
* The shift-mode hold repair above.
* Neighbour skew between slices 4 and 5 is over the 20 ps planned.
