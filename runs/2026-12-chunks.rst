.. ----------------------------------------------------------------------------
.. 2026-12-chunks.rst  Ingest rate on chunks of varying size
.. ----------------------------------------------------------------------------

=====================================
Ingest rate on chunks of varying size
=====================================

1. Run
======

The testbench's ``chunks`` run was built at ``NUM_SLICES`` 6 and 8 with
``tb/run_bench.sh N chunks`` on the RTL of commit a974a15 and run with
``+chunks_tiles=1600`` and ``4800`` at seeds 1 to 4. One job of random-pixel
tiles is cut into chunks of 32 times a random 10 to 90 plus a random 0 to 31
bytes (320 to 2,911 B) in address order, and each chunk is queued on the
decoder with fewer beats queued (decoder 0 on a tie). Each decoder presents
a beat every cycle from its first chunk on, the write port and the metadata
request port are always ready, and metadata returns after one cycle. The
run counts the cycles in which a decoder's beat is refused once both
decoders run, and fails on any.

2. Results
==========

Every job completed and matched the bench's model, the write port carried
0.99 beats a cycle and no tile was evicted. The ready-low cycles of decoder
1 are given in the following table, B a cycle counting 32 B for each taken
beat over taken and refused cycles of both decoders.

======  ==  ================================  ==============
Tiles   N   Decoder 1 ready-low, seeds 1-4    B a cycle
======  ==  ================================  ==============
1,600   6   1, 1, 6, 2 in about 6,440         63.97 to 64.00
1,600   8   1, 2, 5, 7 in about 6,440         63.97 to 64.00
4,800   6   10, 9, 17, 13 in about 19,380     63.97 to 63.98
4,800   8   4, 4, 8, 9 in about 19,380        63.99
======  ==  ================================  ==============

Decoder 0 was refused in one job, for 4 cycles (N = 6, 4,800 tiles, seed
2). The figures equal those of the RTL of 1876baf, which differs only in
the APB register file and its crossings. The same 16 jobs on the RTL of
c3232a7, the layouts' RTL (``make bench-chunks`` at N = 6,
``tb/run_bench.sh 8 chunks`` and its binary at N = 8), gave every figure of
the table again. The ``workload`` run, which deals
1 KB chunks 13 B into a row to the decoders in turn, still gives 64.00 B a
cycle with no ready-low cycle.

2.1 Spread over 1,000 draws
---------------------------

Seeds 1 to 4 understated the miss. The run was repeated on the RTL of
70bb544 with ``tb/run_bench.sh N chunks`` binaries at N = 6 and 8 and
``+seed=1`` to ``1000`` at 1,600 and 4,800 tiles, and
``scripts/chunks_summary.py`` read the 4,000 logs (a seed names the same
chunks at both slice counts, and the same binary, plusargs and seed give a
byte-identical log). Seeds 1 to 4 gave the figures of the table above
again. Each decoder's ready-low cycles a job are given below as the
median, the 95th percentile and the largest count, with the lowest rate
over both decoders::

     N Tiles Draws  Dec  Refused min/med/p95/max  Draws refused
     6  1600  1000    0      0     0     2     6            118
     6  1600  1000    1      0     3    12    26            794
     6  4800  1000    0      0     0     4     9            400
     6  4800  1000    1      0    12    32    59            995
     8  1600  1000    0      0     0     2     6             96
     8  1600  1000    1      0     1     8    25            664
     8  4800  1000    0      0     0     3     6            266
     8  4800  1000    1      0     6    19    39            975

======  ==  ==================  ===========================
Tiles   N   Lowest B a cycle    Worst seed (decoder 0, 1)
======  ==  ==================  ===========================
1,600   6   63.87               478 (0, 26)
1,600   8   63.88               698 (0, 25)
4,800   6   63.90               254 (0, 59)
4,800   8   63.93               66 (6, 39)
======  ==  ==================  ===========================

Over the first 300 seeds of 1,600 tiles the largest count was 21 at N = 6
and 18 at N = 8, so the largest count still grows with the draws and is
given as the worst draw seen, not as a bound. The 95th percentile moved
from 11 to 12 and from 8 to 8. No tile was evicted, and the write port
carried 0.99 beats a cycle in every draw. The documents now give this
spread in place of the four seeds' figures.

The rate counts 32 B for each chunk's shorter last beat, so it overstates
the bytes slightly, and each decoder's own rate is taken over its own
window, which runs past the window of both decoders when decoder 1 ends
first.

3. Cause
========

With chunks of varying size the two lanes at times run whole tiles N tiles
apart, so both write a row a cycle into one slice while it drains one. The
slice's buffer count of the specification, section 5.4, then climbs to 9,
and a chunk that starts or ends in that slice adds a partial row's two
units, or a lane stays in the slice for a second tile. Lane 1 waits until
the count allows its slot.

4. Tried and not kept
=====================

The distributor was changed on a branch to judge each slot against the
count after that cycle's drain, which keeps the slice's buffer within its 10
rows (the slice's own bound assertion held in every run). Decoder 1's
ready-low cycles fell from 59 to 20 at N = 6 and from 40 to 20 at N = 8
over the 8 jobs of each, so the target was still missed. The traced stops
that remain come from a lane that must close its open row and start a
partial row in the same slice (a charge of 4 against a count of 7), or that
stays in the slice for a second tile while the count sits at 10. Removing
them needs a deeper input buffer or a second drain a cycle. The change also
broke the distributor's unit testbench, whose buffer model checks before the
drain, and it was not kept.

5. Not run
==========

The run is not part of the sign-off bench, which allows twelve runs, all of
them taken. It was not run in the four-state simulator, and it does not
exercise packing, metadata latency above one cycle or write stalls.
