.. ----------------------------------------------------------------------------
.. integration.rst  Junco-DRW integration notes
.. ----------------------------------------------------------------------------

============================
Junco-DRW integration notes
============================

1. Design and status
====================

``junco_drw`` is a 936.48 x 233.18 um block in ASAP7 that holds six copies
of the hardened partition ``junco_slice`` in a row, with the top logic in
the end regions and the two channels. The LZ, APB, clock, reset and scan
ports stand on the west edge, and the write and metadata ports on the east
edge. The block runs ``clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz, and takes
one supply pair through 95 bumps.

Both levels are routed to GDS from the RTL in a clean clone of f03e09c
(run ``2026-12-ack-crossing``). The slice's whole sign-off run and then the
top's end in SIGNOFF PASS (28 checks at the slice, 29 at the top). The project's own checks pass at
both levels.

The final timing of each level alone is given in the following table, as
the worst slack in ps of the flow's own extracted timing on the layouts of
f03e09c. Flat timing of the top with every slice is given in section 3.2.

=====  ==========  ======  ======
Level  Check       SS      FF
=====  ==========  ======  ======
slice  func setup  27.99   167.47
slice  func hold   19.34   6.14
slice  shift hold  19.34   6.14
top    func setup  13.79   222.28
top    func hold   43.46   12.56
top    shift hold  42.58   10.46
=====  ==========  ======  ======

2. Ports and timing budgets
===========================

2.1 Top-level ports
-------------------

The ports themselves are listed in the Junco-DRW interface, section 1. Every
port is registered next to its pin except ``wr_ready``, which enables the
write port's output register. In both modes the constraints drive every
input with a ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF. Port
delays count from the clock arrival of the register nearest the mean
arrival of the level's own registers, not from the clock pin (section 3.2).
The functional budgets are given in the following table, in ps, with the
outside share as the maximum delay and the earliest change as the minimum
delay.

=============================================  ====  ========  ========  ======  =======
Ports                                          Dir   Clock     Outside   Inside  Minimum
=============================================  ====  ========  ========  ======  =======
``lz0_`` and ``lz1_`` ``valid``, ``data``,     in    clk       400       600     0
``addr``, ``count``, ``last``
``lz0_ready``, ``lz1_ready``                   out   clk       400       600     0
``wr_ready``                                   in    clk       500       500     0
``wr_valid``, ``wr_addr``, ``wr_data``,        out   clk       500       500     0
``wr_strb``
``md_req_ready``, ``md_rsp_valid``,            in    clk       500       500     0
``md_rsp_data``
``md_req_valid``, ``md_req_addr``,             out   clk       500       500     0
``md_rsp_ready``
``apb_psel``, ``apb_penable``,                 in    apb_clk   4,500     5,500   0
``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
``apb_prdata``, ``apb_pready``,                out   apb_clk   4,500     5,500   0
``apb_pslverr``
``scan_en``, ``test_mode``, ``scan_in``        in    clk       500       500     0
``scan_out``                                   out   clk       500       500     0
=============================================  ====  ========  ========  ======  =======

A minimum delay of 0 means that an input may change from the mean clock
arrival on, and that an output keeps its value until then. In functional
mode the setup paths from ``scan_in`` and to ``scan_out`` are cut, because
the chains carry data only in shift. ``rst_n`` and ``apb_rst_n`` have no
port delay there. Each must reach the first stage of its synchroniser
within 1,000 ps, counted without clock latency, and has no hold relation.
The shift-mode budgets are given in section 8.1.

2.2 Slice pins
--------------

The slice is a macro of the top and is not integrated on its own, but its
pins carry the budgets that the top's hops between slices rest on. The
following table gives them in ps, in both modes unless stated.

==============================================  =======  =======  ==================
Pins                                            Outside  Minimum  Note
==============================================  =======  =======  ==================
lane, write-chain and metadata-chain inputs     600      8        hop hold budget
lane, write-chain and metadata-chain outputs    600      -50      kept 50 ps
``busy_in``, ``mdreq_stall``                    600      0        status lines
``busy``, ``hold``, ``done``                    600      0        status lines
BIST inputs, ``bist_fail``                      600      0
``rst_n``, ``slice_id``                         600      0        registered at top
``scan_in``, ``scan_out``, functional mode      600      0
``scan_in``, ``scan_out``, shift mode           5,000    0        half the cycle
==============================================  =======  =======  ==================

