.. ----------------------------------------------------------------------------
.. spec.rst  Junco-DRW specification
.. ----------------------------------------------------------------------------

==========================
Junco-DRW specification
==========================

1. Design
=========

Junco-DRW is the write stage of a GPU copy engine's asset-streaming path. It
takes the byte streams of two LZ decoders, gathers them into 8x8 RGBA8 tiles of
256 B, packs every complete tile to 32, 64 or 128 B when its pixel deltas allow
it, writes it raw otherwise, and keeps a 4-bit code for every tile in 64-bit
metadata words. Packed and raw tiles leave on one 512-bit write port. Metadata
words that are not yet held on chip are fetched over a 64-bit read port and
written back through the write port at the end of a job.

The block is built in ASAP7 at 1.0 GHz. The top level, ``junco_drw``, holds
``NUM_SLICES`` copies of one hardened partition, ``junco_slice``, and the top
logic. The tile number decides the slice, so consecutive tiles go to
consecutive slices and the slices work in parallel.

The levels are listed in the following table. The cell counts of the first
synthesis and the chosen ``NUM_SLICES`` are given in section 11.

====================  ======  ============================================================
Level                 Copies  Memories
====================  ======  ============================================================
``junco_slice``       N       2 x ``fakeram_256x128``, 1 x ``fakeram7_256x32``,
                              1 x ``fakeram_256x64``
``junco_drw`` logic   1       none
====================  ======  ============================================================

The memories are the ASAP7 platform's fakeram macros. Each has one port
without a write mask and returns read data in the cycle after the address edge.
Their Liberty views exist at the typical corner only, so their timing carries a
10% derate, and every power and IR figure that rests on them is an estimate.

1.1 Names
---------

The following names are shared by the RTL, the constraints, the flow and the
sign-off configuration.

=================  ==============================================================
Item               Name
=================  ==============================================================
Levels             ``junco_drw`` (top), ``junco_slice`` (partition)
Clocks             ``clk`` (core, 1.0 ns), ``apb_clk`` (APB, 10 ns, asynchronous)
Modes              ``func``, ``shift`` (scan shift, ``clk`` at 10 ns)
Resets             ``rst_n`` (core), ``apb_rst_n`` (APB), both active low
Top port groups    ``lz0_``, ``lz1_``, ``wr_``, ``md_``, ``apb_``, ``scan_``, ``test_mode``
Sizing parameter   ``NUM_SLICES`` (6, 7 or 8), written N below
=================  ==============================================================

2. Data flow
============

A beat from decoder k enters LZ port k, gets the byte masks of the rows it
touches, is mapped to its tile, slice and metadata word, and is sent on lane
k. Both lanes
run east through the slices. Each slice takes them on its west edge, keeps the
rows of its own tiles and passes both lanes on at its east edge through one
register stage, so the channels carry no lane. Inside a slice
the beat is rotated into the byte lanes of a 32 B row and the rows are
gathered, staged in SRAM, measured, packed and sent into the
write-beat chain, which runs west to east through all slices to the write port.
Metadata fills travel east in a request chain and return west in a response
chain.

The units are listed in data-flow order in the following table.

=========================  ===========  ======================================================
Unit                       Level        Function
=========================  ===========  ======================================================
``drw_lz_port``            top, west    registered ``ready``, two-entry skid, beat checks
``drw_tile_mapper``        top, west    byte masks, window check, slice s and tile q of both rows
``drw_distributor``        top, west    open-row mirror, buffer counts, ``hold``, lane output
``drw_lane_stage``         top, west    the distributor's output register of a lane
``slice_input``            slice        lane stage, byte rotation, open rows, 10-row buffer
``slice_stage``            slice        32 tile slots, validity, completion, eviction
``slice_delta``            slice        running per-channel minimum and maximum
``slice_pack``             slice        mode choice, bit packing, 64 B beats
``slice_meta``             slice        metadata cache with pending fills
``slice_egress``           slice        one stage of the write and metadata chains
``slice_bist``             slice        memory test collar on the four SRAMs
``drw_chain_head``         top, west    empty chain slots with rotating owner
``drw_write_port``         top, east    stall, L + 1 buffer, address, line merge
``drw_md_port``            top, east    metadata requests and responses
``drw_apb_regs``           top, west    register file in ``apb_clk``
``drw_cdc``                top, west    crossings between ``apb_clk`` and ``clk``
``drw_job_control``        top, west    job start, end and done
``drw_bist_ctrl``          top, west    March C- controller for every SRAM
``drw_reset``              top, west    reset synchronisers and reset fan-out
=========================  ===========  ======================================================

3. Tiles, slices and metadata words
===================================

3.1 Tile numbering
------------------

A job writes one surface. Its base address is 256 B aligned. For a byte at
address a, the relative address is r = a - base, the tile number is
t = r div 256, the row within the tile is (r div 32) mod 8 and the byte within
the row is r mod 32. Pixel i of a tile occupies bytes 4i to 4i + 3 in raster
order, in the channel order R, G, B, A.

