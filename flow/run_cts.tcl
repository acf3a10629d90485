# ----------------------------------------------------------------------------
# run_cts.tcl  Clock tree, timing and hold repair
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)

read_db $::env(PLACE_DB)
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Port buffers and scan enable
# ----------------------------------------------------------------------------
# Sign-off wants a buffer at every port that switches, and judges the slew at
# the scan enable pins, which both modes hold by case analysis, so that the
# repair leaves their net alone. The case is lifted while both are built.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# The later repairs see no timing on the scan enable tree and would shrink
# its cells again, so they are kept as they are.
set block [ord::get_db_block]
set nets [list [$block findNet scan_en]]
set kept 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "scan enable tree: $kept cells kept"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAMs belong on the register tree, not on a macro tree of their own
# that the tree builder would clock apart from the registers. Their clock
# pins are taken off the clock for the build and hung on the tree afterwards.
# The top's slices stay sinks, balanced by the insertion delay in their views.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# Registers on the clock port itself, with no clock gate ahead of them
set free_registers {}
foreach pin [[$block findNet clk] getITerms] {
  set inst [$pin getInst]
  if {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_registers $inst
  }
}

# At the top, test_mode is held high while the tree is built, so that the
# clock mux puts the APB registers on clk and they are balanced with every
# other register for the scan shift. The functional constraints hold it low
# again once they are read after the tree.
if {$::env(CTS_TEST_MODE) ne ""} {
  set_case_analysis $::env(CTS_TEST_MODE) [get_ports test_mode]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) {*}$::env(CTS_ARGS)

# Each SRAM gets a buffer of its own, of the same cell as the leaf buffer that
# clocks the nearest free register and fed from the same net, so it samples
# with its neighbours. Hung straight on a tree net, its 25 fF pin slowed the
# edges of the next level by up to 100 ps.
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_distance inf
  foreach register $free_registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $register
    }
  }
  set leaf_buffer [[[$nearest findITerm CLK] getNet] getFirstOutput]
  if {$leaf_buffer eq "NULL"} {
    error "no leaf buffer for the register [$nearest getName]"
  }
  set leaf_buffer [$leaf_buffer getInst]
  $pin connect [[$leaf_buffer findITerm A] getNet]
  set macro [$pin getInst]
  set side [expr {$pin_x < [[$macro getBBox] xCenter] ? -3.0 : 3.0}]
  set x [expr {[ord::dbu_to_microns $pin_x] + $side}]
  set y [ord::dbu_to_microns $pin_y]
  set macro [$macro getName]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $macro/clk] \
    -location [list $x $y] -buffer_name clkbuf_sram -net_name clknet_sram
  puts "$macro clocked beside [$leaf_buffer getName]"
}
report_cts -out_file $out/cts.rpt

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port delays count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again. They are read
# after the wires are estimated, because the register nearest the mean, which
# becomes the reference of every port, depends on the wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing and hold repair
# ----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_clock_skew
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
set report [open $out/timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "clock tree %-4s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps  tns %9.2f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 >> $out/timing.rpt
report_clock_skew >> $out/timing.rpt
report_clock_latency >> $out/timing.rpt

write_db $out/cts.odb
write_def $out/cts.def
