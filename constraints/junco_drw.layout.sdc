# ----------------------------------------------------------------------------
# junco_drw.layout.sdc  Functional constraints of the top's layout stages
# ----------------------------------------------------------------------------

# The functional constraints, with the bounds on the scan hops between the
# two clocks taken through every scan input. The functional constraints name
# the hops' scan inputs instead, which sign-off's timer needs, and the layout
# stages keep this form, with which the top was laid out.
set ::junco_layout 1
source [file join [file dirname [info script]] junco_drw.func.sdc]
unset ::junco_layout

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
