.. ----------------------------------------------------------------------------
.. 2026-12-mutants-2.rst  Top-level mutant score after the new bench checks
.. ----------------------------------------------------------------------------

==================================================
Top-level mutant score after the new bench checks
==================================================

1. Runs
=======

``signoff run signoff/junco_drw.toml --only design,bench,mutants`` ran with
``-j 4`` twice on the RTL of commit 3d50c07, first with its bench and then in
a clean clone with the testbench changes below. The RTL is the same in both
runs, so both draw the same mutants.

2. Results
==========

The scores are given in the following table.

=================  ================  ================
Set                3d50c07           With the changes
=================  ================  ================
all                25 of 30 (fail)   28 of 30 (pass)
control            14 of 20 (pass)   17 of 20 (pass)
=================  ================  ================

The slice, which runs the same bench, still scores 28 of 30 and 18 of 20
with the changes.

The bench changes that caught the survivors of the first run are these.

* A second memory test after the failing one reads ``STATUS`` and
  ``BIST_RESULT`` while it runs, and the fault model can now wear off
  (``+sram_fault_writes=10``), so the second test must pass. This caught the
  start condition of the result register.
* Deep slot-pressure jobs in the first slice that reads the lanes at their
  last stage take 30 slots with six slices. Their tiles are flat, each in its
  own colour, so a tile packed with another slot's extremes gets the wrong
  code. This caught the clock gate test enable of slot 28 in slice 4.
* The ``backlog`` run repeats one job after three resets of both domains with
  ``apb_clk`` locked to ten ``clk`` periods, and requires the same write beats
  in the same cycles each time. This caught the chain head's owner reset.
* The ``mdport`` run queues updates of cached metadata words behind fills of
  uncached ones in every slice, which caught the forward compare and the fill
  word load. The ``backtoback`` run ends one job in each slice alone, and every
  run checks that no tile beat of a slice leaves after a metadata write-back of
  that slice (Junco-DRW interface, section 3.5). That check caught
  ``flush_ready`` held high in slice 2, in the ``workload`` run.

3. Survivors
============

The survivors of the second run are listed below with their lines from
``mutants/mutants.csv`` and the reason that no test of the bench can catch
them.

* ``27,all,survived,,"rtl/junco_sync.sv:18: u_cdc.u_ack_sync.rst_n stuck at 1
  as the condition of 'if (!rst_n) begin', in the logic of
  u_cdc.u_status_sync.stage2_q"``. In an APB reset the first stage is cleared
  and the second copies it at every ``apb_clk`` edge, so the two agree from the
  second cycle of the reset on. The specification's minimum ``apb_rst_n`` of
  four cycles keeps the internal reset longer than that, and ``prdata`` is a
  register that the reset clears, so the stale value never reaches a pin.
* ``28,all,survived,,rtl/junco_sram_256x32.sv:14:
  gen_slice[3].u_slice.u_bist.sram_valid_we stuck at 1 at pin we_in of
  gen_slice[3].u_slice.u_sram_valid.u_macro``. Every read of the validity
  SRAM also writes the word, and the macro returns the old word, so the read
  data stay right. The word written is either rewritten in the next cycle (the
  merge of a partial row) or belongs to a row that is read out for the last
  time before its slot is freed, and a new tile writes each row's validity
  whole before it reads it.
* ``95,control,survived,,"rtl/slice_input.sv:446: gen_slice[0].u_slice.rst_n_q
  stuck at 1 as the condition of 'read_select_next = DEPTH'(1);', in the logic
  of gen_slice[0].u_slice.u_input.read_select_next"``. In reset this value only
  reaches the held head key, and the read select register has its own reset.
  The first row written after the reset reloads the held key before it is
  used.
* ``97,control,survived,,rtl/slice_bist.sv:117:
  gen_slice[1].u_slice.u_bist.sram_valid_ce stuck at 1``. The validity SRAM
  then reads in every idle cycle, and every user of its data samples it only
  in the cycle after its own read.
* ``108,control,survived,,"rtl/slice_meta.sv:490: the value after 'end else if
  (flush_ready && !(|entry_dirty) && !flush_inflight && !wb_valid &&
  egress_empty) begin' stuck at 1, in the logic of
  gen_slice[1].u_slice.u_meta.job_active"``. The flag then stays set after
  ``done``, but the slice holds no dirty word between jobs, and the next
  ``JOB_START`` sets the flag before anything reads it.

The ``junco_drw:mutants:all`` row of ``signoff/pending`` has nothing left
under it, and the mutant check fails until it is removed.