The hold budget of a hop is derived in the Junco-DRW specification,
section 9. Every neighbour keeps its outputs for 50 ps after its clock, and
an input then changes no earlier than 8 ps after the mean clock, once the
20 ps neighbour skew and the derates on the unshared clock path are taken
off. The slice clock pins of the top of f03e09c keep within that skew at
both corners (section 3.2).

3. Clocks
=========

3.1 Clocks and uncertainty
--------------------------

The constraints of both levels carry the clocks and the uncertainty of the
following table (ps).

=====  ===========  =====  ======  ==================  =================
Level  Clock        Mode   Period  Setup uncertainty   Hold uncertainty
=====  ===========  =====  ======  ==================  =================
top    ``clk``      func   1,000   30                  8
top    ``apb_clk``  func   10,000  300                 8
top    both         shift  10,000  30                  8
slice  ``clk``      func   1,000   30                  8
slice  ``clk``      shift  10,000  30                  8
=====  ===========  =====  ======  ==================  =================

Cells and nets carry 5% early and 5% late derates at both levels. The
slices carry 10% at the top, and the SRAMs 10% in the slice, because the
SRAM views exist at the typical corner only. Flat timing takes the slices'
own cells at 5% and their 24 SRAMs at 10%, as the slice's constraints do.
Timing is closed at SS (0.63 V, 100 C) and FF, and the sign-off run reads
TT as well. ``apb_clk`` is asynchronous to ``clk`` and may come from an
unrelated source.

The top's tree enters at ``clk`` on the west edge and runs along the south
channel. The slices' clock pins are its sinks, each with the slice's own
insertion delay from its timing view, so the top's registers are balanced
with the slices'. The tree is built with ``test_mode`` high, so the APB
registers behind the clock mux are balanced with the rest for the shift.

3.2 Insertion delay
-------------------

The constraints set no clock latency. The port delays of section 2 count
from the mean clock arrival at the level's registers, which the sign-off
command's constraint library finds on the built tree, so the outside logic
of a port must be clocked in step with that arrival, or its budget must
allow for the difference. The slice's figures were measured on the final
layouts of the release build (run ``2026-12-release-1``), whose slice equals
the current one but for the names of three scan-out nets. The top's come
from flat timing on the layouts of f03e09c (run ``2026-12-ack-crossing``).

Inside the slice the clock reaches the registers as the following table
gives, from the slice's sign-off clocks check (ps). The last column is the
distance of the farthest port register from the mean.

======  ============  ======================
Corner  Mean arrival  Farthest port register
======  ============  ======================
SS      268.4         22.0
TT      204.1         18.8
FF      168.9         17.1
======  ============  ======================

At the top the clock reaches each slice's clock pin as the following table
gives, from flat timing of the top with every slice (ps, early and late
arrival, the same in both modes).

=====  ========  =======  ========  =======
Slice  SS early  SS late  FF early  FF late
=====  ========  =======  ========  =======
0      383.25    437.83   249.87    284.59
1      381.01    436.10   246.34    280.88
2      383.90    438.25   247.51    281.93
3      385.20    439.87   248.27    282.63
4      387.87    443.48   250.75    285.87
5      393.43    449.52   258.06    294.29
=====  ========  =======  ========  =======

Neighbouring slice clock pins lie at most 6.05 ps apart at SS and 8.42 ps
at FF, both between slices 4 and 5, within the 20 ps that the hop budget
plans for. Flat timing, which times every hop with the skew of its own
pins, meets setup with +13.18 ps at SS and hold with +25.59 ps at SS and
+6.14 ps at FF.

The latencies of the top's port registers are given in the following table,
from the same flat timing (ps). The mean is taken over the top's own
registers on that clock, 9,310 on ``clk`` and 146 on ``apb_clk`` in the
functional mode and all 9,456 on ``clk`` in shift, where the clock mux
moves the APB registers onto ``clk``. Port budgets count from the top
register nearest that mean, at the top alone and in flat timing alike.

