# ---------------------------------------------------------------------
# write_views.tcl
# Timing view of one corner, or the abstract LEF
# ---------------------------------------------------------------------

if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(STAGE_DB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# One corner in the session, so the view has that corner's delays alone
source [file join [file dirname [info script]] open_stage.tcl]

# The tree's own latency stays in the arcs, while the source latency is
# left to the level that instantiates the lane.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
