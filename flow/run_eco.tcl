# ----------------------------------------------------------------------------
# run_eco.tcl  Timing ECO on the routed database, one mode a run
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)

read_db $::env(ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $::env(RCX_RULES)

# The constraints follow the parasitics, since the register that the ports
# refer to depends on them.
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc summarize {label} {
  set label "$::pass $label"
  set summary [open $::env(STAGE_DIR)/summary.rpt a]
  foreach corner {slow fast} {
    puts $summary [format "%-6s %-4s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps  tns %9.2f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $summary
}

proc count_violations {report} {
  set handle [open $report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
  return $violations
}

# The shift pass reads the functional pass's result, which is routed clean,
# and adds its lines to the same summary.
set mode $::env(ECO_MODE)
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : $mode}]
if {$pass eq "func"} {
  file delete $out/summary.rpt
}

# ----------------------------------------------------------------------------
# Router violations left by the route stage
# ----------------------------------------------------------------------------
# The router stops changing a layout that it cannot close, so the signal nets
# that its report names lose their wires and are routed again on fresh
# guides, a few rounds at most. A layout that stays dirty stops here, since
# the extractor keeps no parasitics of a short.
proc clean_violations {report label} {
  set out $::env(STAGE_DIR)
  set block [ord::get_db_block]
  set violations [count_violations $report]
  set round 0
  while {$violations > 0 && $round < $::env(ECO_CLEAN_ROUNDS)} {
    incr round
    set handle [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    global_route -start_incremental
    set cleared 0
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    global_route -end_incremental
    set report $out/${label}_clean_$round.rpt
    detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set left [count_violations $report]
    set summary [open $out/summary.rpt a]
    puts $summary "$label clean-up round $round: $violations router violations, $cleared nets routed again, $left left"
    close $summary
    set violations $left
  }
  if {$violations > 0} {
    write_db $out/eco.odb
    error "$violations router violations left after $round clean-up rounds, see $report"
  }
}

if {$pass eq "func"} {
  clean_violations [file join [file dirname $::env(ROUTE_DB)] drc.rpt] route
}

extract_and_read $out/${pass}_before.spef
summarize before
report_checks -path_delay max -corner slow -group_path_count 10 > $out/${pass}_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 >> $out/${pass}_before.rpt

# The ECO runs where setup misses or hold falls short of its margin at either
# corner. Paths from the input ports may have a hold margin of their own.
set input_margin [expr {[info exists ::env(INPUT_HOLD_MARGIN)] ? $::env(INPUT_HOLD_MARGIN) : $::env(HOLD_MARGIN)}]
set missed 0
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < $::env(HOLD_MARGIN)} {
    set missed 1
  }
  if {[llength [find_timing_paths -from [all_inputs] -path_delay min -corner $corner -slack_max $input_margin]] > 0} {
    set missed 1
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new and resized cells may move, so every other cell is locked around
# legalization. The nets of every cell that changed lose their wires and are
# routed again.
if {$missed} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {$mode eq "func"} {
    repair_timing -setup -setup_margin 0
    repair_hold $::env(HOLD_MARGIN)

    # Hold ends that the repair leaves get a buffer of their own
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [list $pin] -buffer_name func_hold \
        -net_name func_hold
      puts "hold buffer ahead of $name"
    }
  } else {
    # The shift pass sees no functional setup, so it neither sizes nor
    # rebuffers shared logic: each hold end that misses gets buffers of its
    # own ahead of its pin, a round at a time.
    for {set round 1} {$round <= 8} {incr round} {
      set ends {}
      foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
          set pin [get_property $path endpoint]
          dict set ends [get_full_name $pin] $pin
        }
        foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $input_margin] {
          set pin [get_property $path endpoint]
          dict set ends [get_full_name $pin] $pin
        }
      }
      if {[dict size $ends] == 0} {
        break
      }
      dict for {name pin} $ends {
        insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [list $pin] -buffer_name shift_hold \
          -net_name shift_hold
        puts "shift hold round $round: buffer ahead of $name"
      }
    }
  }

  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "wires taken off $touched nets"

  global_route -end_incremental
  detailed_route -output_drc $out/${pass}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set summary [open $out/summary.rpt a]
  puts $summary "$pass detailed route violations [count_violations $out/${pass}_drc.rpt]"
  close $summary
  clean_violations $out/${pass}_drc.rpt $pass
  check_supplies

  extract_and_read $out/${pass}_after.spef
  summarize after
  report_checks -path_delay max -corner slow -group_path_count 10 > $out/${pass}_after.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 >> $out/${pass}_after.rpt
} else {
  set summary [open $out/summary.rpt a]
  puts $summary "$pass setup and hold within their margins at both corners, no ECO"
  close $summary
}

write_db $out/eco.odb
write_def $out/eco.def
