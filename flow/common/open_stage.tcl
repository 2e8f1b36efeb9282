# ---------------------------------------------------------------------
# open_stage.tcl
# Saved stage with its libraries and constraints
# ---------------------------------------------------------------------

# One corner alone when VIEW_CORNER or STAGE_CORNER names it, else every
# corner of the flow. The constraints drop the driving cell for VIEW_CORNER
# only, since a timing view must not count it twice.
if {[info exists ::env(VIEW_CORNER)]} {
  set ::stage_corners [list $::env(VIEW_CORNER)]
} elseif {[info exists ::env(STAGE_CORNER)]} {
  set ::stage_corners [list $::env(STAGE_CORNER)]
} else {
  set ::stage_corners $::env(CORNERS)
}
define_corners {*}$::stage_corners
foreach corner $::stage_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come before the constraints, because the port budgets take
# the mean clock arrival of the session in which the constraints are read.
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
}

if {[info exists ::env(STAGE_SDC)]} {
  set ::clock_tree_built [expr {[info exists ::env(STAGE_CLOCKED)] && $::env(STAGE_CLOCKED)}]
  read_sdc $::env(STAGE_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
