# ----------------------------------------------------------------------------
# run_mode_timing.tcl  Final timing of one mode at both corners
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)
set design $::env(DESIGN)
set mode $::env(MODE)

# One mode a session, because a second SDC read in the same session keeps
# the first one's exceptions and port delays where it sets none of its own.
read_db $out/$design.odb
read_spef -corner slow $out/$design.spef
read_spef -corner fast $out/$design.spef
set ::clock_tree_built 1
read_sdc_strict $::env(MODE_SDC_FILE)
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
