# ----------------------------------------------------------------------------
# junco_drw.layout.sdc  Functional constraints of the top's layout stages
# ----------------------------------------------------------------------------

# The functional constraints, and bounds on the scan hops between the two
# clocks. Sign-off's timing matches no path through a scan data pin in this
# mode, but the layout tool times those pins with the functional clocks, and
# without the bounds it would repair the hops between clk and apb_clk
# registers against a latency that the shift mode, where both sets of
# registers run on clk, does not have.
source [file join [file dirname [info script]] junco_drw.func.sdc]

# Scan data pins are read only while scan_en is high, and the shift mode
# times the chains with both sets of registers on clk. Here the hops are
# bounded to one core cycle without clock latency, which keeps the chain's
# wires short. The pins exist once the scan flops are in, after the floorplan.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins] > 0} {
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -through $scan_data_pins -to [get_clocks apb_clk]
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -through $scan_data_pins -to [get_clocks clk]
    # Scan data crossing between the clocks has no hold relation in this mode.
    set_false_path -hold -from [get_clocks clk] -through $scan_data_pins -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks apb_clk] -through $scan_data_pins -to [get_clocks clk]
}
