# ----------------------------------------------------------------------------
# corners.tcl  Technology, cells and both timing corners
# ----------------------------------------------------------------------------
# The corners must exist before the first Liberty file is read, so this takes
# the place of platform.tcl from the clock tree on.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Hold repair. HOLD_CELLS names delay cells that the repair may use besides
# the buffers, and that no other step takes; a level that gives none repairs
# with buffers alone.
proc repair_hold {margin} {
  set cells {}
  if {[info exists ::env(HOLD_CELLS)]} {
    set cells $::env(HOLD_CELLS)
  }
  if {$cells ne ""} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $margin
  if {$cells ne ""} {
    set_dont_use $cells
  }
}
