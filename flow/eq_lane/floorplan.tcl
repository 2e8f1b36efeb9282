# ---------------------------------------------------------------------
# floorplan.tcl
# Lane core sized from the netlist
# ---------------------------------------------------------------------

# The start area counts every flip-flop as its scan twin, since the swap
# follows the floorplan, and one tie cell for every eight tied pins, as
# the tie sharing after the floorplan leaves them.
source [file join [file dirname [info script]] .. common scan_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set copies 1
  if {[dict exists $::scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $::scan_twins $name]]
  } elseif {[string match sg13g2_tie* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set copies [expr {($loads + 7) / 8}]
      }
    }
  }
  set area [expr {$area + $copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core on the site grid
# The width is fixed so that four lanes and their channels fit the top's
# row at its own target, and the height takes the rest of the area.
set site_width 0.48
set row_height 3.78
set width  [expr {round($::env(LANE_CORE_WIDTH) / $site_width) * $site_width}]
set height [expr {ceil($area / $::env(LANE_UTILIZATION) / $width / $row_height) * $row_height}]
puts [format "lane core of the netlist: %.2f x %.2f um" $width $height]

# The core was frozen with the RTL. Later netlists keep it, and the start
# utilization printed below shows how far they moved from the target.
if {[info exists ::env(LANE_CORE_HEIGHT)]} {
  set height $::env(LANE_CORE_HEIGHT)
}

set margin_x $::env(LANE_MARGIN_X)
set margin_y $::env(LANE_MARGIN_Y)
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "lane core: %.1f um2 of cells, %.2f x %.2f um, start utilization %.1f%%" \
  $area $width $height [expr {100.0 * $area / ($width * $height)}]]
