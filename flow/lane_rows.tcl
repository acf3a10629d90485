# ----------------------------------------------------------------------------
# lane_rows.tcl  Lane registers held in their bit rows
# ----------------------------------------------------------------------------
# The floorplan seeds every register of a lane's data and offset at the
# height of its bit's pin on slice 0's west edge, one column a stage. Left
# free, the placer drew whole lanes up to 27 um off their pins towards the
# control at the channels' ends, and the bits then ran up and down the west
# region. Here each bit gets a row of its own next to its pin, its stages
# stand in columns across the row, and the registers stay FIRM while the
# global placer fills in around them.

set block [ord::get_db_block]
set lane_pattern {^gen_ingress\[[01]\]\.u_(port/entry[01]|mapper/(slot|out))_(data|offset)\[\d+\]\$|^u_distributor/u_lane[01]_stage/out_(data|offset)\[\d+\]\$}

# Registers of each bit, keyed by lane and seed height
set bits {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $lane_pattern $name]} {
    continue
  }
  regexp {(?:gen_ingress\[|u_lane)([01])} $name -> lane
  lassign [$inst getLocation] x y
  dict lappend bits [list $lane $y] [list $x $inst]
}
if {[dict size $bits] == 0} {
  error "lane rows: no lane register found"
}

# Rows of the west region, from the bottom
set west_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == 0} {
    lappend west_rows [list [$box yMin] $row]
  }
}
set west_rows [lsort -integer -index 0 $west_rows]
set row_height [[lindex $west_rows 0 1] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

set tap_width [[[$block getDataBase] findMaster $::env(TAP_CELL_NAME)] getWidth]
set site_width [[[lindex $west_rows 0 1] getSite] getWidth]

# Bits in order of height, each on the nearest free row at or above the last
set used -1
set lane_registers {}
foreach key [lsort -integer -index 1 [dict keys $bits]] {
  set registers [lsort -integer -index 0 [dict get $bits $key]]
  set wanted [expr {int(round(double([lindex $key 1] - [lindex $west_rows 0 0]) / $row_height))}]
  set index [expr {max($wanted, $used + 1)}]
  if {$index >= [llength $west_rows]} {
    error "lane rows: no row left for the bit at [ord::dbu_to_microns [lindex $key 1]] um"
  }
  if {$index - $wanted > 4} {
    error "lane rows: bit at [ord::dbu_to_microns [lindex $key 1]] um pushed [expr {$index - $wanted}] rows off its pin"
  }
  set used $index
  lassign [lindex $west_rows $index] row_y row
  set box [$row getBBox]
  set first [expr {[$box xMin] + $tap_width}]
  set width [[[lindex $registers 0 1] getMaster] getWidth]
  set last [expr {[$box xMax] - $tap_width - $width}]
  set columns [llength $registers]
  set step [expr {$columns > 1 ? ($last - $first) / ($columns - 1) : 0}]
  set column 0
  foreach register $registers {
    set inst [lindex $register 1]
    set x [expr {$first + ($column * $step) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend lane_registers $inst
    incr column
  }
}
puts "lane rows: [llength $lane_registers] registers of [dict size $bits] bits held in [expr {$used + 1}] rows"
