# ---------------------------------------------------------------------
# floorplan.tcl
# Top outline from the measured netlist area
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Netlist area
# ---------------------------------------------------------------------
# Flip-flops are counted at the size of the scan twin that replaces
# them after the floorplan, so the outline does not shrink at the swap.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area  [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# ---------------------------------------------------------------------
# Square core on the row and site grid
# ---------------------------------------------------------------------
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set side [expr {sqrt(($cell_area + $macro_area) / $::env(TOP_UTILIZATION))}]

# The lane row must fit across the core, with a plain channel between
# lanes and at either end. Where the area gives less, the core grows to
# the row and the utilization falls short of its target.
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_lane"} {
    set lane_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    incr lane_count
  }
}
if {$lane_count} {
  set row [expr {$lane_count * $lane_width + ($lane_count + 1) * $::env(TOP_LANE_GAP)}]
  if {$row > $side} {
    puts [format "Warning: the lane row needs %.1f um, more than the %.1f um side at the target utilization" $row $side]
    set side $row
  }
}

set core_width  [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

set margin_x [expr {ceil($::env(TOP_DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(TOP_DIE_MARGIN) / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
