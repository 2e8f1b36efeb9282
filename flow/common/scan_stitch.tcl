# ---------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan chains by location
# ---------------------------------------------------------------------

# Chain c runs from port scan_in[c] to port scan_out[c]. The core is cut
# into one strip of equal flip-flop count per chain, west to east. Each
# chain climbs the west half of its strip and comes back down the east
# half, row band by row band, so both ends stay near the south edge.
source [file join [file dirname [info script]] scan_cells.tcl]

set ::stitch_block  [ord::get_db_block]
set ::stitch_chains $::env(SCAN_CHAINS)
set ::stitch_band   [expr {[$::stitch_block getDbUnitsPerMicron] * 15.12}]

# Flip-flops by location
set flops {}
foreach inst [$::stitch_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [dict values $::scan_twins]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

proc ::stitch_banded {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / $::stitch_band)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $inst $band $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  return [lsort -integer -$direction -index 1 $keyed]
}

# Sources and sinks of one chain
proc ::stitch_port_net {name} {
  set bterm [$::stitch_block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block $name]
    $bterm connect $net
  }
  return $net
}

proc ::stitch_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Buffers on the way from scan_out[c] back to scan_in[c], in signal order.
# The RTL joins the two ports until the chains exist, and the flow buffers
# both ports, so the first buffer is the input's and the last the output's.
proc ::stitch_has_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  return 0
}

proc ::stitch_through {chain} {
  set net [::stitch_port_net "scan_out\[$chain\]"]
  set path {}
  while {![::stitch_has_port $net "scan_in\[$chain\]"]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return {}
    }
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $path
}

# The chain enters behind the input's buffer. Without one, the port gets
# a buffer of its own, placed on the first flip-flop.
proc ::stitch_head {chain path first} {
  if {[llength $path] > 1} {
    return [[[lindex $path 0] findITerm X] getNet]
  }
  set port [::stitch_port_net "scan_in\[$chain\]"]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $::stitch_block $master "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $::stitch_block "scan_in_chain_$chain"]
  [$buffer findITerm A] connect $port
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
  return $net
}

# The output's buffer is fed from the last flip-flop. Without one, the
# port gets a buffer of its own, placed on that flip-flop.
proc ::stitch_tail {chain path net last} {
  if {[llength $path]} {
    set input [[lindex $path end] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  set bterm [$::stitch_block findBTerm "scan_out\[$chain\]"]
  set port [::stitch_port_net "scan_out\[$chain\]"]
  if {[llength [$port getBTerms]] > 1} {
    $bterm disconnect
    set port [odb::dbNet_create $::stitch_block "scan_out_chain_$chain"]
    $bterm connect $port
  }
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $::stitch_block $master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

# Chains
set lengths {}
for {set chain 0} {$chain < $::stitch_chains} {incr chain} {
  set first [expr {$chain * $total / $::stitch_chains}]
  set last  [expr {($chain + 1) * $total / $::stitch_chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set west  [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east  [lsort -integer -index 2 [lrange $strip $half end]]
  set order [concat [::stitch_banded $west increasing] [::stitch_banded $east decreasing]]

  set path [::stitch_through $chain]
  set previous [::stitch_head $chain $path [lindex $order 0 0]]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    set previous [::stitch_output_net $inst]
  }
  ::stitch_tail $chain $path $previous [lindex $order end 0]
  lappend lengths [llength $order]
}
puts "scan stitch: chains of [join $lengths {, }] flip-flops"

# Tie cells and buffers left without loads. Held cells, the spares among
# them, stay.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$::stitch_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      continue
    }
    set loads 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        incr loads
      }
    }
    if {$outputs && !$loads} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# Supplies of the new buffers
global_connect
