# ----------------------------------------------------------------------------
# run_final.tcl  Fill, final database, parasitics and timing
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)
set design $::env(DESIGN)

read_db $::env(ECO_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies
report_design_area

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/$design.odb
write_def $out/$design.def
set physical_only [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)]
write_verilog -remove_cells $physical_only $out/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read for each corner, since a single read leaves the fast corner's
# hold a few ps off.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef
read_spef -corner slow $out/$design.spef
read_spef -corner fast $out/$design.spef

# ----------------------------------------------------------------------------
# Timing in both modes at both corners
# ----------------------------------------------------------------------------
# The shift constraints replace every clock, case and port value of the
# functional ones, so both modes are timed in one session.
set ::clock_tree_built 1
file delete $out/summary.rpt
foreach mode {func shift} sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  read_sdc_strict $sdc
  set_propagated_clock [all_clocks]
  set summary [open $out/summary.rpt a]
  foreach corner {slow fast} {
    puts $summary [format "%-5s %-4s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps  tns %9.2f ps" $mode $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $summary
  set report $out/timing_$mode.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} > $report
  report_checks -path_delay min -corner slow -group_path_count 5 >> $report
  report_checks -path_delay max -corner fast -group_path_count 5 >> $report
  report_checks -path_delay min -corner fast -group_path_count 10 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew >> $report
  report_clock_latency >> $report
}