=====  ===========  ======  =========  ================  ======  ========
Mode   Clock        Corner  Registers  Latency           Mean    Farthest
=====  ===========  ======  =========  ================  ======  ========
func   ``clk``      SS      2,167      693.64 to 742.54  718.18  24.54
func   ``clk``      FF      2,167      435.38 to 474.60  453.58  21.02
func   ``apb_clk``  SS      120        259.39 to 285.01  261.68  23.33
func   ``apb_clk``  FF      120        156.51 to 171.73  158.55  13.18
shift  ``clk``      SS      2,287      693.64 to 743.10  718.20  24.90
shift  ``clk``      FF      2,287      435.38 to 474.60  453.59  21.01
=====  ===========  ======  =========  ================  ======  ========

The farthest port registers are, at SS, an LZ port's entry register on
``clk`` and the APB reset synchroniser's second stage on ``apb_clk`` and
in shift mode, and at FF the write port's output registers on ``clk``.
Port registers' hold is met by delay cells on their input paths alone.
The register nearest the mean, from which the port budgets count, lies
within 0.01 ps of it on both clocks at both corners.

3.3 Crossings
-------------

Job commands cross from ``apb_clk`` to ``clk`` as toggles through two-stage
synchronisers, and the core takes the toggles, the APB ready flag and the
status word's acknowledge toggle as one word once it has read that word in
three successive cycles. The surface base, window and metadata base are
held stable
from the ``JOB_START`` write to the end of the job and are read by ``clk``
only after the start toggle has passed its synchroniser, within a bound of
two core cycles. Acknowledges and status return as one snapshot word, held
on ``clk`` from its request toggle until the acknowledge toggle returns, and
taken on ``apb_clk`` after the request toggle has passed its synchroniser.
Every crossing path is bounded without clock latency, to one core cycle or
two for the job registers, and has no hold check. The integration needs no
relation between the two clocks, other than that ``apb_rst_n`` lasts at
least five ``clk`` cycles, which its minimum length of four ``apb_clk``
cycles gives.

4. Resets
=========

4.1 Reset sequence
------------------

Both resets are active low, asserted asynchronously at the pins and
released synchronously behind two-stage synchronisers. Each must be held
for its minimum length with its own clock running, as the following table
gives. The Junco-DRW specification, section 8.2, derives both lengths.

=============  ============  ==============
Reset          Clock         Minimum length
=============  ============  ==============
``rst_n``      ``clk``       16 cycles
``apb_rst_n``  ``apb_clk``   4 cycles
=============  ============  ==============

At power-up both resets are asserted with both clocks running, held for
their minimum lengths and released in either order. The metadata read path
outside the block is reset with ``rst_n``. An APB access may start in the
first cycle after ``apb_rst_n`` is released. ``apb_rst_n`` reaches the APB
logic at the third rising ``apb_clk`` edge after it falls. An access that
completes before that edge takes effect and is cleared with the registers,
and a later one is held with ``apb_pready`` low until the APB logic is out
of reset and then completes with correct data. The job registers are then
written. ``STATUS`` reads 0 until the core's first state has crossed, and
the core may still be in reset, so ``STATUS`` is read from 10 ``apb_clk``
cycles after the later release until ``CORE_IN_RESET`` reads 0, and only
then is ``JOB_START`` set in ``CONTROL``. The four-state simulation
passes with both resets at their minimum lengths, and no control output is
unknown after them (``make check-reset-x`` on f03e09c, run
``2026-12-ack-crossing``).

4.2 Each domain alone
---------------------

The effect of each reset alone is given in the following table, after the
Junco-DRW specification, section 8.2, and the Junco-DRW interface, section
3.7.

