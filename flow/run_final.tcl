# ----------------------------------------------------------------------------
# run_final.tcl  Fill, final database and parasitics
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
# A level routed with its congestion may leave shorts, of which this
# extractor keeps no parasitics. The reason is then written for the make
# rule, which extracts the final DEF with flow/run_extract.tcl instead.
file delete $out/extraction_refused.txt
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  if {$::env(ROUTE_ALLOW_CONGESTION) ne "1"} {
    error $message
  }
  set handle [open $out/extraction_refused.txt w]
  puts $handle $message
  close $handle
  exit
}
write_spef $out/$design.spef
