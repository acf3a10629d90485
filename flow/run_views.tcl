# ----------------------------------------------------------------------------
# run_views.tcl  Routed views of one level at one corner
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)

read_db $::env(FINAL_DIR)/$design.odb
read_spef $::env(FINAL_DIR)/$design.spef
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$::env(WRITE_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_sdc $out/$design.sdc
}
