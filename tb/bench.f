// ----------------------------------------------------------------------------
// bench.f  Testbench sources in compile order
// ----------------------------------------------------------------------------
+define+JUNCO_TB_PROBES
tb/junco_tb_pkg.sv
tb/junco_tb_tile.sv
tb/junco_tb_store.sv
tb/junco_tb_job.sv
tb/junco_tb_lz_source.sv
tb/junco_tb_memory.sv
tb/junco_tb_probes.sv
tb/junco_tb_sync_skew.sv
tb/junco_drw_tb.sv
