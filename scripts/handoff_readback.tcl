# ----------------------------------------------------------------------------
# handoff_readback.tcl  Liberty, netlist and SPEF read back in OpenSTA
# ----------------------------------------------------------------------------

proc step {name} {
  puts "handoff step: $name"
}

proc figure {name value} {
  puts "handoff $name: $value"
}

set check $::env(READBACK_CHECK)

# ----------------------------------------------------------------------------
# Libraries, one corner each
# ----------------------------------------------------------------------------
step libraries
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
step link
read_verilog $::env(NETLIST)
link_design -no_black_boxes $::env(TOP)
figure instances [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Timing model of the design
# ----------------------------------------------------------------------------
if {$check eq "model"} {
  step constraints
  source $::env(CLOCKS_SDC)
  set clock [lindex [all_clocks] 0]
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]

  step report
  report_checks -path_delay max
  foreach corner {ss tt ff} {
    set ends [find_timing_paths -scenes $corner -to [all_outputs] -path_delay max]
    if {[llength $ends] > 0} {
      figure "model output slack" "$corner [get_property [lindex $ends 0] slack]"
    }
  }
  figure done 1
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
step parasitics
read_spef $::env(SPEF)

# A driver whose output is left open, or whose net has no load, has no wire
# and so no parasitics. Every other unannotated driver is a fault.
step annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
puts $text

set loaded 0
set unloaded 0
set partial -1
set listing 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set listing 0
    continue
  }
  if {!$listing || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    incr loaded
    figure unannotated $name
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    incr unloaded
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] + [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
  } else {
    incr loaded
    figure unannotated $name
  }
}
figure "unannotated loaded drivers" $loaded
figure "unannotated unloaded drivers" $unloaded
figure "partially unannotated drivers" $partial

# ----------------------------------------------------------------------------
# Constraints and one path
# ----------------------------------------------------------------------------
step constraints
read_sdc $::env(SDC)

step report
report_checks -path_delay max -fields {slew cap}
set ends [find_timing_paths -path_delay max]
if {[llength $ends] > 0} {
  figure "path slack" [format %.2f [get_property [lindex $ends 0] slack]]
} else {
  figure "path slack" none
}
figure done 1
