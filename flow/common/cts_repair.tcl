# ---------------------------------------------------------------------
# cts_repair.tcl
# Timing repair after the clock tree
# ---------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the constraints are read
# again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Level hook for clock edits on the built tree
if {[info exists ::env(CLOCK_EDIT_TCL)]} {
  source $::env(CLOCK_EDIT_TCL)
}

repair_timing_helper
detailed_placement
check_placement -verbose
