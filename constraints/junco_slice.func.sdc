# ----------------------------------------------------------------------------
# junco_slice.func.sdc  Slice partition constraints, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF.

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode keeps the scan chains and clock gate overrides off.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and variation
# ============================================================================

# The timing views are written without a driving cell, because the view writer
# adds the clock driver's delay to every arc (junco_slice.views.sdc).
if {![info exists ::junco_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Ports on clk
# ============================================================================
# Every port is registered next to its pin, except the lane outputs, whose
# registers stand at the west edge so that the lane crosses the slice on the
# output side. A hop between neighbouring slices gives each side 400 ps of
# the cycle, so 600 ps lie outside each pin.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold budget of the hops between neighbours, the same at the top. A lane or
# chain output keeps its old value for output_kept ps after the clock. An
# input may then change input_earliest ps after it: output_kept less the
# 20 ps neighbour skew and 5% early and 5% late on the 217 ps of clock path
# below the shared spine at the fast corner (slice tree and top branch). The
# hold uncertainty is counted once, by each input's own check.
set output_kept    50
set input_earliest 8

# Lane slots, west in and east out
set lane_inputs  [get_ports {lane0_in_* lane1_in_*}]
set lane_outputs [get_ports {lane0_out_* lane1_out_*}]
set_input_delay  {*}$outside -max 600 $lane_inputs
# earliest change of the previous slice's lane output or the distributor's
set_input_delay  {*}$outside -min $input_earliest $lane_inputs
set_output_delay {*}$outside -max 600 $lane_outputs
# kept for the next slice's input budget
set_output_delay {*}$outside -min -$output_kept $lane_outputs

# Write-beat chain west to east, its stall east to west
set chain_inputs  [get_ports {chain_in_valid chain_in_owner* chain_in_kind chain_in_slice* chain_in_index*
                              chain_in_tile* chain_in_strb* chain_in_data* chain_out_stall}]
set chain_outputs [get_ports {chain_out_valid chain_out_owner* chain_out_kind chain_out_slice* chain_out_index*
                              chain_out_tile* chain_out_strb* chain_out_data* chain_in_stall}]
set_input_delay  {*}$outside -max 600 $chain_inputs
# earliest change of the previous slice's chain output or the chain head's
set_input_delay  {*}$outside -min $input_earliest $chain_inputs
set_output_delay {*}$outside -max 600 $chain_outputs
# kept for the next slice's input budget
set_output_delay {*}$outside -min -$output_kept $chain_outputs

# Metadata request chain west to east, response chain east to west
set md_inputs  [get_ports {mdreq_in_* mdrsp_in_*}]
set md_outputs [get_ports {mdreq_out_* mdrsp_out_*}]
set_input_delay  {*}$outside -max 600 $md_inputs
# earliest change of a neighbour's chain output or the metadata port's
set_input_delay  {*}$outside -min $input_earliest $md_inputs
set_output_delay {*}$outside -max 600 $md_outputs
# kept for the neighbour's input budget
set_output_delay {*}$outside -min -$output_kept $md_outputs

# Busy, stall, reserve and job end lines, to and from the top's own pipeline
# registers, which keep no hold budget of their own
set status_inputs  [get_ports {busy_in* mdreq_stall}]
set status_outputs [get_ports {busy hold done}]
set_input_delay  {*}$outside -max 600 $status_inputs
set_input_delay  {*}$outside -min 0   $status_inputs
set_output_delay {*}$outside -max 600 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs

# BIST collar
set bist_inputs [get_ports {bist_en bist_valid bist_write bist_mem* bist_addr* bist_data* bist_clear}]
set_input_delay  {*}$outside -max 600 $bist_inputs
set_input_delay  {*}$outside -min 0   $bist_inputs
set_output_delay {*}$outside -max 600 [get_ports bist_fail]
set_output_delay {*}$outside -min 0   [get_ports bist_fail]

# Reset copy and slice index, both registered at the top
set static_inputs [get_ports {rst_n slice_id*}]
set_input_delay {*}$outside -max 600 $static_inputs
set_input_delay {*}$outside -min 0   $static_inputs

# Scan ports, idle in this mode
set_input_delay  {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