=============  ===========================================================
Reset alone    Effect
=============  ===========================================================
``rst_n``      The job and the memory test are aborted. Every slice, lane,
               chain, buffer and the metadata path are cleared, and
               ``lz0_ready``, ``lz1_ready``,
               ``md_rsp_ready``, ``wr_valid`` and ``md_req_valid`` are held
               low within five ``clk`` edges. APB accesses complete as
               usual, the APB registers keep their values,
               ``STATUS.CORE_IN_RESET`` reads 1 and ``JOB_BUSY`` 0 from at
               most 10 ``apb_clk`` cycles after ``rst_n`` falls. After
               ``rst_n`` rises, ``CORE_IN_RESET`` reads 1 until the core
               can take a start, at the latest 200 ns (20 ``apb_clk`` cycles) after the rise, and is
               polled from 10 ``apb_clk`` cycles after the rise. A job or
               memory-test start written while ``CORE_IN_RESET`` reads 1,
               or after ``rst_n`` falls, is refused and sets
               ``START_REFUSED``.
``apb_rst_n``  The APB registers and the APB side of the crossings are
               cleared. A running job or memory test goes on to its end,
               a job with the configuration that it started with, and
               ``JOB_DONE``, ``BIST_DONE``, ``BIST_FAIL``, the error bits
               and ``BIST_RESULT`` read again once the status crossing has
               refreshed them.
=============  ===========================================================

5. Metadata ordering
====================

Metadata requests and responses carry no identifier, and a word of one job
can be shared with the next. The surroundings must therefore provide the
following, after the Junco-DRW interface, sections 1.4, 3.5, 3.6 and 4.

* Responses return in request order, with any latency.
* Every outstanding request is dropped when ``rst_n`` is asserted, and no
  response to a request made before the reset arrives after it.
* A metadata read returns the data of every write beat that the write port
  handed over before the read request was taken. A memory system that
  queues writes orders each read behind every earlier write to the same
  address.
* Write beats are applied in any order that keeps the order of writes to
  one byte.

``md_rsp_ready`` is low from the fifth ``clk`` edge after ``rst_n`` falls
to the fifth edge after it rises, and high otherwise, so the responder sees
no back-pressure outside reset.

6. Registers
============

The register map is given in the Junco-DRW interface, section 2. The
registers are 32 bits wide at byte addresses 0x000 to 0x024, on an APB3
completer without wait states (section 1.5 there). Unlisted addresses read
0 and ignore writes, and ``apb_pslverr`` is always low.

7. Memory test over APB
=======================

The memory test runs March C- at speed over the four SRAMs of every slice,
one SRAM after another with all slices in parallel. It uses two data
backgrounds, solid and checkerboard, each with its inverse, so it takes
4 x 256 words x 10 operations x 2 backgrounds = 20,480 cycles of ``clk``
and a short drain, about 20.5 us. The testbench, which reads ``STATUS``
every 20 ``apb_clk`` cycles, sees the test finished 20,845 ``clk`` cycles
after its start write, on the final netlists of f03e09c (``make
bist-netlist``, run ``2026-12-ack-crossing``). The procedure is
given in the following table. ``test_mode`` and ``scan_en`` are held low
throughout.

====  ==========================================  ================================================
Step  Access                                      Purpose
====  ==========================================  ================================================
1     read ``STATUS`` (0x00C), from 10            until ``CORE_IN_RESET``, ``JOB_BUSY`` and
      ``apb_clk`` cycles after the later reset    ``BIST_BUSY`` read 0
      rises
2     write 0x0000_0002 to ``CONTROL`` (0x008)    ``BIST_START``
3     read ``STATUS`` until ``BIST_BUSY`` is 0    about 20.5 us at 1.0 GHz
4     read ``STATUS``                             ``BIST_DONE`` is 1, ``BIST_FAIL`` 1 on a fault
5     read ``BIST_RESULT`` (0x024)                bit k set where slice k's collar found a fault
6     write 0x0000_0004 to ``CONTROL``            ``CLEAR_ERRORS``, where ``START_REFUSED`` is set
====  ==========================================  ================================================