Tiles are spread over the slices by

* slice s = t mod N,
* local tile q = t div N (0 to 4,095),
* metadata word w = N x (t div 16N) + (t mod N) = N x (q div 16) + s,
* nibble n = q mod 16, in bits 4n + 3 to 4n of word w.

Consecutive tiles therefore go to consecutive slices at every N, and every
metadata word belongs to exactly one slice, whose cache entry is the local word
q div 16. Word w lies at the metadata base plus 8w.

3.2 Job window
--------------

The window is set in tiles, from 1 to 4,096 N (8 MB at N = 8). The 256 cache
entries of a slice then cover every word of the job, so the cache never evicts.
A row whose tile lies outside the window, or below the base, is dropped by the
tile mapper. Its bytes are not written, and the sticky status bit
``WINDOW_ERR`` is set.

3.3 Tile codes
--------------

The code of a tile is given in the following table.

====  ============  =======================
Code  Written size  Meaning
====  ============  =======================
0     256 B         raw, with byte enables
1     32 B          packed, W <= 3
2     64 B          packed, W <= 7
3     128 B         packed, W <= 15
====  ============  =======================

Codes 4 to 15 are never written. Nibbles of tiles that a job does not write keep
their value from memory, because every word is fetched before it is updated.

4. Packed format
================

A complete tile is packed when its deltas are narrow enough. For every channel
c, the delta of pixel i is d = p(i, c) - p(0, c), a value from -255 to 255. The
channel width w_c is the least signed width that holds every delta of the tile,
from 0 to 9 bits, and is 0 only when every delta of the channel is 0. The slice
finds it from the channel's minimum and maximum over the tile, because
d_min = min - p0 <= 0 <= d_max = max - p0, and w_c is the least n with
-2^(n-1) <= d_min and d_max <= 2^(n-1) - 1.

With W = w_R + w_G + w_B + w_A, the tile needs 48 + 64 W bits, and is written
at 32, 64 or 128 B as section 3.3 gives, or raw when W exceeds 15.

The packed tile is a bit stream written at the tile's own address. Bit k of the
stream is bit (k mod 8) of byte (k div 8). Its fields are given in the
following table.

==============  ==========================================================
Bits            Field
==============  ==========================================================
0 to 31         pixel 0 (R in bits 0 to 7, G 8 to 15, B 16 to 23, A 24 to 31)
32 to 35        w_R
36 to 39        w_G
40 to 43        w_B
44 to 47        w_A
48 onwards      pixels 0 to 63 in raster order, each R, G, B, A delta at
                w_c bits, least significant bit first, in two's complement
                modulo 2^w_c
after the last  zero up to the packed size
==============  ==========================================================

Every byte of the packed size is written with its enable set. Pixel 0 is
included with zero deltas, so a decoder needs no special case.

5. Flow control
===============

5.1 LZ ports
------------

An LZ beat carries ``count`` bytes, byte i of ``data`` going to ``addr + i``.
A count of 1 to 32 is legal. A count of 0 is legal only together with
``last``, and writes nothing. It is the way a decoder that has no bytes for a
job ends its share. A beat with a count of 0 without ``last``, or above 32, is
dropped and sets ``BEAT_ERR``. The ``last`` of a beat dropped for its count
still ends its decoder's share.

Each port has a registered ``ready`` and a two-entry skid buffer. A port takes
beats only while a job runs, and only until its decoder's ``last`` beat.

5.2 Rotation and lanes
----------------------

A beat of up to 32 B spans at most two consecutive rows. Byte i of the beat
belongs in row byte lane (o + i) mod 32, where o is the beat's offset in its
row. The ingress sends one lane slot with the beat's data in its own byte
order, its offset and two byte masks in row byte lanes, one for the row of
``addr`` (row 0) and one for the next row (row 1). Every slice rotates the
data by o as it takes the slot, so the west end holds no rotator and its wide
path keeps each bit at one height from the LZ pins to slice 0. One beat
therefore costs one lane cycle at any alignment. The lane slot fields are
given in the following table.

===============  =====  ==================================================
Field            Bits   Meaning
===============  =====  ==================================================
valid            1      slot present
kind             2      1 data, 2 job start, 3 job end
data             256    the beat's bytes in its own order
offset           5      o, the beat's offset in row 0
mask0, mask1     32     bytes carried for row 0 and row 1
row              3      row index of row 0; row 1 is row + 1 mod 8
slice0, tile0    3, 12  s and q of row 0's tile
slice1, tile1    3, 12  s and q of row 1's tile
===============  =====  ==================================================

A slot whose two rows lie in two tiles is taken by both slices, each keeping
its own bytes. A job start goes on both lanes in one cycle, and each lane
carries one job end after its decoder's ``last`` beat.

5.3 Open-row gathering
----------------------

Each slice keeps one open row per lane. For every data slot of a lane, the
slice takes the pieces of the slot that fall in its tiles (row 0 and row 1, in
that order) and applies these rules.

