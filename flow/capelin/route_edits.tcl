# ---------------------------------------------------------------------
# route_edits.tcl
# Lane output hold budgets on the routed top
# ---------------------------------------------------------------------

# The lane promises its outputs no earlier change than its mean clock
# arrival (output minimum 0 ns, Lane port budgets, section 1), while the
# top's repair sees the later change of the lane's timing view. Lane 0's
# request outputs reach their crossbar registers over short wires, and in
# run capelin-29 the top's hold share of eight of them fell up to
# 0.034 ns under the budget at the slow corner, six more within 0.05 ns.
# A delay cell after each of these pins adds about 0.2 ns at the slow
# corner and 0.08 ns at the fast one. Their setup shares stay inside the
# budget, where lane 0's tightest output keeps 0.69 ns (res_data[20]).
# Only the new cells move.
set hold_budget_pins {
  u_lane0/hreq_wdata[7]  u_lane0/hreq_wdata[8]  u_lane0/hreq_wdata[22]
  u_lane0/hreq_wdata[27] u_lane0/hreq_wdata[36] u_lane0/hreq_wdata[38]
  u_lane0/hreq_wdata[40] u_lane0/hreq_wdata[45] u_lane0/hreq_wdata[57]
  u_lane0/hreq_addr[1]   u_lane0/hreq_addr[2]   u_lane0/hreq_addr[3]
  u_lane0/hreq_addr[4]   u_lane0/hreq_addr[5]
}

set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
set touched {}
foreach name $hold_budget_pins {
  set net [get_nets -of_objects [get_pins $name]]
  set delay [insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_dlygate4sd1_1 \
               -buffer_name hold_budget -net_name hold_budget]
  foreach pin {A X} {
    lappend touched [[[$delay findITerm $pin] getNet] getName]
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64
puts "Lane output hold budgets: [llength $hold_budget_pins] delay cells, nets [lsort -unique $touched]"

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
