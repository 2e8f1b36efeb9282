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
# A tie cell counts once for every eight tied pins, as the tie sharing
# after the floorplan leaves them.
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
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set copies [expr {($loads + 7) / 8}]
      }
    }
  }
  set cell_area [expr {$cell_area + $copies * double([$master getWidth]) * [$master getHeight]}]
}
set cell_area  [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# ---------------------------------------------------------------------
# Core on the row and site grid
# ---------------------------------------------------------------------
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $::env(TOP_UTILIZATION)}]
set side      [expr {sqrt($core_area)}]

# The lane row must fit across the core, with a plain channel between
# lanes and at either end. The channel is rounded down to whole sites so
# that it never exceeds its limit. Where the row is wider than the square
# side, the core takes the row's width and a height that keeps the target.
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_lane"} {
    set lane_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    incr lane_count
  }
}
set lane_gap [expr {floor($::env(TOP_LANE_GAP) / $site_width + 1e-6) * $site_width}]
set width $side
if {$lane_count} {
  set row [expr {$lane_count * $lane_width + ($lane_count + 1) * $lane_gap}]
  if {$row > $side} {
    puts [format "Lane row of %.2f um sets the core width (square side %.1f um)" $row $side]
    set width $row
  }
}

set core_width  [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "Netlist outline: core %.2f x %.2f um" $core_width $core_height]

# The core was frozen with the RTL. Later netlists keep it, and the
# utilization printed below shows how far they moved from the target.
if {[info exists ::env(TOP_CORE_SIZE)]} {
  lassign $::env(TOP_CORE_SIZE) core_width core_height
}

set margin_x [expr {ceil($::env(TOP_DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(TOP_DIE_MARGIN) / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