1. The open row is written to the input buffer when neither piece is its row,
   because the lane has moved on. A slot with no piece for the slice has the
   same effect, and so has a job end on that lane.
2. A piece of the open row's row is merged into it, and the new bytes win.
3. Every piece but the last is written, because the stream has passed it.
4. The last piece is written when it is full, and otherwise becomes the open
   row.

A contiguous stream therefore writes one full row a cycle and keeps the row it
is in open. A lane writes at most two rows a slot (rules 1 and 3, or rules 1
and 4), so a slice can receive four rows in one cycle. The input buffer holds
10 rows, accepts up to four a cycle and gives one a cycle to the staging unit.

5.4 Drain and the buffer count
------------------------------

A row leaves the input buffer in one cycle, except a partial row into a row
that was already written, which reads the staging and validity SRAMs in one
cycle and writes the merged row in the next. Drain accesses have priority over
the packer's reads, so the drain never waits. The distributor keeps an exact
copy of every slice's open rows and applies the rules of section 5.3 to each
slot before it sends it. By rule 1 a lane has at most two open rows, those of
its last data slot's pieces, so the copy holds two rows a lane, each with its
slice. It charges one unit for a full row and two for a
partial row (exact or pessimistic) to a count per slice, which falls by one a
cycle while it is above zero. A slot is sent only when every slice's count
plus its charge stays at or below 10. Lane 0 goes first when both slots do not
fit together. The charge is made in the cycle that the slot is sent, and slice
k's buffer runs the same sequence 1 + k cycles later (section 5.9). The lane
latency shifts the sequence without changing it, so no credit returns are
needed and the buffer cannot overrun in any slice.

5.5 Hold and the reserve
------------------------

Slice k raises ``hold`` when its free tile slots fall to the reserve R = 16 +
k. R covers every row that can still need a new slot when that happens, as
the following table derives. Each slice takes its own index from its
``slice_id`` pin, so the near slices keep more slots in use than the far ones
and one hardened slice serves every N.

=====================================================  =========
Rows that can still need a new slot                    Count
=====================================================  =========
rows in the input buffer                               10
open rows, one per lane                                2
rows arriving over the ``hold`` register, two top
stages and the lane latency to slice k (one a cycle,
1 + 2 + (1 + k))                                       4 + k
total, R                                               16 + k
=====================================================  =========

At N = 6 the reserve runs from 16 in slice 0 to 21 in slice 5, so a slice
raises ``hold`` with 16 to 11 of its 32 slots in use.

The distributor stops every slot that has a piece for a slice in ``hold`` in
the cycle that ``hold`` arrives. Slots that only close that slice's open row
still go, because the row already counts in R.

5.6 Ready latency
-----------------

A decoder keeps four beats of skid, so ``ready`` must fall within 4 cycles of a
slice filling. The loop is given cycle by cycle in the following table, with
cycle 0 the cycle in which the slice's free count reaches R.

=====  ==============================================================
Cycle  Event
=====  ==============================================================
0      the free slot count reaches R at the drain
1      ``hold`` register of the slice is high
2      first top register stage
3      second top register stage; the distributor stops the lane
4      the port's ``ready`` register is low
=====  ==============================================================

The RTL carries an assertion of this bound.

5.7 Write port and the stall
----------------------------

The write-beat chain runs west to east through every slice, one register stage
a slice. Every chain slot carries an owner index that rises by one a cycle. A
slice fills an empty slot that it owns, or any empty slot whose owner has no
beat waiting (its ``busy`` line is low). A busy slice therefore waits at most N
slots, and the port idles only when no slice has a beat.

At the east end the output register is loaded when ``wr_ready`` is high or
``wr_valid`` is low. A receiver may wait for ``wr_valid`` before it raises
``wr_ready``, so the register must load while it is empty. The stall register
is set from the same term, when the output register holds a beat that the
receiver does not take.

The stall travels west one slice a cycle. Every chain register always holds a
slot, empty or with a beat, and passes it east in each cycle in which its
``chain_out_stall`` pin register is low. The same register drives the
stage's ``chain_in_stall`` pin, and the neighbour to the west registers that
at its own pin, so one more slot arrives after a stage has stopped. A
one-entry skid in each stage takes it. The skid holds exactly the stall of
the cycle before, so it never overflows and a moving register always finds a
slot, and the chain keeps its owner rotation across a stall. A copy of the
neighbour's pin register in each stage tells it in which cycles a slot
arrives, so no slot is taken twice. The chain head registers slice 0's stall
in the same way, and the write port counts the last slice's pin register
with a copy of its own. The write port buffer holds L + 1 beats and the merge
stage, where L is the two cycles of the last hop (section 5.9).

5.8 Metadata port
-----------------

