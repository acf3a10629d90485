.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering of Junco-DRW
.. ----------------------------------------------------------------------------

==============================
Junco-DRW interface
==============================

1. Ports
========

Every port of ``junco_drw`` is listed below. The LZ and APB ports, the clocks,
resets and scan ports are on the west edge, and the write and metadata ports
on the east edge. All ports except ``wr_ready`` are registered next to their
pins.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are given in the following table.

==================  =====  ===  ==========================================================
Port                Width  Dir  Description
==================  =====  ===  ==========================================================
``clk``             1      in   core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``           1      in   core reset, active low, asynchronous assertion
``apb_clk``         1      in   APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``       1      in   APB reset, active low, asynchronous assertion
``scan_en``         1      in   scan shift enable, also the clock gates' test enable
``test_mode``       1      in   1 in ``shift``: the APB domain runs on ``clk``
``scan_in``         4N+4   in   chain inputs; bits 4k to 4k+3 feed slice k, 4N to 4N+3 the top
``scan_out``        4N+4   out  chain outputs, in the same order
==================  =====  ===  ==========================================================

1.2 LZ ports
------------

Each decoder k (0 or 1) has one valid/ready stream, given in the following
table with the prefix ``lzk_``.

==============  =====  ===  =========================================================
Port            Width  Dir  Description
==============  =====  ===  =========================================================
``valid``       1      in   beat present
``ready``       1      out  beat taken on a cycle with ``valid`` and ``ready`` high
``data``        256    in   byte i in bits 8i + 7 to 8i
``addr``        40     in   byte address of byte 0
``count``       6      in   bytes in the beat, 1 to 32, or 0 with ``last``
``last``        1      in   final beat of this decoder's share of the job
==============  =====  ===  =========================================================

A transfer follows the usual valid/ready rules. ``valid`` must not wait for
``ready``, and the beat must stay unchanged while ``valid`` is high and
``ready`` low. ``ready`` is low between jobs, after the decoder's ``last``
beat until the next job starts, and while ``rst_n`` is asserted.

1.3 Write port
--------------

The write port is given in the following table.

==============  =====  ===  ==========================================================
Port            Width  Dir  Description
==============  =====  ===  ==========================================================
``wr_valid``    1      out  beat present
``wr_ready``    1      in   beat taken on a cycle with both high
``wr_addr``     40     out  64 B aligned address
``wr_data``     512    out  byte i in bits 8i + 7 to 8i
``wr_strb``     64     out  byte enables; a beat has at least one
==============  =====  ===  ==========================================================

The receiver may hold ``wr_ready`` low until it sees ``wr_valid``. The write
port has no response. ``wr_valid`` is low while ``rst_n`` is asserted.

1.4 Metadata read port
----------------------

The metadata read port is given in the following table.

=================  =====  ===  ==========================================================
Port               Width  Dir  Description
=================  =====  ===  ==========================================================
``md_req_valid``   1      out  request present
``md_req_ready``   1      in   request taken on a cycle with both high
``md_req_addr``    40     out  8 B aligned word address
``md_rsp_valid``   1      in   response present
``md_rsp_ready``   1      out  low from the fifth ``clk`` edge after ``rst_n`` falls to
                               the fifth edge after it rises, high otherwise
``md_rsp_data``    64     in   word read
=================  =====  ===  ==========================================================

Responses return in request order, with any latency. Requests and responses
carry no identifier, so the memory system must drop every outstanding request
when ``rst_n`` is asserted, and no response to a request made before the reset
may arrive after it. A read must return the data of every write beat that the
write port handed over before the read request was taken. Section 3 gives the
reason.

1.5 APB
-------

The APB port is an APB3 completer on ``apb_clk`` with no wait states. Its
signals are given in the following table.

=================  =====  ===  ==========================================
Port               Width  Dir  Description
=================  =====  ===  ==========================================
``apb_psel``       1      in   select
``apb_penable``    1      in   access phase
``apb_pwrite``     1      in   write
``apb_paddr``      12     in   byte address, 32-bit registers
``apb_pwdata``     32     in   write data
``apb_prdata``     32     out  read data
``apb_pready``     1      out  high in the access phase, low while the
                               APB logic is in reset (section 3.10)
