# ----------------------------------------------------------------------------
# handoff_sdc.tcl  One mode's constraints as read on the final layout
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/checks.tcl
set design $::env(DESIGN)

# The mode is read as the final stage reads it, with parasitics and the
# built tree, so the port budgets keep the reference pins of this layout.
read_db $::env(FINAL_DIR)/$design.odb
read_spef -corner slow $::env(FINAL_DIR)/$design.spef
read_spef -corner fast $::env(FINAL_DIR)/$design.spef
set ::clock_tree_built 1
read_sdc_strict $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