Metadata requests travel east in a chain of the same structure, tagged with
the slice, and leave as ``md_req_addr`` = metadata base + 8w. Responses return
in request order. The east end keeps the slice of every request in flight in a
tag FIFO and sends each response west on the response chain, where its slice
takes it. ``md_rsp_ready`` is high whenever the core is not in reset, because
every response answers a request that the slice keeps room for.

5.9 Latencies
-------------

The pipeline latencies that the rules above depend on are given in the
following table.

===============================================  ======
Path                                             Cycles
===============================================  ======
LZ handshake to the distributor output register  3
distributor output to slice k's lane input       1 + k
slice lane input to its lane output              1
slice ``hold`` to distributor                    3
write stall register to the last slice, L        2
write port buffer (L + 1, and the merge stage)   4
metadata stall register to every slice, L        3
metadata port buffer (L + 1, and two stages)     6
job drain wait                                   5N + 10
===============================================  ======

The first row counts from the edge at which a port takes the beat into its
skid to the edge at which the distributor's output register takes it, with
nothing queued ahead. The three edges load the mapper's slot register, the
mapper's output register and the distributor's output register.

For the write chain, L counts the east end's stall register and the last
slice's pin register. For the metadata request chain, L counts the stall
register's two stages along the strip (one per 470 um at most) and the
register at each slice's ``mdreq_stall`` pin, so every request stage stops in
the same cycle. The stages between a chain end and its buffer do not stall,
so the beats that they hold count against the buffer too. The write port
takes the last slice's chain register straight into its merge register,
since the slice registers its chain outputs.

The job is done when every slice has reported done and the east end has
stayed empty for the drain wait. Once the east end is empty it stalls no
longer, and a beat still in the chain has at most two slots a slice ahead of
it and one cycle a slice for a stall to clear, plus the two cycles of the
last hop and the four register stages of the empty flag along the strip,
3N + 6 cycles. The wait of 5N + 10 keeps 2N + 4 cycles in hand. An assertion
in the top checks that no beat reaches the east end while no job runs.

6. Slice
========

6.1 Tile slots
--------------

A slice has 32 fully associative tile slots tagged by q. Slot k's rows lie at
staging address 8k + row. Bytes 0 to 15 of a row are in one 256x128 SRAM and
bytes 16 to 31 in the other, so a row is one access. The 256x32 validity SRAM
holds one bit a byte and one word a row. Every slot has a row-written bit and a
row-full bit for each row in flip-flops, cleared when the slot is taken.

A row is handled at the drain as follows.

* The tag is looked up. On a miss the lowest free slot is taken, and the first
  row of a tile asks the metadata cache for its word.
* A full row is written with its validity word, all ones, and sets both bits.
* A partial row into a row not yet written is written with its mask as the
  validity word.
* A partial row into a written row reads the row and its validity word, and
  writes the merged row and the OR of the masks in the next cycle.

The SRAMs are therefore never cleared and never read before they are written,
so stale contents from an earlier tile, power-up or memory test never reach the
output. A tile is complete when all eight row-full bits are set, and it then
enters the completion queue.

6.2 Packing and retirement
--------------------------

The packer takes tiles from the completion queue in order. It reads row 0
first, finds the widths from pixel 0 and the slot's minimum and maximum, and
sends 64 B beats, with one code update per tile. A raw tile costs 8 writes and
8 reads of the staging SRAMs, 16 port cycles, so a slice retires one tile every
16 cycles, 16 B a cycle. The packer starts a tile only while the metadata
update queue has a free entry for its code, so no code is ever dropped.

A slot's tag is dropped when its read-out starts. A late row of the same tile
then takes a new slot and is written as a further tile.

6.3 Eviction
------------

When ``hold`` has been high in slice k for more than 14 + k cycles, no complete
tile waits and the packer is idle, the partial tile with the greatest age,
counted in steps of 16 cycles since its last row up to 15 steps, the lowest
slot among equals, is written raw with byte enables. The wait exceeds the in-flight
window of that slice, the ``hold`` register, two top stages, the lane latency
1 + k and the 10 rows of the input buffer, so a row that is still in the lane
or the buffer when ``hold`` rises reaches its tile before the tile can be
evicted. Write-port back-pressure alone never evicts a
tile, because it does not raise ``hold`` until the slots are full of waiting
tiles, and complete tiles are then always ahead of partial ones.

6.4 Metadata cache
------------------

The cache is the 256x64 SRAM, direct mapped by the local word q div 16, with
valid, pending and dirty bits an entry in flip-flops, cleared at job start. The
rules are listed below.

* A tile's first row marks its word pending and queues a fill request, unless
  the word is valid or already pending. Requests not yet sent are held until
  they are sent, and sent requests wait in a FIFO of 8 for their responses.
* A code update to a valid word reads it, inserts the nibble into the
  write-back register and writes it in the next cycle. A second update to the
  same word in the next cycle takes its data from the write-back register, not
  from the SRAM.
* A code update to a pending word goes into the merge register, which holds one
  word and a nibble mask. The fill is merged under the mask when it returns. An
  update to another pending word waits, and the packer is then held by the
  update queue, so the tiles wait in staging, ``hold`` rises and the decoders
  stop.
