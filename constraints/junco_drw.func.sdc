# ----------------------------------------------------------------------------
# junco_drw.func.sdc  Top-level constraints, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  8   [get_clocks apb_clk]

# Functional mode keeps scan off, and test_mode low leaves the APB registers
# on apb_clk through the clock mux (u_apb_clock_mux), which then passes
# apb_clk alone.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers, loads and variation
# ============================================================================

# The timing views are written without a driving cell, because the view writer
# adds the clock driver's delay to every arc (junco_drw.views.sdc).
if {![info exists ::junco_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The slice views rest on the SRAM macros' typical view, so the slices carry
# 10% at every corner.
set slices [get_cells {gen_slice*u_slice}]
set_timing_derate -early 0.90 -cell_delay $slices
set_timing_derate -late  1.10 -cell_delay $slices

# ============================================================================
# Ports on clk
# ============================================================================
# Every port is registered next to its pin, except wr_ready, which enables
# the write port's output register.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LZ streams, west edge
set lz_inputs  [get_ports {lz0_valid lz0_data* lz0_addr* lz0_count* lz0_last
                           lz1_valid lz1_data* lz1_addr* lz1_count* lz1_last}]
set lz_outputs [get_ports {lz0_ready lz1_ready}]
set_input_delay  {*}$outside -max 400 $lz_inputs
set_input_delay  {*}$outside -min 0   $lz_inputs
set_output_delay {*}$outside -max 400 $lz_outputs
set_output_delay {*}$outside -min 0   $lz_outputs

# Write port, east edge
set wr_outputs [get_ports {wr_valid wr_addr* wr_data* wr_strb*}]
set_input_delay  {*}$outside -max 500 [get_ports wr_ready]
set_input_delay  {*}$outside -min 0   [get_ports wr_ready]
set_output_delay {*}$outside -max 500 $wr_outputs
set_output_delay {*}$outside -min 0   $wr_outputs

# Metadata read port, east edge
set md_inputs  [get_ports {md_req_ready md_rsp_valid md_rsp_data*}]
set md_outputs [get_ports {md_req_valid md_req_addr* md_rsp_ready}]
set_input_delay  {*}$outside -max 500 $md_inputs
set_input_delay  {*}$outside -min 0   $md_inputs
set_output_delay {*}$outside -max 500 $md_outputs
set_output_delay {*}$outside -min 0   $md_outputs

# Scan and test pins, west edge
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max 500 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# The chains carry data only in shift mode, which times them at 10 ns. Here
# the scan pins' paths to the far slices are not held to a 1 ns cycle, and
# their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ============================================================================
# Ports on apb_clk
# ============================================================================

set apb_outside [at_mean_arrival apb_clk]

# APB, west edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ============================================================================
# Resets
# ============================================================================
# Both resets are asynchronous at the pins and enter only the first stage of
# their two-stage synchronisers.

set core_reset_sync [get_cells {u_reset.u_core_sync.stage1_q*}]
set apb_reset_sync  [get_cells {u_reset.u_apb_sync.stage1_q*}]

# The raw core reset may settle anywhere in the cycle, since the second stage
# resolves it. A bound of one core cycle keeps the pin-to-flop wire short.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to $core_reset_sync
# The raw core reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# The raw APB reset is bounded like the core reset, to one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports apb_rst_n] -to $apb_reset_sync
# The raw APB reset has no hold relation to apb_clk.
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_sync

# ============================================================================
# Crossings between apb_clk and clk
# ============================================================================
# Each crossing enters a two-flop synchroniser (junco_sync) or is data held
# stable and qualified by one, so every crossing path is bounded, without
# clock latency, and has no hold check.

# The clocks come from unrelated sources. -allow_paths keeps the bounds below
# in force, which a plain asynchronous group would remove.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks apb_clk]

set to_core_sync [get_cells {u_cdc.u_command_sync.stage1_q* u_cdc.u_link_sync.stage1_q* u_cdc.u_link_reset_sync.stage1_q*}]
set to_apb_sync  [get_cells {u_cdc.u_snap_sync.stage1_q*}]
set snapshot     [get_cells {u_cdc.snap_word*}]
set job_registers [get_cells {u_apb_regs.surf_base* u_apb_regs.window* u_apb_regs.md_base*}]

# Command toggles, the APB ready flag, the snapshot acknowledge and the APB
# side's synchronised reset into the clk synchronisers: the bound keeps the
# skew between the toggles below one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to $to_core_sync
# These signals are asynchronous to clk, so no hold relation exists.
set_false_path -hold -from [get_clocks apb_clk] -to $to_core_sync

# Snapshot request into the apb_clk synchroniser, bounded like the toggles.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $to_apb_sync
# The request is asynchronous to apb_clk, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to $to_apb_sync

# The snapshot word is loaded with its request toggle and held until the
# acknowledge returns. apb_clk takes it at least one apb_clk cycle after the
# request has passed the first synchroniser stage, so a bound of one core
# cycle leaves it settled with nine core cycles to spare.
set_max_delay -ignore_clock_latency 1000 -from $snapshot -to [get_clocks apb_clk]
# The word is stable whenever apb_clk takes it, so no hold relation exists.
set_false_path -hold -from $snapshot -to [get_clocks apb_clk]

# Surface base, window and metadata base are locked from the START write
# until the job ends. They are written at least one APB access (20 ns) before
# the START write, and clk samples them only after the start toggle has passed
# its two synchroniser stages and the pulse register, so a bound of two core
# cycles leaves them settled with a cycle to spare.
set_max_delay -ignore_clock_latency 2000 -from $job_registers -to [get_clocks clk]
# The job registers are stable whenever clk samples them, so no hold relation
# exists.
set_false_path -hold -from $job_registers -to [get_clocks clk]

# Scan data pins are read only while scan_en is high, and the shift mode
# times the chains with both sets of registers on clk. The kit's scan flop
# checks its scan input whatever scan_en holds, so here the chain hops between
# clk and apb_clk registers would be timed as crossings against clock
# latencies that the shift mode does not have. They are bounded to one core
# cycle without clock latency, which keeps the chain's wires short. Each
# bound names the hops' scan inputs, since a bound through every scan input
# of the top slowed the timer tenfold. The layout constraints keep their own
# bounds through every scan input (junco_drw.layout.sdc).
if {![info exists ::junco_layout]} {
    set apb_registers [all_registers -clock apb_clk]
    set apb_scan_inputs {}
    foreach pin [get_pins -quiet -of_objects $apb_registers] {
        if {[string match */SI [get_full_name $pin]]} {
            lappend apb_scan_inputs $pin
        }
    }
    set core_scan_inputs {}
    set apb_outputs [get_pins -quiet -of_objects $apb_registers -filter "direction == output"]
    if {[llength $apb_outputs] > 0} {
        foreach pin [get_fanout -from $apb_outputs -flat -endpoints_only] {
            if {[string match */SI [get_full_name $pin]] && [lsearch -exact $apb_scan_inputs $pin] < 0} {
                lappend core_scan_inputs $pin
            }
        }
    }
    if {[llength $apb_scan_inputs] > 0} {
        # Chain hops from clk registers into apb_clk registers, one core cycle.
        set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $apb_scan_inputs
        # Scan data crossing between the clocks has no hold relation in this mode.
        set_false_path -hold -from [get_clocks clk] -to $apb_scan_inputs
    }
    if {[llength $core_scan_inputs] > 0} {
        # Chain hops from apb_clk registers into clk registers, one core cycle.
        set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to $core_scan_inputs
        # Scan data crossing between the clocks has no hold relation in this mode.
        set_false_path -hold -from [get_clocks apb_clk] -to $core_scan_inputs
    }
}
