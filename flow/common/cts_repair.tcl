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

# Port buffers
# In the lane, repair took out the buffer between a port and its first
# register where the port budget pressed, which sign-off's port check
# forbids, so there every buffer on a signal port's net is held. The
# top's port paths have no such pressure, and its buffers stay free.
if {[info exists ::env(HOLD_PORT_BUFFERS)] && $::env(HOLD_PORT_BUFFERS)} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  puts "Port buffers held through repair: $held"
}

repair_timing_helper
detailed_placement
check_placement -verbose
