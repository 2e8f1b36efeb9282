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

# Lane outputs into the top's selection logic
# The lane's handshake outputs and result tags feed the top's logic
# before any register (Lane port budgets, section 4), and the top must
# keep its share of their output budget. Flat timing also gives those
# paths the part of the lane's own share that the lane leaves unused,
# about 1 ns, so repair saw slack where the top's share was over its
# budget. Their capture registers get that much more setup uncertainty
# in repair, which then holds the top's share inside the budget.
if {[info exists ::env(LANE_OUTPUT_RESERVE)]} {
  set capture_pins {}
  foreach pin [get_pins -quiet $::env(LANE_OUTPUT_PINS)] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"] {
        lappend capture_pins [get_full_name $clock_pin]
      }
    }
  }
  set capture_pins [lsort -unique $capture_pins]
  if {![llength $capture_pins]} {
    error "lane outputs: no capture register behind $::env(LANE_OUTPUT_PINS)"
  }
  set_clock_uncertainty -setup [expr {$::env(LANE_SETUP_UNCERTAINTY) + $::env(LANE_OUTPUT_RESERVE)}] \
    [get_pins $capture_pins]
  puts "lane outputs: [llength $capture_pins] capture registers repaired with $::env(LANE_OUTPUT_RESERVE) ns more setup uncertainty"
}

repair_timing_helper
detailed_placement
check_placement -verbose
