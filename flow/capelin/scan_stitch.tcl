# ---------------------------------------------------------------------
# scan_stitch.tcl
# Top registers appended to the lane chains by location
# ---------------------------------------------------------------------

# Top chain c enters at scan_in[c], runs through two chains of lane c/2
# and leaves that lane on the net that the RTL ties to scan_out[c]. The
# top's own flip-flops go between that net and the port. The die is cut
# into one strip of equal flip-flop count per chain, west to east, in the
# order of the lanes.
source [file join $::env(FLOW_COMMON) scan_cells.tcl]

set ::top_block  [ord::get_db_block]
set ::top_chains $::env(SCAN_CHAINS)
set ::top_band   [expr {[$::top_block getDbUnitsPerMicron] * 30.24}]

# ---------------------------------------------------------------------
# Flip-flops by location
# ---------------------------------------------------------------------
set flops {}
foreach inst [$::top_block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $::scan_twins]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# The synchronizer's stages take rst_n itself on their reset pins. A
# stage found at the end of a chain swaps places with the flip-flop
# before it, so no chain ends on the synchronizer.
set ::top_reset_net [[$::top_block findBTerm rst_n] getNet]
proc ::top_is_synchronizer {inst} {
  expr {[[$inst findITerm RESET_B] getNet] eq $::top_reset_net}
}

# Up the west half of a strip and back down the east half, band by band
proc ::top_banded {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / $::top_band)}]
    lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
  }
  lsort -integer -$direction -index 1 [lsort -integer -index 2 $keyed]
}

# ---------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set lengths {}
for {set chain 0} {$chain < $::top_chains} {incr chain} {
  set first [expr {$chain * $total / $::top_chains}]
  set last  [expr {($chain + 1) * $total / $::top_chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set west  [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east  [lsort -integer -index 2 [lrange $strip $half end]]
  set order [lmap entry [concat [::top_banded $west increasing] [::top_banded $east decreasing]] {lindex $entry 0}]
  if {[llength $order] > 1 && [::top_is_synchronizer [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # The lane's chain end currently drives the port: it becomes the head.
  # Its net still bears the port's name, which a netlist written from the
  # DEF would join to the port again, so it is renamed.
  set port [$::top_block findBTerm "scan_out\[$chain\]"]
  set previous [$port getNet]
  $port disconnect
  $previous rename "scan_head_$chain"
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::top_block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  set tail [odb::dbNet_create $::top_block "scan_out_$chain"]
  $port connect $tail
  set buffer [odb::dbInst_create $::top_block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $tail
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $order]
}
puts "scan stitch: top registers per chain [join $lengths {, }]"

# New buffers join the supply nets
global_connect