``apb_pslverr``    1      out  always low
=================  =====  ===  ==========================================

2. Registers
============

The registers are given in the following table. Unlisted addresses, and every
address whose bits 1 to 0 are not 0, read 0 and ignore writes.

=======  ================  ======  ============================================================
Address  Name              Access  Fields
=======  ================  ======  ============================================================
0x000    ``ID``            RO      0x4A44_5257
0x004    ``NUM_SLICES``    RO      bits 3 to 0: N
0x008    ``CONTROL``       WO      bit 0 ``JOB_START``, bit 1 ``BIST_START``, bit 2
                                   ``CLEAR_ERRORS``; a 1 acts, reads return 0. Bits
                                   written together act in the order ``CLEAR_ERRORS``,
                                   ``JOB_START``, ``BIST_START``, so a ``BIST_START``
                                   written with a ``JOB_START`` is refused
0x00C    ``STATUS``        RO      bit 0 ``JOB_BUSY``, 1 ``JOB_DONE``, 2 ``BIST_BUSY``,
                                   3 ``BIST_DONE``, 4 ``BIST_FAIL``, 5 ``CORE_IN_RESET``,
                                   8 ``START_REFUSED``, 9 ``WINDOW_ERR``, 10 ``BEAT_ERR``
0x010    ``SURF_BASE_LO``  RW      bits 31 to 8: surface base bits 31 to 8
0x014    ``SURF_BASE_HI``  RW      bits 7 to 0: surface base bits 39 to 32
0x018    ``WINDOW``        RW      bits 15 to 0: window in tiles; 0 or above 4,096 N means 4,096 N
0x01C    ``MD_BASE_LO``    RW      bits 31 to 6: metadata base bits 31 to 6
0x020    ``MD_BASE_HI``    RW      bits 7 to 0: metadata base bits 39 to 32
0x024    ``BIST_RESULT``   RO      bits N - 1 to 0: slice k's collar found a fault
=======  ================  ======  ============================================================

From the write of a start until the core takes or refuses it, ``STATUS`` shows
that kind busy and not done, so a read right after the write never shows the
previous ``DONE``. After a refusal the previous ``DONE`` reads again, with
``START_REFUSED``. Otherwise ``JOB_DONE`` and ``BIST_DONE`` stay set until the
next start of their kind. Every read of ``STATUS`` shows the state that the
core held in one ``clk`` cycle, so a busy bit that reads 0 comes with the
final ``DONE``, ``BIST_FAIL`` and ``BIST_RESULT`` of its run. That state
reaches the APB side through the status crossing, so a change in the core
shows in every read whose setup phase starts 10 ``apb_clk`` cycles or more
after it. After ``apb_rst_n`` rises, ``STATUS`` reads 0 for up to 10
``apb_clk`` cycles, until the first state arrives from the core. ``WINDOW_ERR``
and ``BEAT_ERR`` are set, at the latest, when ``JOB_DONE`` of the job whose
beat caused them is set.
``START_REFUSED``, ``WINDOW_ERR`` and ``BEAT_ERR`` are sticky until
``CLEAR_ERRORS``. ``rst_n`` clears ``JOB_DONE``, ``BIST_DONE``, ``BIST_FAIL``,
``BIST_RESULT``, ``WINDOW_ERR`` and ``BEAT_ERR``, and may clear a
``START_REFUSED`` set before it. A start refused during it sets
``START_REFUSED``. Writes to the job registers while ``JOB_BUSY`` is set are
ignored, because the core reads them without a handshake while the job runs.

3. Requests that meet
=====================

The outcome of every case in which two requests can meet on one address or
resource is given below. Where the outcome is free, that is stated.

3.1 The same byte written twice in a job
----------------------------------------

