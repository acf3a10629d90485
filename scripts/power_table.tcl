# ----------------------------------------------------------------------------
# power_table.tcl  Peak-workload power of one routed level
# ----------------------------------------------------------------------------

source flow/platform.tcl
set out $::env(REPORT_DIR)
set level $::env(LEVEL)
file mkdir $out

foreach input [list $::env(DESIGN_DB) $::env(SDC_FILE) $::env(SAIF_FILE)] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC_FILE)

# Wire loads come from the extracted SPEF. An empty SPEF_FILE takes the
# placement estimate instead, for a database that is not yet routed.
if {$::env(SPEF_FILE) ne ""} {
  if {![file exists $::env(SPEF_FILE)]} {
    error "missing input $::env(SPEF_FILE)"
  }
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The registers' internal power follows the clock slew, which comes from the
# tree only with propagated clocks (about 0.3 mW a slice over ideal ones).
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)

# The activity file names ports, register outputs, clock gates and the pins
# of hardened blocks. Every other pin takes its activity by propagation, so
# the share is counted against the pins that the file can name. A wrong
# scope then stops the run here instead of reporting default activity.
set blocks [dict keys $::env(BLOCK_TABLES)]
set nameable [llength [get_ports *]]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set pins [lmap term [$master getMTerms] {$term getName}]
  if {[lsearch -exact $blocks [$master getName]] >= 0} {
    incr nameable [llength [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]]
  } elseif {"CLK" in $pins && ("QN" in $pins || "Q" in $pins || "GCLK" in $pins)} {
    incr nameable
  }
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
set share [expr {double($annotated) / $nameable}]
puts [format "activity: %d of %d nameable pins annotated (%.1f%%)" $annotated $nameable [expr {100 * $share}]]
if {$share < $::env(MIN_ANNOTATED_SHARE)} {
  error [format "activity from %s under %s covers %.1f%% of the nameable pins, below %.0f%%" \
    $::env(SAIF_FILE) $::env(SAIF_SCOPE) [expr {100 * $share}] [expr {100 * $::env(MIN_ANNOTATED_SHARE)}]]
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
report_power > $out/power.rpt
report_power -highest_power_instances 20 >> $out/power.rpt

# design_power gives internal, switching, leakage and total for the design,
# then the sequential, combinational, clock, macro and pad groups.
set groups [sta::design_power]
lassign [lrange $groups 4 7] seq_internal seq_switching seq_leakage
lassign [lrange $groups 8 11] comb_internal comb_switching comb_leakage
set clock [lindex $groups 15]

# ----------------------------------------------------------------------------
# Power of every instance, SRAMs and blocks apart
# ----------------------------------------------------------------------------
# A hardened block counts with the totals of its own table: Liberty SRAM
# power, then the stated SRAM estimates.
array set estimate_mw $::env(SRAM_ESTIMATES_MW)
array set block_mw {}
foreach {master file} $::env(BLOCK_TABLES) {
  set handle [open $file]
  set row [lindex [split [string trim [read $handle]] "\n"] end]
  close $handle
  set block_mw($master) [list [lindex $row 6] [lindex $row 8]]
}
set sram_liberty 0.0
set sram_estimate 0.0
set block_liberty 0.0
set block_estimate 0.0

# A clock gate that drives its registers without a tree, up to some hundreds
# in a placed netlist, would carry all of that net's switching power as one
# cell. That power is moved onto the registers, so the grid sees no point
# load that a tree would not have. A gate that drives tree buffers keeps it.
array set moved {}
foreach gclk [get_pins -quiet */GCLK] {
  set gate [get_cells -of_objects $gclk]
  set load_pins [get_pins -quiet -of_objects [get_nets -of_objects $gclk] -filter "direction == input"]
  if {[llength $load_pins] == 0 || [llength [lsearch -all -inline -not -glob \
        [lmap pin $load_pins {get_full_name $pin}] */CLK]] > 0} {
    continue
  }
  set loads [get_cells -of_objects $load_pins]
  set switching [lindex [sta::instance_power $gate] 1]
  set gate_name [get_full_name $gate]
  set moved($gate_name) [expr {([info exists moved($gate_name)] ? $moved($gate_name) : 0.0) - $switching}]
  foreach load $loads {
    set load_name [get_full_name $load]
    set share [expr {$switching / [llength $loads]}]
    set moved($load_name) [expr {([info exists moved($load_name)] ? $moved($load_name) : 0.0) + $share}]
  }
}

set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tliberty_w\testimate_w"
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set power [lindex [sta::instance_power $cell] 3]
  if {[info exists moved($name)]} {
    set power [expr {max(0.0, $power + $moved($name))}]
  }
  set stated $power
  if {[info exists estimate_mw($master)]} {
    set stated [expr {$estimate_mw($master) * 1e-3}]
    set sram_liberty [expr {$sram_liberty + $power}]
    set sram_estimate [expr {$sram_estimate + $stated}]
  } elseif {[info exists block_mw($master)]} {
    # The block keeps the switching power of the top's nets that it drives.
    set driven [lindex [sta::instance_power $cell] 1]
    lassign $block_mw($master) power stated
    set power [expr {$power * 1e-3 + $driven}]
    set stated [expr {$stated * 1e-3 + $driven}]
    set block_liberty [expr {$block_liberty + $power}]
    set block_estimate [expr {$block_estimate + $stated}]
  }
  puts $table "$name\t$master\t$power\t$stated"
}
close $table

# ----------------------------------------------------------------------------
# Peak-power table
# ----------------------------------------------------------------------------
# Columns in mW. The cell columns hold the standard cells outside the clock
# network. The macro columns hold the SRAMs (slice) or the slices (top).
set internal [expr {1e3 * ($seq_internal + $comb_internal)}]
set switching [expr {1e3 * ($seq_switching + $comb_switching)}]
set leakage [expr {1e3 * ($seq_leakage + $comb_leakage)}]
set clock [expr {1e3 * $clock}]
set macros [expr {1e3 * ($sram_liberty + $block_liberty)}]
set macros_estimate [expr {1e3 * ($sram_estimate + $block_estimate)}]
set cells [expr {$internal + $switching + $leakage + $clock}]
set header [format "%-6s %9s %9s %9s %9s %9s %9s %12s %12s" \
  level internal switching leakage clock macros total macros_est total_est]
set row [format "%-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %12.3f %12.3f" $level \
  $internal $switching $leakage $clock $macros [expr {$cells + $macros}] \
  $macros_estimate [expr {$cells + $macros_estimate}]]
set handle [open $out/table.txt w]
puts $handle $header
puts $handle $row
close $handle
puts $header
puts $row