* At job end every dirty word is written back through the write-beat chain.

6.5 Job end in a slice
----------------------

After the job end on both lanes, the slice writes its open rows, sends every
remaining slot to the packer (complete tiles are packed, partial ones written
raw with byte enables), waits until every code is in the cache and every fill
has returned, writes back its dirty words and raises ``done`` once its last
beat is in the chain.

7. Top logic
============

7.1 Write-port addresses
------------------------

Beats carry the local tile q, the slice s and the beat index within the tile.
The east end adds the surface base, so the slices hold no job configuration.
A tile beat is written at base + 256 (qN + s) + 64 x index. A metadata
write-back of local word l from slice s is word w = lN + s, at metadata base +
8w. Whether write-backs of one 64 B line are merged into one beat is free.
Those that reach the east end back to back are merged, and after a write
stall they can leave as separate beats.

7.2 Jobs
--------

A job is started over APB with the surface base, the window and the metadata
base. A start is refused, and ``START_REFUSED`` set, while a job or the memory
test runs. When both decoders have sent ``last``, each lane carries a job end.
The job is done when every slice reports done and the write port has handed
its last beat to the receiver. No beat or metadata read of the next job enters
before that, so a job's rows, slots and cache entries never meet another
job's.

8. Clocks, resets and test
==========================

8.1 Clocks
----------

``clk`` runs at 1.0 GHz and is timed at SS, 0.63 V, 100 C, with FF as the fast
corner. ``apb_clk`` runs at 100 MHz and is asynchronous to ``clk``. Job
commands cross to ``clk`` as three toggles, which pass two-stage
synchronisers together with the APB side's ready flag and the acknowledge
of the status word described below. The paths into the
first stages are bounded to one core cycle, and a first stage may resolve a
change one edge late, so bits that change on one ``apb_clk`` edge can arrive
two ``clk`` cycles apart. The core therefore takes these bits as one word,
and only a word that it has read in three successive cycles. Commands
written together act in their stated order, and an APB reset returns the
toggles to zero without starting anything. A start written on the
``apb_clk`` edge at which the APB side takes a status word reaches the core
together with that word's acknowledge. The job registers cross as data
held stable while a job runs, and status returns with the command
acknowledges as one snapshot word. The word is loaded on
``clk`` with a request toggle and held until the ``apb_clk`` side, having
synchronised the toggle, has taken it and returned an acknowledge toggle, so
every ``STATUS`` read shows the state of one ``clk`` cycle. A word is sent
when the state changes and again after an APB reset. Through a core reset
the word still carries the starts that the core took before it, so the APB
side refuses the starts that the core never took.

The top's tree enters at the ``clk`` pin on the west edge and runs along the
south channel. The slice clock pins are its sinks, each with the slice's own
insertion delay from the slice's timing view, so that the top's registers
are balanced with the slices' registers. The tree is built with
``test_mode`` high, in which the clock mux puts the APB registers on ``clk``,
so that they shift with every other register.

No clock gate drives more than about 80 registers. The write port's 512-bit
registers have one gate for each 64-bit word, so that a gate's clock arrives
close to its registers' and ``wr_ready`` keeps its budget into the enables.

8.2 Resets
----------

Both resets are asserted asynchronously at the pins and act synchronously
behind two-stage reset synchronisers, because ASAP7 has no scan flip-flop with
an asynchronous reset. While a domain is in reset none of its ports accepts a
transfer. The reset of each domain alone is described below.

* ``rst_n`` alone aborts the job and the memory test. Every slice, lane,
  chain, buffer and the metadata path are cleared, and the ports hold
  ``lz0_ready``, ``lz1_ready``, ``md_rsp_ready``, ``wr_valid`` and
  ``md_req_valid`` low. The APB registers keep their values and stay
  accessible, and ``STATUS.CORE_IN_RESET`` reads 1, after ``rst_n`` rises too,
  until the core can take a start, with the latencies that the Junco-DRW
  interface, section 3.7, gives. A job or memory-test start written while
  ``CORE_IN_RESET`` reads 1 is refused and sets ``START_REFUSED``. A start
  whose write completes after ``rst_n`` falls is refused in the same way, and
  one whose write completes more than three ``clk`` cycles before ``rst_n``
  falls has been taken and is aborted. Between
  the two, the order in which the start's and the reset's synchronisers take
  their inputs decides. The metadata read path outside the
  block must be reset with ``rst_n`` too, so that no response to a request
  made before the reset arrives after it, because responses are matched by
  order alone.
* ``apb_rst_n`` alone clears the APB registers and the APB side of the
  crossings. A running job or memory test goes on to its end, a job with the
  configuration that it started with. The core keeps ``JOB_DONE``,
  ``BIST_DONE``, ``BIST_FAIL``, ``BIST_RESULT`` and the error bits, which read
  again once the status crossing has refreshed them.