A decoder must write every byte of a job at most once, whether by one decoder
or by both. If a byte is written twice, the tile that holds it has unspecified
contents and code at the end of the job. Other tiles are not affected, and the
job ends normally.

3.2 A tile split across the two lanes
-------------------------------------

Rows of one tile may come from both decoders in any order and any interleave.
Each slice merges them in one slot, a byte at a time, and the tile is packed
once all its 256 bytes have arrived. Two pieces of one row from the two lanes in
one cycle are written as two rows, lane 0's first.

3.3 A beat across two tiles
---------------------------

A beat that starts in row 7 of tile t and ends in row 0 of tile t + 1 is taken
by both slices, each with its own bytes. It costs one lane cycle.

3.4 A row beyond the job window
-------------------------------

Bytes outside the window, or below the surface base, are dropped and set
``WINDOW_ERR``. The rest of the beat is written.

3.5 Write-port order
--------------------

Beats of one slice leave in the order in which the slice reads its tiles out,
and the beats of one tile leave in index order. Beats of different slices are
interleaved in any order. A tile's metadata write-back leaves after all of the
slice's tile beats of that job. Every beat of a job leaves before ``JOB_DONE``
is set. The receiver may apply writes in any order that keeps the order of
writes to one byte.

3.6 Metadata reads of job N + 1 against writes of job N
-------------------------------------------------------

Job N + 1 starts only after job N is done, so its metadata reads are taken
after every write-back of job N was handed over. Two jobs can share a word
(their tiles fall into one word when the surfaces are adjacent), so the memory
system must return the written value to such a read. A memory system that
queues writes must therefore order a read behind every earlier write to the
same address.

3.7 APB accesses during a core-only reset
-----------------------------------------

While ``rst_n`` alone is asserted, APB reads and writes complete as usual.
``STATUS.CORE_IN_RESET`` reads 1 and ``JOB_BUSY`` reads 0 from at most 10
``apb_clk`` cycles after ``rst_n`` falls. After ``rst_n`` rises,
``CORE_IN_RESET`` reads 1 until the core can take a start, and reads 0 at the
latest 200 ns (20 ``apb_clk`` cycles) after ``rst_n`` rises. Software
therefore polls ``CORE_IN_RESET`` from 10 ``apb_clk`` cycles after either
reset rises, and writes a start only once a read made then shows it 0. A job
or memory-test start written while ``CORE_IN_RESET`` reads 1 is refused and
sets ``START_REFUSED``. ``rst_n`` aborts a running job or memory test. A start
whose write completes after ``rst_n`` falls is refused and sets
``START_REFUSED``. One whose write completes more than three ``clk`` cycles
before ``rst_n`` falls has been taken, and its job or memory test is aborted
without ``START_REFUSED``. Between the two, either can happen, because the
start and the reset pass separate synchronisers, and ``START_REFUSED`` shows
which.

3.8 A job start while busy
--------------------------

A ``JOB_START`` while a job or the memory test runs is refused and sets
``START_REFUSED``. The running job is not affected.

3.9 Memory test while a job runs
--------------------------------

A ``BIST_START`` while a job runs is refused and sets ``START_REFUSED``. The
memory test overwrites every SRAM, which is harmless because staging and cache
contents are never read before they are written in a job.

3.10 APB accesses at an APB reset
---------------------------------

``apb_rst_n`` reaches the APB logic at the third rising ``apb_clk`` edge after
it falls. An access that completes before that edge takes effect and is
cleared with the registers. A later one is held with ``apb_pready`` low until
the APB logic is out of reset, and then completes with correct data.

4. Integration
==============

The block expects the following from its surroundings.

* Both decoders send every beat of a job between ``JOB_START`` and their
  ``last``, and a decoder with no bytes sends one beat with a count of 0 and
  ``last``.
* The memory system applies write beats in an order that keeps the order of
  writes to one byte, and orders metadata reads behind earlier writes to the
  same address.
* The metadata read path is reset with ``rst_n``.
* ``rst_n`` is held low for at least the minimum length that the specification
  gives, with ``clk`` running.
