# ----------------------------------------------------------------------------
# ir_drop.tcl  Static IR drop of one routed level
# ----------------------------------------------------------------------------

source flow/platform.tcl
set out $::env(REPORT_DIR)
set level $::env(LEVEL)
file mkdir $out

set inputs [list $::env(DESIGN_DB) $::env(INSTANCE_POWER)]
if {$::env(BUMP_MAP) ne ""} {
  lappend inputs $::env(BUMP_MAP)
}
foreach input $inputs {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
read_db $::env(DESIGN_DB)

# M8 and M9 carry no resistance in the platform's values, which would make
# the straps under the bumps ideal, so they are given one here (kohm/um).
# The solver takes these values only once Liberty is read. Without it the
# drop came out the same for any M8 and M9 value, so the run stops there.
if {[llength [get_libs -quiet *]] == 0} {
  error "no Liberty read, so the M8 and M9 resistances would not apply"
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  set resistance [[[ord::get_db_tech] findLayer $layer] getResistance]
  puts [format "resistance %-3s %8.4f %s" $layer $resistance [expr {[string match V* $layer] ? "ohm a cut" : "ohm a square"}]]
  if {$resistance <= 0} {
    error "layer $layer has no resistance"
  }
}

# Outlines of the hardened blocks, for the maps
set handle [open $out/blocks.csv w]
puts $handle "instance,x0,y0,x1,y1"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $handle [join [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {ord::dbu_to_microns $value}]] ,]
  }
}
close $handle

set supply $::env(SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The top is fed at its bumps, each over the M9 straps of its net. The slice
# is fed at its M6 pins, which the solver takes as sources when it is given
# no file of them.
array set sources {VDD {} VSS {}}
if {$::env(BUMP_MAP) ne ""} {
  set handle [open $::env(BUMP_MAP)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name net x y size
    lappend sources($net) [list $x $y $size]
  }
  close $handle
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set handle [open $out/$net.vsrc w]
    foreach bump $sources($net) {
      puts $handle [join [concat $bump $volts] ", "]
    }
    close $handle
    if {[llength $sources($net)] == 0} {
      error "bump map $::env(BUMP_MAP) has no $net bump"
    }
  }
}

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------
set handle [open $::env(INSTANCE_POWER)]
gets $handle
set liberty {}
set estimate {}
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master power stated
  lappend liberty $name $power
  lappend estimate $name $stated
}
close $handle
if {[llength $liberty] / 2 != [llength [get_cells *]]} {
  error "$::env(INSTANCE_POWER) holds [expr {[llength $liberty] / 2}] instances, the design [llength [get_cells *]]"
}

# ----------------------------------------------------------------------------
# Drop at the workload's power and at the margin load
# ----------------------------------------------------------------------------
# workload: Liberty power of every cell and SRAM, as the sign-off check counts
# margin: the stated SRAM estimates, and every instance at the load factor
set factor $::env(LOAD_FACTOR)
set loads [list workload $liberty 1.0 $::env(IR_LIMIT_PCT) \
                margin $estimate $factor [expr {$factor * $::env(IR_LIMIT_PCT)}]]
set results {}
foreach {load powers scale limit} $loads {
  set total 0.0
  foreach {name power} $powers {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    set total [expr {$total + $scale * $power}]
  }
  foreach net {VDD VSS} {
    set options [list -net $net -voltage_file $out/${load}_$net.csv -error_file $out/${load}_$net.err]
    if {[llength $sources($net)] > 0} {
      lappend options -vsrc $out/$net.vsrc
    }
    sta::redirect_string_begin
    set failed [catch {analyze_power_grid {*}$options} message]
    set report [sta::redirect_string_end]
    puts $report
    if {$failed} {
      error "analyze_power_grid on $net ($load): $message"
    }
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report -> worst]} {
      error "no worst-case drop reported for $net ($load)"
    }
    set percent [expr {100.0 * $worst / $supply}]
    lappend results [list $load $net [expr {1e3 * $total}] [expr {1e3 * $worst}] $percent $limit]
  }
}

# ----------------------------------------------------------------------------
# Result table
# ----------------------------------------------------------------------------
set handle [open $out/ir.txt w]
set header [format "%-6s %-9s %-4s %9s %8s %9s %9s  %s" level load net power_mw drop_mv drop_pct limit_pct result]
puts $handle $header
puts $header
set missed 0
foreach result $results {
  lassign $result load net power worst percent limit
  set verdict [expr {$percent <= $limit ? "met" : "missed"}]
  if {$verdict eq "missed"} {
    incr missed
  }
  set row [format "%-6s %-9s %-4s %9.1f %8.2f %9.2f %9.3f  %s" $level $load $net $power $worst $percent $limit $verdict]
  puts $handle $row
  puts $row
}
close $handle
if {$missed > 0} {
  puts "$level: $missed of [llength $results] drops over the level's share"
}
