# ----------------------------------------------------------------------------
# run_floorplan.tcl  Floorplan, taps, power grid and scan flops
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Outline, macros and pins
# ----------------------------------------------------------------------------
source $::env(FLOORPLAN_GEOMETRY)
check_macros
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
# The floorplan may take rows and taps out of places that hold no cells.
if {[info procs after_taps] ne ""} {
  after_taps
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The set-up is checked first, because SI stays open until the chains are
# stitched after global placement.
check_timing_setup $out/check_setup.rpt
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
# The top's cells are seeded off their rows, so its grid is checked after
# detailed placement.
check_supplies [expr {$::env(LEVEL) ne "top"}]
report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
