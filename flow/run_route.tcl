# ----------------------------------------------------------------------------
# run_route.tcl  Global route, repair on the routes and detailed route
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)

read_db $::env(CTS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The constraints are read again on the routes' wires, which move the
# register that the ports refer to.
# ROUTE_ALLOW_CONGESTION lets a level that still overflows go on to a dirty
# detailed route, so that every check downstream can be run and its misses
# listed. The summary below counts the overflow either way.
set allow_congestion {}
if {$::env(ROUTE_ALLOW_CONGESTION) eq "1"} {
  set allow_congestion [list -allow_congestion -congestion_iterations 10]
}
file delete $out/congestion.rpt $out/congestion_repaired.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose {*}$allow_congestion
estimate_parasitics -global_routing
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# At the top, hold from the input ports is left to the ECO on extracted
# routes. On these estimated routes it read up to 90 ps short of the routed
# result, and the surplus buffers crowded the west end's channels.
if {$::env(LEVEL) eq "top"} {
  set_false_path -hold -from [all_inputs]
}
repair_hold $::env(HOLD_MARGIN)
if {$::env(LEVEL) eq "top"} {
  unset_path_exceptions -hold -from [all_inputs]
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Judgement on the global routes
# ----------------------------------------------------------------------------
# The congestion reports list every gcell that is still over capacity, and
# are written only where there is one. The router stops on overflow unless
# told otherwise, so reaching this point means none is left. Detailed routing
# also waits for setup within the gate.
estimate_parasitics -global_routing
set summary [open $out/summary.rpt w]
foreach report {congestion congestion_repaired} {
  set overflow 0
  if {[file exists $out/$report.rpt]} {
    set handle [open $out/$report.rpt]
    set overflow [llength [regexp -all -inline -line {^violation type} [read $handle]]]
    close $handle
  }
  puts $summary "$report: $overflow gcells over capacity"
}
foreach corner {slow fast} {
  puts $summary [format "global route %-4s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps  tns %9.2f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} > $out/groute_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 >> $out/groute_timing.rpt
write_db $out/groute.odb

set slack [worst_slack -max -corner slow]
if {$slack < $::env(ROUTE_GATE)} {
  error "setup on the global routes is [format %.1f $slack] ps, under the gate of $::env(ROUTE_GATE) ps, see $out/groute_timing.rpt"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set handle [open $out/drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle

set summary [open $out/summary.rpt a]
puts $summary "detailed route violations $violations"
close $summary
report_wire_length -summary -detailed_route > $out/wire_length.rpt

write_db $out/route.odb
write_def $out/route.def
