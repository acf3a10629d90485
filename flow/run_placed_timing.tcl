# ----------------------------------------------------------------------------
# run_placed_timing.tcl  Placed timing of one mode, slow corner, ideal clocks
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)
set mode $::env(MODE)

read_db $::env(PLACE_DB)
read_sdc_strict $::env(MODE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set report [open $out/timing_$mode.rpt w]
puts $report [format "placed %-5s slow setup %8.2f ps  tns %9.2f ps  hold %8.2f ps  tns %9.2f ps" $mode \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $out/timing_$mode.rpt
report_checks -path_delay min -group_path_count 5 >> $out/timing_$mode.rpt
