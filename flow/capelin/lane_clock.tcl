# ---------------------------------------------------------------------
# lane_clock.tcl
# Lane clock pins taken later by a buffer chain
# ---------------------------------------------------------------------

# The tree builder gives a lane's clock pin the insertion of a plain
# sink, so the lane's registers arrive earlier than the top's by the
# lane's own tree less the share that it balanced. With the spare cells
# the lane's tree came 0.13 ns faster and the lane registers 0.35 ns
# ahead of the top's mean, where release 1.1 had 0.17 ns, which broke the
# top's share of the lane port budgets (u_lane0/res_tag[10] setup and
# u_lane0/hreq_write hold, release 1.2 candidate 2447063). Each lane
# clock pin therefore gets buffers of its own beside the driver of its
# leaf, one at a time, until it arrives LANE_CLOCK_SHIFT ns later than
# the tree built it, less half a buffer.
set lane_shift  $::env(LANE_CLOCK_SHIFT)
set lane_buffer sg13g2_buf_8
set lane_most   4
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]

foreach lane $lanes {
  set name  [$lane getName]
  set start [::sram_arrival $name/clk]
  set count 0
  set step  0.0
  set now   $start
  while {$count < $lane_most && $now + $step / 2 < $start + $lane_shift} {
    set clock_pin [$lane findITerm clk]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "lane clock: no driver on the clock net of $name"
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [[$driver getInst] getLocation] x y
    }
    insert_buffer -buffer_cell $lane_buffer -load_pins [get_pins $name/clk] \
      -buffer_name lane_clock_buffer -net_name lane_clock \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    estimate_parasitics -placement
    set before $now
    set now [::sram_arrival $name/clk]
    set step [expr {$now - $before}]
    incr count
  }
  puts [format "lane clock: %s %d buffers, clock pin %.3f to %.3f ns" $name $count $start $now]
}
lassign [::sram_register_spread] lowest highest
puts [format "lane clock: registers %.3f to %.3f ns after the edit" $lowest $highest]
