# ---------------------------------------------------------------------
# pdn_channel.tcl
# Fewer rail via stacks in the routing channels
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
set sram_top    {}
set field_x     {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {[$box yMin] > $lane_top} {
      lappend sram_bottom [$box yMin]
      lappend sram_top [$box yMax]
      lappend field_x [$box xMin] [$box xMax]
    }
  }
}
set sram_bottom [tcl::mathfunc::min {*}$sram_bottom]
set sram_top    [tcl::mathfunc::max {*}$sram_top]

# The pin channels between facing banks and the spine between the two
# columns carry the crossbar's buses on the same layers. With the gated
# registers of release 1.1 the hub packed closer, and the last gcell edge
# over capacity lay on a strap column at the mouth of the pin channel
# between history banks 0 and 2 (run record gating-01). The field of the
# 512x64 banks is thinned the same way.
set regions [list \
  [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax] $lane_top $sram_bottom] \
  [list [tcl::mathfunc::min {*}$field_x] [tcl::mathfunc::max {*}$field_x] $sram_bottom $sram_top]]

# The layers that a rail stack crosses below TopMetal1
set stack_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend stack_layers [[ord::get_db_tech] findLayer $name]
}

set kept    0
set removed 0
foreach region $regions {
  lassign $region region_x0 region_x1 region_y0 region_y1
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    # The rails of the net in the region, and the shapes of each stack by
    # the strap's and the rail's centre
    set rails {}
    array unset stack
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cy <= $region_y0 || $cy >= $region_y1} {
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
          set x0 [expr {max([$box xMin], $region_x0)}]
          set x1 [expr {min([$box xMax], $region_x1)}]
          if {$x0 < $x1} {
            lappend rails [list $x0 $x1 $cy]
          }
          continue
        } elseif {[$box getWireShapeType] ne "DRCFILL"} {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend stack($cx,$cy) $box
      }
    }
    # Rows stop short of the lanes and macros, so a rail may be a short
    # piece. Each piece with three stacks or more drops every second one,
    # and pieces on neighbouring rails of the net drop alternate ones.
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
  puts [format "channel stacks: %d kept, %d removed so far, region x %.2f to %.2f, y %.2f to %.2f um" \
    $kept $removed [expr {$region_x0 / double($dbu)}] [expr {$region_x1 / double($dbu)}] \
    [expr {$region_y0 / double($dbu)}] [expr {$region_y1 / double($dbu)}]]
}
