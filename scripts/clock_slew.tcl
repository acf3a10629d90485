# ----------------------------------------------------------------------------
# clock_slew.tcl  Slew at every clock network pin of one level
# ----------------------------------------------------------------------------

set out $::env(SLEW_OUT)
set design $::env(SLEW_DESIGN)

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics of one corner
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $design
read_spef $::env(SLEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock network pins
# ----------------------------------------------------------------------------
# The walk from each clock source passes buffers, gates and muxes and stops
# at register and macro clock pins, so it holds the whole tree.
file mkdir [file dirname $out]
set report [open $out w]
puts $report "session $design $::env(SLEW_MODE) $::env(SLEW_CORNER)"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [get_fanout -from $source] {
      if {[$pin is_top_level_port]} {
        continue
      }
      puts $report "pin [get_full_name $pin] [format %.2f [get_property $pin slew_max]]"
    }
  }
}
puts $report "end"
close $report
