# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitches balanced scan chains by placed location
# ----------------------------------------------------------------------------
# Every chain runs from the west edge east through the lower half of the die
# and back west through the upper half, so it starts and ends near the scan
# ports. Flops are ranked along that loop, as a snake over 5 um columns, and
# dealt to the chains in turn.
# SI of each flop takes QN of the one before, so the data inverts at every
# stage: a bit shifted in lands inverted at odd positions, and a chain of odd
# length inverts at scan_out. SCAN_CHAIN_FILE records this for the shift test.

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set sync_first $::env(SCAN_SYNC_FIRST)
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set column_width [ord::microns_to_dbu 5.0]
set columns [expr {[$die xMax] / $column_width + 1}]

# The clock port or cell at the root of a flop's clock, through clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm CLK] getNet]
  }
  error "scan: no clock root for [$inst getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    if {$y >= $middle} {
      set column [expr {2 * $columns - 1 - $column}]
    }
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend flops [list [$inst getName] $column $along]
  }
}
set total [llength $flops]
if {$total < $chains} {
  error "scan: $total scan flops for $chains chains"
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set names {}
  for {set index $chain} {$index < $total} {incr index $chains} {
    lappend names [lindex $flops $index 0]
  }

  # A chain must not end on the first stage of a synchroniser, nor on a flop
  # clocked from anywhere but the clk port, such as the APB registers behind
  # the clock mux: the scan output is timed against clk in every mode.
  set end [expr {[llength $names] - 1}]
  while {$end > 0 && ([string match *${sync_first}* [lindex $names $end]]
                      || [clock_root [$block findInst [lindex $names $end]]] ne "clk")} {
    incr end -1
  }
  if {$end < [llength $names] - 1} {
    set keep [lindex $names $end]
    set names [lreplace $names $end $end]
    lappend names $keep
  }
  set last [lindex $names end]
  if {[string match *${sync_first}* $last] || [clock_root [$block findInst $last]] ne "clk"} {
    error "scan: chain $chain has no flop on clk to end on"
  }
  lappend order $names
}

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output has its own net, driven by a buffer from the last flop, so
# the tie cell that held it low in the RTL can go.
proc scan_output_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  # A bracket in a net name reaches the SPEF unescaped, where the timer of a
  # parent level cannot find the net under the instance's path.
  set net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_scan"]
  $bterm connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# chain position instance inverted"
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [lindex $order $chain]
  set previous [port_net $block "scan_in\[[expr {$chain + $::env(SCAN_PORT_BASE)}]\]"]
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_qn"]
      $qn connect $previous
    }
    puts $report "$chain $position $name [expr {$position % 2}]"
    incr position
  }

  set output_name "scan_out\[[expr {$chain + $::env(SCAN_PORT_BASE)}]\]"
  set output_net [scan_output_net $block $output_name]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  lassign [[$block findInst [lindex $names end]] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "# chain $chain length [llength $names] inverted_at_output [expr {[llength $names] % 2}]"
  puts "scan: chain $chain with [llength $names] flops, from [lindex $names 0] to [lindex $names end]"
}
close $report
global_connect
