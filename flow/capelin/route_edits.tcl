# ---------------------------------------------------------------------
# route_edits.tcl
# Clock skew and lane output hold budgets on the routed top
# ---------------------------------------------------------------------

source $::env(FLOW_COMMON)/routed_buffers.tcl

# =====================================================================
# Register clock skew
# =====================================================================
# Two gated branches came last in the routed tree of run capelin-30,
# read with sign-off's slow-corner parasitics and no derates: the
# collector's hold registers at 2.927 to 2.981 ns, behind three
# inverters of size 2 that each drive three leaf inverters at a slew of
# 0.16 ns, and lane 0's crossbar ingress registers at 2.955 to 2.971 ns,
# behind an inverter that drives 0.16 pF of branches across 780 um. The
# level's other registers took the clock at 2.583 to 2.945 ns. With
# these four cells one size up and the nets on their pins routed again,
# the two branches read 2.879 to 2.949 ns and 2.916 to 2.929 ns, and the
# registers' spread fell from 0.398 to 0.366 ns. The resized cells kept
# their places.
set skew_cells {
  clkbuf_3_0__f__01846_ sg13g2_inv_4
  clkbuf_3_1__f__01846_ sg13g2_inv_4
  clkbuf_3_2__f__01846_ sg13g2_inv_4
  clkbuf_2_0_0__01786_  sg13g2_inv_16
}
set touched [resize_routed_cells $skew_cells]
puts "Register clock skew: [expr {[llength $skew_cells] / 2}] cells resized, nets $touched"

# =====================================================================
# Lane output hold budgets
# =====================================================================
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

set hold_budget_nets {}
foreach name $hold_budget_pins {
  lappend hold_budget_nets [get_full_name [get_nets -of_objects [get_pins $name]]]
}
set touched [insert_routed_buffers $hold_budget_nets sg13g2_dlygate4sd1_1 hold_budget]
puts "Lane output hold budgets: [llength $hold_budget_pins] delay cells, nets $touched"
