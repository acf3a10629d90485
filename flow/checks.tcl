# ----------------------------------------------------------------------------
# checks.tcl  Checks that stop the flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The timer only warns when a query in the SDC finds no object, so the queries
# are wrapped while the file is read and an empty result is an error.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::strict_original_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [uplevel 1 [list ::strict_original_QUERY {*}$args]]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "SDC: QUERY $args matches nothing"
      }
      return $result
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_original_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other timing set-up faults
# ----------------------------------------------------------------------------
proc check_timing_setup {report} {
  sta::redirect_file_begin $report
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  sta::redirect_file_end
  set handle [open $report]
  set text [read $handle]
  close $handle
  set faults {}
  foreach block [regexp -all -inline -line {^Warning: There (?:is|are) .*(?:\n  .*)*} $text] {
    set lines [split $block \n]
    set endpoints [lrange $lines 1 end]
    if {[string match "*unconstrained endpoint*" [lindex $lines 0]] && [llength $endpoints] > 0} {
      # The raw resets enter with no input delay and a set_max_delay bound to
      # their synchronisers' first stages, as asynchronous inputs must. The timer
      # gives an input without a delay no arrival, so it lists those stages;
      # they count as constrained, and only they.
      set others {}
      foreach endpoint $endpoints {
        set name [string trim $endpoint]
        set bounded 0
        foreach pattern $::env(ASYNC_FIRST_STAGES) {
          if {[string match $pattern $name]} {
            set bounded 1
          }
        }
        if {!$bounded} {
          lappend others $name
        }
      }
      if {[llength $others] == 0} {
        puts "bounded asynchronous first stages only: [llength $endpoints]"
        continue
      }
    }
    lappend faults [lindex $lines 0]
  }
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    error "timing set-up is not clean, see $report"
  }
}

# ----------------------------------------------------------------------------
# Macros inside the core, on the grid and apart
# ----------------------------------------------------------------------------
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [ord::microns_to_dbu 0.054]
  set row_height [ord::microns_to_dbu 0.27]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    # SRAMs stand on the placement grid. A hardened block stands on the grid
    # of its pins' tracks (M3 to M6), where the router can reach every pin.
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      if {($llx - [$core xMin]) % $site_width != 0 || ($lly - [$core yMin]) % $row_height != 0} {
        error "macro $name is off the placement grid"
      }
    } elseif {$llx % [ord::microns_to_dbu 0.144] != 0 || $lly % [ord::microns_to_dbu 0.192] != 0} {
      error "block $name is off the track grid of its pins"
    }
    foreach other $boxes {
      lassign $other other_name ollx olly ourx oury
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $llx $lly $urx $ury]
  }
  puts "checked [llength $boxes] macros"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# The grid check needs cells on their rows, so it is left out between global
# and detailed placement.
proc check_supplies {{grid 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  if {$grid} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}
