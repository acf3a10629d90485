# ----------------------------------------------------------------------------
# images.tcl  Layout picture of a placed or routed level
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros, and the routing layers in IMAGE_LAYERS, since the
# supply grid on M7 to M9 would cover the rest
set shown [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[lsearch -exact $shown $layer] < 0} {
    lappend options -display_option [list Layers/$layer false]
  }
}
lappend options -display_option [list "Misc/Detailed view" true]
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