A ``BIST_START`` while a job runs is refused and sets ``START_REFUSED``, and
so is a ``JOB_START`` while the test runs. ``BIST_DONE`` stays set until the
next start of the test. The test overwrites every SRAM, which is harmless,
because staging and cache contents are never read before a job writes them.
The test was simulated on the final netlists of f03e09c, the top's with the
six routed slices, from random register values (``make bist-netlist``, run
``2026-12-ack-crossing``). It passed, and it found a fault injected into every
256x64 SRAM (``BIST_RESULT`` 0x3f), into slice 0's stage A SRAM (0x01) and
into slice 5's metadata SRAM (0x20). A run with a fault that expects none,
and one that expects the fault in another slice, fail, as they must.

8. Scan
=======

8.1 Modes and pins
------------------

Scan is full, with four balanced chains in each slice and four in the top
logic, each chain on its own pair of ports. Bits 4k to 4k + 3 of
``scan_in`` and ``scan_out`` serve slice k, and bits 4N to 4N + 3 the top,
so the block has 28 chains at N = 6. ``scan_en`` selects the scan inputs
and is the clock gates' test enable. ``test_mode`` moves the APB registers
onto ``clk`` through the clock mux, so every chain shifts on one clock. The
reset synchronisers shift as part of the chains. The modes are given in the
following table.

=====  ===========  =============  ========================  ===========================
Mode   ``scan_en``  ``test_mode``  ``clk``                   Use
=====  ===========  =============  ========================  ===========================
func   0            0              1.0 GHz                   operation and memory test
shift  1            1              100 MHz, also drives the  chain load and unload
                                   APB registers
=====  ===========  =============  ========================  ===========================

The constraints define no capture mode, so capture has not been timed. The
shift-mode budgets are given in the following table (ps against the 10 ns
cycle). The functional ports keep their functional budgets in shift.

=============================  ====  =======  =======  ================================
Ports                          Dir   Outside  Minimum  Note
=============================  ====  =======  =======  ================================
``scan_in``                    in    3,000    0        tester's share of the cycle
``scan_out``                   out   3,000    0
``scan_en``, ``test_mode``     in    500      0
``rst_n``                      in    500      0        on ``clk``
``apb_rst_n``                  in    4,500    0        on ``clk``
APB ports                      both  4,500    0        on ``clk`` through the clock mux
=============================  ====  =======  =======  ================================

8.2 Chains
----------

The chains of f03e09c are given in the following table, from the shift
simulation of the final netlists (run ``2026-12-ack-crossing``).

===========  ======  ==================
Chains       Count   Length in flops
===========  ======  ==================
each slice   4       4,357 to 4,358
top logic    4       2,364
block        28      2,364 to 4,358
===========  ======  ==================

The top logic synthesizes to 9,456 registers on f03e09c, and its four
chains hold them all in equal parts. The longest chain is a slice chain of
4,358 flops, a load of 43.6 us at 100 MHz. All 28 chains shift on the final
top netlist with the routed slices (``make scan-shift-top``), and the
slice's four on the routed slice (``make scan-shift-slice``).

9. Power
========

9.1 Pins and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (0.63 V at the
SS corner). The top takes it only at its bumps. Each slice takes it at its
M6 straps, which the top's M7 straps reach through V6 cuts. The grid is
given in the following table (um, pitch per net).

=======  ==========  =====  =======  =====  ================================
Layer    Direction   Width  Spacing  Pitch  Level
=======  ==========  =====  =======  =====  ================================
M1, M2   rows        0.018           0.54   both, on the cell rails
M5       vertical    0.12   0.072    2.16   both
M6       horizontal  0.288  0.096    4.32   both; the slice's supply pins
M7       vertical    0.544  1.456    4.0    top
M8       horizontal  1.4    1.1      5.0    top, to the die's edge
M9       vertical    1.4    1.1      5.0    top, to the die's edge
=======  ==========  =====  =======  =====  ================================

9.2 Bump map
------------

The bump map lists every bump with its name, net, centre and pad size in
um. It is written from the top's outline at the floorplan stage, and the
floorplan stops unless every pad lies over whole M8 and M9 straps of its
net. The map of the die of 4de02f3 is given in the following table.

=========================  ============================================
Item                       Value
=========================  ============================================
bumps                      95 in 19 columns and 5 rows, 48 VDD, 47 VSS
pad                        16 um
pitch                      50 um in x and in y
first centre               (25, 25) um from the die's south-west corner
last centre                11.48 um from the east edge, 8.18 um from
                           the north edge