The minimum length of each reset is derived in the following table from the
stages that it must pass and the state that it must clear. Each reset is
counted in cycles of its own clock while that clock runs.

=================================================  ==============  =================
Item                                               ``rst_n``       ``apb_rst_n``
=================================================  ==============  =================
reset synchroniser                                 2               2
registered fan-out to the units                    2               0
register at the slice's reset pin                  1               0
one cycle of reset at every register               1               1
clk side of the start crossing sees the reset      0               1
margin for the outside metadata path and skid      10              0
minimum length                                     16              4
=================================================  ==============  =================

The ports stop accepting transfers within five ``clk`` edges of ``rst_n``
falling, because the same stages lie between the pin and the port registers.
These edges, like every count of ``clk`` edges after ``rst_n`` falls or rises
in this document and the interface, are counted from the first edge that
samples the new level at the synchroniser. Since the constraints let the pin
take up to 1,000 ps to reach it, that is the first or the second edge after
the pin changes.
An access may start in the first cycle after a reset ends. ``apb_rst_n``
reaches the APB logic at the third rising ``apb_clk`` edge after it falls. An
access that completes before that edge takes effect and is cleared with the
registers. A later one is held with ``apb_pready`` low until the APB logic is
out of reset, and then completes with correct data.

8.3 Test
--------

Scan is full, with four balanced chains in each slice, each on its own pair of
top ports, and four in the top logic. In ``shift`` the tester drives ``clk`` at
100 MHz and ``test_mode`` moves the APB domain onto ``clk`` through the clock
mux, so every chain shifts on one clock. Clock gates have their test enable on
``scan_en``. An RTL memory test controller reaches every SRAM through the
slices' collars. It runs March C- with four data backgrounds at speed and
reports a failing slice mask over APB.

9. Timing budgets
=================

Every port of both levels is registered next to its pin, with two exceptions.
``wr_ready`` loads the output register, and a slice's lane outputs are driven
by the slot registers of ``slice_input`` at the west edge, about 145 um away.
That crossing is the unregistered side of the lane's pass through the slice,
and it must fit the slice's 400 ps inside the pin. The budgets are given in
the following table.

==================================  ================  =================
Boundary                            Outside           Inside
==================================  ================  =================
LZ ports                            400 ps            600 ps
write and metadata ports            500 ps            500 ps
APB                                 4.5 ns            5.5 ns
slice chain and lane ports          600 ps            400 ps
==================================  ================  =================

A hop between slices across a 6 um gap has about 150 ps for neighbour skew,
uncertainty and OCV.

The hold budget of a hop is set the same way at both levels, so that hold on
a hop is repaired once, inside the slice. Every neighbour keeps its outputs
for G after its clock: a slice holds it by a minimum output delay of -G on
its lane and chain outputs, and the top holds its registers that drive slice
0 and take the last slice's outputs to the same figure. The receiving
slice's inputs then change no earlier than D after the mean clock, derived
in the following table from the fast corner.

==================================================  ======  ===============================
Term                                                ps      Source
==================================================  ======  ===============================
least clock-to-output of a neighbour, G             50      routed slice at FF: 39.8 to
                                                            49.8; top registers 43.3
neighbour clock skew                                -20     planned for the top's tree
5% early and 5% late on the clock path below the    -21.7   0.1 x (166.5 slice tree at
shared spine                                                FF + 50 top branch)
hold uncertainty                                    0       counted once, by the input's
                                                            own check (8 ps)
earliest input change, D                            8       G less the above, rounded down
==================================================  ======  ===============================

The branch of 50 ps assumes that neighbouring slices share the top's tree
down to about 50 ps above their clock pins. Where two neighbours split
higher, the hop loses the difference at 10% and is checked in flat timing.
The status lines (``busy``, ``hold``, ``done``, ``mdreq_stall``) run to and
from the top's own pipeline registers and keep a minimum delay of 0. Setup uncertainty is 30 ps on ``clk`` and 300 ps on
``apb_clk``, hold uncertainty 8 ps, with 5% OCV on cells and nets and 10% on the
SRAMs. SLVT cells are at most 25% of each level.

10. Throughput
==============

A slice retires a raw tile every 16 cycles, 16 B a cycle, so N slices give
16N B a cycle against the 64 B that both inputs deliver. Because s = t mod N,
each slice takes 64/N B a cycle at every N. A lane carries one beat a cycle at
any alignment, except that lane 1 waits in a cycle in which both lanes' slots
would overfill one slice's input buffer (section 5.4). On random tiles every
tile is raw, so the write port carries one 64 B beat a cycle.

