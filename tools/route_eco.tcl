# ---------------------------------------------------------------------
# route_eco.tcl
# Timing repair on the routed database
# ---------------------------------------------------------------------

# Runs after detailed routing, on extracted wires, and routes the
# touched nets again. It keeps a setup margin because sign-off extracts
# the slow corner at 1.12 times the nominal capacitance, and read the
# worst 1% of the endpoints near failing up to 0.301 ns worse than this
# extraction (run record margin-01).
set eco_margin $::env(ROUTE_ECO_SETUP_MARGIN)
set eco_hold   $::env(ROUTE_ECO_HOLD_MARGIN)

report_worst_slack -max -digits 3
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $eco_margin \
  -hold_margin $eco_hold \
  -route_args [list -droute_end_iter 64]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------
# Drivers near their load limit
# ---------------------------------------------------------------------
# Sign-off extracts the slow corner at 1.12 times the nominal
# capacitance, which the repair above does not see. A delay cell that hold
# repair left on a long wire passed here at 285 fF and failed sign-off's
# 300 fF (capelin-18), and two SRAM read pins reached 65.2 fF against
# their 64 fF once the spare clusters were in (release 1.2 candidate,
# commit c82c71e). Every delay cell loaded past 88% of the kit's 300 fF
# and every SRAM output loaded past 88% of the macros' 64 fF gets a
# buffer after it, and only the new cells move.
proc eco_load {net} {
  with_output_to_variable text [list report_net -corner slow -digits 4 [get_full_name $net]]
  if {![regexp {Total capacitance: *([0-9.]+)} $text -> load]} {
    error "no load in the report of [get_full_name $net]"
  }
  return $load
}

set eco_load_limit [expr {0.88 * 0.3}]
set eco_loaded {}
foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"] {
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  if {[eco_load $net] > $eco_load_limit} {
    lappend eco_loaded [get_full_name $net]
  }
}
puts "Delay cells loaded past [format %.3f $eco_load_limit] pF: [llength $eco_loaded]"

set eco_macro_limit [expr {0.88 * 0.064}]
set eco_macro_loaded 0
foreach inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*"] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [eco_load $net] > $eco_macro_limit} {
      lappend eco_loaded [get_full_name $net]
      incr eco_macro_loaded
    }
  }
}
puts "SRAM outputs loaded past [format %.4f $eco_macro_limit] pF: $eco_macro_loaded"

if {[llength $eco_loaded] > 0} {
  source $::env(FLOW_COMMON)/routed_buffers.tcl
  set touched [insert_routed_buffers $eco_loaded sg13g2_buf_2 eco_load]
  puts "Nets on both sides of the new buffers: $touched"
}

# Level hook for edits on the repaired routed database
if {[info exists ::env(ROUTE_EDIT_TCL)]} {
  source $::env(ROUTE_EDIT_TCL)
}
