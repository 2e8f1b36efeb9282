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

source $::env(FLOW_COMMON)/routed_buffers.tcl

set hold_budget_nets {}
foreach name $hold_budget_pins {
  lappend hold_budget_nets [get_full_name [get_nets -of_objects [get_pins $name]]]
}
set touched [insert_routed_buffers $hold_budget_nets sg13g2_dlygate4sd1_1 hold_budget]
puts "Lane output hold budgets: [llength $hold_budget_pins] delay cells, nets $touched"
