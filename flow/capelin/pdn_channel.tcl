# ---------------------------------------------------------------------
# pdn_channel.tcl
# Fewer rail via stacks in the channel above the lane row
# ---------------------------------------------------------------------

# The channel between the lane row and the lowest SRAMs carries the
# crossbar's buses to the lanes and the lanes' results east to the
# collector, all on the horizontal layers. Each rail's via stack up to a
# TopMetal1 strap takes a track of Metal3 and two of Metal5 there, and a
# strap stands every 30 um, so every line across the channel meets the
# stacks. The gcell edges that global routing left over capacity in
# capelin-19 and capelin-20 lay on strap columns in this channel (run
# record route-01, section 5). In the channel each rail keeps the stack
# at every second strap of its net, and neighbouring rails of a net take
# turns, so every strap keeps half its stacks there and each rail still
# reaches a strap every 120 um. A piece of rail with fewer than three
# stacks, such as one between two lanes, keeps them all.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The channel: from the top of the lane row to the lowest SRAM above it
set lane_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_lane"} {
    lappend lane_top [[$inst getBBox] yMax]
  }
}
set lane_top [tcl::mathfunc::max {*}$lane_top]
set sram_bottom {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set y [[$inst getBBox] yMin]
    if {$y > $lane_top} {
      lappend sram_bottom $y
    }
  }
}
set sram_bottom [tcl::mathfunc::min {*}$sram_bottom]

# The layers that a rail stack crosses below TopMetal1
set stack_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend stack_layers [[ord::get_db_tech] findLayer $name]
}

set kept    0
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # The rails of the net in the channel, and the shapes of each stack by
  # the strap's and the rail's centre
  set rails {}
  array unset stack
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cy <= $lane_top || $cy >= $sram_bottom} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[lsearch -exact $stack_layers [$via getBottomLayer]] < 0} {
          continue
        }
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] $cy]
        continue
      } elseif {[$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend stack($cx,$cy) $box
    }
  }
  # Rows stop short of the lanes, so a rail may be a short piece. Each
  # piece with three stacks or more drops every second one, and pieces
  # on neighbouring rails of the net drop alternate ones.
  set rail_ys [lsort -integer -unique [lmap rail $rails {lindex $rail 2}]]
  foreach rail $rails {
    lassign $rail x0 x1 cy
    set xs {}
    foreach key [array names stack *,$cy] {
      set cx [lindex [split $key ,] 0]
      if {$cx >= $x0 && $cx <= $x1} {
        lappend xs $cx
      }
    }
    set xs [lsort -integer $xs]
    set parity [expr {[lsearch -exact -integer $rail_ys $cy] % 2}]
    set k 0
    foreach cx $xs {
      if {[llength $xs] >= 3 && ($k + $parity) % 2 == 1} {
        foreach box $stack($cx,$cy) {
          odb::dbSBox_destroy $box
        }
        incr removed
      } else {
        incr kept
      }
      incr k
    }
  }
}
puts [format "channel stacks: %d kept, %d removed in y %.2f to %.2f um" \
  $kept $removed [expr {$lane_top / double($dbu)}] [expr {$sram_bottom / double($dbu)}]]