Both inputs are taken at 64 B a cycle with no ready-low cycle when the two
decoders take turns with chunks of one size (1 KB, 13 B into a row), as in
the testbench's ``workload`` run. With chunks of varying size the target is
missed. The testbench's ``chunks`` run cuts a surface of 1,600 random tiles
into chunks of 320 to 2,911 B in address order and queues each on the
decoder with fewer beats. The lanes then run some whole tiles N tiles apart,
so both feed one slice a row a cycle while it drains one, and a chunk that
starts or ends there adds a partial row's two units. Lane 1 then waits, and
at times lane 0. Over 1,000 draws of 1,600 tiles (about 6,440 cycles) at
N = 6, decoder 1 is refused in 794 jobs, for at most 26 cycles, and the
lowest rate is 63.87 B a cycle. The Junco-DRW integration notes, section
11.2, give the spread of every workload (run ``2026-12-chunks``). A deeper
input buffer or a second drain a cycle would be needed to remove it.

11. Size and floorplan
======================

11.1 First synthesis and the slice count
----------------------------------------

The first synthesis at the slow corner gave the counts in the following table
(``make synth-slice`` and ``make synth-top`` on the RTL of the first full
netlist).

================================  ========  =========  ==============
Level                             Cells     Registers  Cell area um2
================================  ========  =========  ==============
``junco_slice``                   62,977    16,764     9,825
``junco_drw`` logic, N = 6        36,506    14,075     not recorded
================================  ========  =========  ==============

A slice is 2.4 times the 26,000 cells first estimated. Most of it is register
banks that the flow control needs: the input buffer that takes four rows a
cycle (about 18,000 cells), the 32 slots with their minimum and maximum
values, and the packer's row pipeline (about 17,000 cells). With about 70,000
placed cells a slice, N = 6 gives about 455,000 placed cells and N = 8 about
600,000, so N = 6 comes nearest the planned 225,000 and is chosen. Six slices
retire 96 B a cycle against the 64 B that the inputs deliver (section 10).

11.2 Slice outline
------------------

The slice outline follows from its cell area, grown by the scan flip-flops
(``SDFHx1`` against ``DFFHQNx1``) and by 4% measured between synthesis and
placement, plus the four SRAMs (3,862 um2) and one tap every 25 um of row, at
54% utilization. The width and height are then chosen so that the top, N
slices with 6 um gaps inside 12 um channels and regions, is four times as wide
as it is high. ``flow/floorplan.py`` carries out this derivation. The results
of the placed layouts are given in the following table (slice and top
placements of run ``2026-12-top-west-rows``).

=======================  ======================  =============================
Item                     Value                   Note
=======================  ======================  =============================
slice outline            147.168 x 209.280 um    utilization 54% placed
die                      936.48 x 233.18 um      4.02 : 1
gaps between slices      5.9 um                  lane and chain hops straight
                                                 across
north and south channel  12.0 and 11.9 um        loop, control, pipelines
west and east region     12.0 um                 wide paths of the lanes and
                                                 the write port
bumps                    95, 19 x 5              50 um checkerboard from 25 um
=======================  ======================  =============================

In the slice the two staging SRAMs stand back to back against the north edge,
pins facing outward (R0 west, MY east), and the validity and metadata SRAMs
back to back against the south edge. The SRAMs stand on a 2.16 um grid, so
that their M4 pins meet the routing tracks, and the two SRAMs of a pair keep
the M4 wide-metal spacing between them. The lanes and chains pass from the
west edge to the east edge, every pin at the height of its partner, so that
each hop runs straight across its gap and each end region of the top can keep
a bit's registers at that bit's height. The lanes' pins lie on M4 in three
bands from the south: the 200 control pins of both lanes (valid, kind, masks,
row, slice and tile, lane 0 first), four tracks apart, next to the distributor
at the west end of the top's south channel, then lane 0's data and offset,
then lane 1's, each in bit order and about 6.6 tracks apart. The 679 pins of
the write and metadata chains lie on M6 over the full height, between the
supply straps: write bytes 0 to 31 with their strobes, then the chain's
control and the metadata chains, then bytes 32 to 63. The input unit is held
between the lane pins and the staging SRAMs, with the slot registers of the
lower pins in a strip along the west edge, so the lanes cross the slice on
their output side, over the SRAMs on M6. The scan lines leave from the north
edge, and clock, reset, BIST and status lines from the south.

At the top the slices stand on a 0.144 x 0.192 um grid, the least common
multiples of the M3 and M5 track pitches in x and of the M4 and M6 pitches in
y, so that every slice pin lies on a top track. The die in the table follows
from that grid (placed top of run ``2026-12-top-route-4``). The top's rows
start one row above the die's lower edge, because the rail of a row on that
edge, the grid's vias on it and its cells' gate cuts would reach below the
die.

11.3 Top logic
--------------

The top logic is 25,950 cells and 4,225 um2 as synthesized (``make
synth-top`` on bc4ab5f). It stands in a west region, an east region and the
two channels, each 12 um wide. The west region holds each lane's wide path
bit by bit: for every data and offset bit the port's two skid entries, the
mapper's slot and output registers and the distributor's lane register stand
in one row next to the bit's pin on slice 0's west edge, with the bit's LZ
data pin at the same height. ``flow/lane_rows.tcl`` holds these registers in
their rows while the rest of the top is placed.

