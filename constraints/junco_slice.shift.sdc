# ----------------------------------------------------------------------------
# junco_slice.shift.sdc  Slice partition constraints, scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF.

# ============================================================================
# Clock
# ============================================================================

# The tester shifts at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and variation
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
# The top passes these pins straight to its west edge, so the slice keeps half
# of the shift cycle outside for the top's wires and the tester.
set_input_delay  {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
set_input_delay  {*}$outside -max 600  [get_ports scan_en]
set_input_delay  {*}$outside -min 0    [get_ports scan_en]

# Functional ports keep their functional budgets, the hold budget of the
# hops between neighbours included
set output_kept    50
set input_earliest 8

set hop_inputs  [get_ports {lane0_in_* lane1_in_* chain_in_valid chain_in_owner* chain_in_kind chain_in_slice*
                             chain_in_index* chain_in_tile* chain_in_strb* chain_in_data* chain_out_stall
                             mdreq_in_* mdrsp_in_*}]
set hop_outputs [get_ports {lane0_out_* lane1_out_* chain_out_valid chain_out_owner* chain_out_kind chain_out_slice*
                             chain_out_index* chain_out_tile* chain_out_strb* chain_out_data* chain_in_stall
                             mdreq_out_* mdrsp_out_*}]
set_input_delay  {*}$outside -max 600 $hop_inputs
# earliest change of a neighbour's output
set_input_delay  {*}$outside -min $input_earliest $hop_inputs
set_output_delay {*}$outside -max 600 $hop_outputs
# kept for the neighbour's input budget
set_output_delay {*}$outside -min -$output_kept $hop_outputs

set func_inputs [get_ports {busy_in* mdreq_stall
                            bist_en bist_valid bist_write bist_mem* bist_addr* bist_data* bist_clear
                            rst_n slice_id*}]
set func_outputs [get_ports {busy hold done bist_fail}]
set_input_delay  {*}$outside -max 600 $func_inputs
set_input_delay  {*}$outside -min 0   $func_inputs
set_output_delay {*}$outside -max 600 $func_outputs
set_output_delay {*}$outside -min 0   $func_outputs