net                        VDD where column + row is even, else VSS
=========================  ============================================

The nets alternate in a checkerboard, so a bump's four nearest neighbours,
50 um away along the row and the column, are all of the other net. The
bumps of one net therefore stand on a square grid turned by 45 degrees,
whose nearest points are diagonal neighbours 50 x 1.414 = 70.7 um apart,
and along a row or a column a net's bumps are 100 um apart. With 19
columns and 5 rows every corner bump is VDD, which gives VDD the extra
bump. The die's corners lie 14 to 35 um from their nearest VDD bump and
59 to 79 um from their nearest VSS bump, the south-west corner farthest.

The straps of each net repeat every 5 um, VDD and VSS alternating every
2.5 um. The nearest VDD strap lies 1.95 um below and west of each bump
centre and the nearest VSS strap 0.55 um above and east of it, so every pad
covers three whole straps of each net on each of M8 and M9. The map is
drawn in the following figure, made by ``make bump-picture`` from the
floorplan of 4de02f3.

.. figure:: images/bumps.png
   :width: 100%

   Bumps of the top, coloured by net, over the slices' outlines and the M8
   and M9 straps.

9.3 Power and IR drop
---------------------

The figures of the following table are estimates, made on the final
layouts of f03e09c (run ``2026-12-ack-crossing``). Power is counted at
the typical corner (0.7 V, 25 C) from the testbench's workload, and the
SRAMs have a typical-only Liberty model. The sign-off check counts each SRAM
with its Liberty power, 1.345 pJ a clock edge, and the project's own
analysis (``make ir-drop``) with the stated powers of 4.0 mW (256x128),
2.5 mW (256x64) and 1.5 mW (256x32). The IR limit of 3% at 1.25 times the
workload's power is shared as 0.5% for the slice and 1.9% for the top at
the workload, and 0.625% and 2.375% at 1.25 times. Drops are in percent of
0.7 V.

=================================  ========  =====  =====  =====
Level, analysis and load           Power mW  VDD %  VSS %  Share
=================================  ========  =====  =====  =====
slice, sign-off, workload          35.60     0.16   0.20   0.5
slice, own analysis, workload      44.6      0.24   0.28   0.5
slice, own analysis, 1.25 x        56.6      0.30   0.34   0.625
top, sign-off, workload            234.5     0.62   0.60   1.9
top, own analysis, workload        301.9     1.40   1.41   1.9
top, own analysis, 1.25 x          382.7     1.76   1.76   2.375
both levels, workload                        1.64   1.69   2.4
both levels, 1.25 x                          2.06   2.10   3.0
=================================  ========  =====  =====  =====

The slices are single loads in the top's analysis, which takes its supply at
the bumps, so the two levels' drops are added worst to worst. The slice's
sign-off check takes its supply at the slice's M6 pins, and the top's at
its bump feed points, with each slice counted at its own run's 35.6 mW. In
the own analysis the top's worst drops lie outside the bump rows near the
west end, on VDD at (52.8, 224.9) um and on VSS at (52.4, 224.6) um, and
the slice's near (21.3, 108) um on both nets. ``make ir-drop`` also draws a map of each level, load and net. Only
the typical corner was analysed, and current density was not checked.

10. Hand-off views
==================

Each level is handed off as the views of the following table, which the
final and view stages of its flow write and ``make handoff`` gathers into
a folder of the level's own.

=======================  ====================================================
View                     Files
=======================  ====================================================
layout                   ``<design>.gds``, with the slices' layout merged in
                         at the top
abstract                 ``<design>.lef``
timing at slow, typical  ``<design>_slow.lib``, ``<design>_typical.lib``,
and fast                 ``<design>_fast.lib``
netlist and parasitics   ``<design>.v``, ``<design>.spef``
constraints              ``<design>.func.sdc``, ``<design>.shift.sdc``, as
                         the final stage reads them
list                     ``manifest.json``, with each file's size and
                         SHA-256, the commit and the stage keys