The narrow control stands at the channels' west ends. The distributor's
one-cycle loop, with the mapper's slot and output registers that it reads,
stands at the south channel's west end, next to both lanes' control pins at
the south end of slice 0's west edge. Each lane's two open rows and slot
terms take a part of the loop's stretch of their own, lane 1 at the west end
and lane 0 at the east end, with the arbiter between them, 56.8 um in all.
Lane 0's front end (the port's control and the masks, window and division)
follows the loop, then the job, test and reset control. The APB registers
and their crossings stand at the north channel's west end, next to their
pins, and lane 1's front end follows them. The east region holds
the write port bit by bit at the last slice's chain pins, with its control
at the chain's control pins, and the metadata port stands at the south
channel's east end. The channels carry the narrow pipelines (hold, busy,
done, stall and job base) and the clock.

Before placement the end regions are checked against their units'
synthesized areas, grown by the scan flip-flops and 4% to placement, at the
placement density of 0.8 (the top's floorplan stage on bb0ce00, which
stops when a region lacks room). The margins are given in the following
table (um2).

=============  ========  =======  ======
Region         Capacity  Demand   Margin
=============  ========  =======  ======
west, lane 0   903.0     615.6    +287.4
west, lane 1   905.3     609.8    +295.6
east           1,817.4   1,791.8  +25.6
=============  ========  =======  ======

Every wire between the south channel and the west region passes the 11 um
between the west edge and slice 0. The loop's lines to the lane registers
fill most of that passage, so the lane control pins stand four M4 tracks
apart at the south end of the slice's edges, and the LZ control pins of lane
0 stand beside the south channel. The top's narrow pins are on M4, clear of
the grid's M6 straps at the west edge. The top is placed at a density of
0.8, at which the west region's rows under lane 0's first data bits end
85 to 93% full. The top's route is given in the run record
``2026-12-top-loop-mirror``.

12. Power
=========

Power is estimated at the typical corner (0.7 V, 25 C) from the activity of
the testbench's workload run over its sustained window (``make
power-activity``, ``make power-estimate``). Registers keep their RTL names
through synthesis, so the activity of every register, clock gate and port is
taken from the simulation and the other pins take theirs by propagation. The
slice is read as its final routed database with its extracted parasitics.
The top had no routed database when these figures were made, so it is read
after its clock tree, with wire loads estimated from placement. The slice is
counted under slice 5, which draws the most of the six (37.2 to 39.9 mW), so
the top's sum of six equal slices is an upper bound. The following table
gives the peak power in mW (run ``2026-12-power-2``). Every figure is an
estimate, since the SRAMs have a typical-only model.

=========================  =====  =====  =====  ======  =======================
Level                      Logic  Clock  SRAMs  Total   Total with the stated
                                                        SRAM powers
=========================  =====  =====  =====  ======  =======================
``junco_slice``            23.9   4.7    11.3   39.9    40.6
``junco_drw``, whole       45.5   9.8    240.6  295.9   300.2
=========================  =====  =====  =====  ======  =======================

The sign-off check counts each SRAM with its Liberty power, 1.345 pJ a clock
edge (2.82 mW at 1 GHz with leakage). The project's own IR analysis (``make
ir-drop``) replaces that with the stated estimates of 4.0 mW (256x128),
2.5 mW (256x64) and 1.5 mW (256x32) and takes every instance at 1.25 times
its power for the margin load. The limit of 3% at 1.25 times is 2.4% at the
workload's power, shared as 0.5% for the slice and 1.9% for the top, and
each level is held to 1.25 times its share at the margin load. The slice is
fed at its M6 pins and the top at the bumps of the bump map, each slice being
one load.

The top's grid carries M7 straps of 0.544 um every 4 um, and M8 and M9
straps of 1.4 um every 5 um, a VDD strap a quarter pitch below or west of
each bump centre and a VSS strap a quarter pitch above or east of it, so that
every 16 um bump pad covers whole straps of both nets. The first grid, with
M8 and M9 straps of 1.6 um every 10 um, left the top 2.10% on VSS at the
workload, worst at the north-east corner, whose nearest VSS bumps are 100 um
away. The static drop is given in the following table, in percent of 0.7 V,
as the worst of VDD and VSS (run ``2026-12-power-2``, estimates; the top
after its clock tree).

=================================  ========  =====  ============  ======
Level                              Workload  Share  Margin load   Share
=================================  ========  =====  ============  ======
``junco_slice``, final             0.34      0.5    0.42          0.625
top, first grid                    2.10      1.9    2.64          2.375
top, M8 and M9 every 5 um          1.38      1.9    1.74          2.375
both levels, M8 and M9 every 5 um  1.72      2.4    2.16          3.0
=================================  ========  =====  ============  ======

Both levels meet their shares with the denser upper straps. The routed top
has not yet been analysed, and the straps have not been through the design
rule check.
