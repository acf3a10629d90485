# ----------------------------------------------------------------------------
# run_place.tcl  Global placement and scan chains
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)

read_db $::env(FLOORPLAN_DB)
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# First global placement and scan chains
# ----------------------------------------------------------------------------
if {$::env(LEVEL) eq "top"} {
  source flow/lane_rows.tcl

  # Lane 1's mapper fills the north channel's west end, whose horizontal
  # tracks its own wires overflowed at global route. Padding spreads it.
  set mapper {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {gen_ingress\\\[1\\\].u_mapper/*} [$inst getName]]} {
      lappend mapper [sta::find_instance [$inst getName]]
    }
  }
  set_placement_padding -instances $mapper -left 2 -right 2
}
global_placement -density $::env(PLACE_DENSITY) -skip_initial_place -overflow 0.3
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven global placement
# ----------------------------------------------------------------------------
# The top goes on from the first pass, which keeps every unit on the side of
# the die where the floorplan seeded it.
set resume {}
if {$::env(LEVEL) eq "top"} {
  set resume -skip_initial_place
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven {*}$resume

# The lane registers are free again for the repairs and the legaliser.
if {$::env(LEVEL) eq "top"} {
  foreach inst $lane_registers {
    $inst setPlacementStatus PLACED
  }
}
check_supplies 0
check_timing_setup $out/check_setup.rpt
write_db $out/global.odb
write_def $out/global.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/netlist.v