=======================  ====================================================

The kit has one set of extraction rules, so one SPEF serves every corner.
The hand-off starts no layout stage. It stops when a level has no final
layout or a stage key is newer than its output. It reads every view back in
a second tool, the LEF and GDS in KLayout and the Liberty, netlist and SPEF
in the timer, and writes the list only when both read-backs pass. The timing
views are written without a driving cell on the inputs, because the view
writer would add the driver's delay to every arc, so the integration must
apply its own drivers. The bump map (``bumps.csv``) is written by the top's
floorplan stage (section 9.2).

The hand-offs of both levels and their read-backs pass on the layouts of
f03e09c (run ``2026-12-ack-crossing``).

11. Open items and misses
=========================

11.1 Open items
---------------

No item is pending: both levels end in SIGNOFF PASS on the layouts of
f03e09c (run ``2026-12-ack-crossing``), and the project's own checks pass.

11.2 Misses of the project's own checks
---------------------------------------

The testbench's ``chunks`` run misses the ingest target of 64.00 B a cycle
with no ready-low cycle. It cuts a surface of random tiles into chunks of
320 to 2,911 B in address order and queues each on the decoder with fewer
beats. The two lanes then run some whole tiles N tiles apart, so both feed
one slice a row each a cycle and its buffer count climbs to 9. A chunk that
starts or ends in that slice adds a partial row, and the distributor holds
lane 1, and at times lane 0. The spread over seeds 1 to 1,000 of each
workload, on the RTL of 70bb544 (run ``2026-12-chunks``), is given in the
following table as the median, the 95th percentile and the largest count
of ready-low cycles a job. The largest count still grows with the number of
draws (21 cycles over the first 300 at N = 6 and 1,600 tiles), so it is the
worst draw seen and not a bound. No tile was evicted, and the write port
carried 0.99 beats a cycle in every draw.

======  ==  ================  =========  ==========  ==============
Tiles   N   Job, cycles       Decoder 0  Decoder 1   B a cycle
======  ==  ================  =========  ==========  ==============
1,600   6   6,414 to 6,471    0, 2, 6    3, 12, 26   63.87 to 64.00
1,600   8   6,413 to 6,470    0, 2, 6    1, 8, 25    63.88 to 64.00
4,800   6   19,344 to 19,407  0, 4, 9    12, 32, 59  63.90 to 64.00
4,800   8   19,342 to 19,407  0, 3, 6    6, 19, 39   63.93 to 64.00
======  ==  ================  =========  ==========  ==============

11.3 Waivers and declarations
-----------------------------

The sign-off configurations carry one waiver and the declarations of the
following table.

=========================  ===================================================================
Entry                      Reason
=========================  ===================================================================
constant outputs, top      ``wr_addr[5:0]``, ``md_req_addr[2:0]`` and ``apb_pslverr`` are
                           constant, since write addresses are 64 B aligned, metadata word
                           addresses 8 B aligned and the register file answers every access
                           without an error (Junco-DRW interface, sections 1.3 to 1.5).
inserted test logic,       Scan flops are swapped in after the floorplan and the chains are
both levels                stitched after global placement. They are declared with
                           ``scan_en`` (and ``test_mode`` at the top) held at 0.
reset crossings, top       ``rst_n`` and ``apb_rst_n`` are asynchronous pins, each into its own
                           two-stage reset synchroniser.
scan data, top             ``scan_in`` is taken by the first flop of each chain only in shift,
                           and the functional constraints cut its setup paths.
command synchronisers      Start, BIST and clear commands as toggles enter the ``clk``
                           synchroniser. The APB ready flag and the snapshot acknowledge enter
                           their own ``clk`` synchroniser. The core takes the toggles and the
                           ready flag as one word once it has read it in three successive
                           cycles.
job registers              Qualified by the synchronised start toggle and held from the
                           ``JOB_START`` write to the end of the job.
status snapshot            The snapshot request toggle enters the ``apb_clk`` synchroniser.
                           The snapshot word of acknowledges and status is qualified by it and
                           held from the request to its acknowledge.
=========================  ===================================================================
