# ---------------------------------------------------------------------
# macro_place.tcl
# Lanes, SRAM field and IDFT buffers of the top
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sizes and margins in um. The spine carries every bus between the lane
# side of the crossbar and the history banks north-south on Metal2 and
# Metal4, so its width (SPINE_WIDTH) is set by their global route.
set lane_floor   40.0
set lane_gap     [expr {floor($::env(TOP_LANE_GAP) / $site_width + 1e-6) * $site_width}]
set north_band   50.0
set pin_channel  $::env(PIN_CHANNEL)
set pair_gap     10.0
set spine        $::env(SPINE_WIDTH)
set buffer_gap   60.0
set halo         5.0

proc macros_of {pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Instances sorted by the unit number that follows the word in the name
proc by_number {word insts} {
  set keyed {}
  foreach inst $insts {
    if {![regexp "${word}\[^0-9\]*(\[0-9\]+)" [$inst getName] -> number]} {
      error "no $word number in [$inst getName]"
    }
    lappend keyed [list $number $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Snap to the site and row grid of the core, then place and fix
proc put {inst x y orient} {
  upvar #0 core_x core_x core_y core_y site_width site_width row_height row_height halo halo
  set x [expr {$core_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_y + round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set keep [expr {round($halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $keep $keep $keep $keep
  lassign [size_of $inst] width height
  create_blockage -region [list [expr {$x - $halo}] [expr {$y - $halo}] \
    [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]
}

# ---------------------------------------------------------------------
# Lane row along the south edge
# ---------------------------------------------------------------------
# Odd lanes are mirrored, so lanes 0 and 1, and lanes 2 and 3, face each
# other across their channel.
set lanes [by_number lane [macros_of eq_lane]]
if {[llength $lanes] != 4} { error "expected 4 lanes, found [llength $lanes]" }
lassign [size_of [lindex $lanes 0]] lane_w lane_h
set row_w  [expr {4 * $lane_w + 3 * $lane_gap}]
if {$row_w + 2 * $lane_gap > $core_w + 0.01} {
  error [format "lane row of %.1f um does not fit the core of %.1f um" $row_w $core_w]
}
# The row starts on a site, and lane width and channel are whole sites,
# so every channel comes out at exactly its snapped width.
set lane_x [expr {floor(($core_w - $row_w) / 2 / $site_width) * $site_width}]
foreach lane $lanes orient {R0 MY R0 MY} {
  put $lane $lane_x $lane_floor $orient
  set lane_x [expr {$lane_x + $lane_w + $lane_gap}]
}
set lane_top [expr {$lane_floor + $lane_h}]

# ---------------------------------------------------------------------
# SRAM field
# ---------------------------------------------------------------------
# Eight rows in two columns, in facing pairs: the lower row of a pair is
# flipped (MX), so both rows bring their pins into the channel between.
set history     [by_number hist [macros_of RM_IHPSG13_1P_512x64* *hist*]]
set accumulator [by_number acc  [macros_of RM_IHPSG13_1P_512x64* *acc*]]
if {[llength $history] != 8 || [llength $accumulator] != 8} {
  error "expected 8 history and 8 accumulator banks"
}
lassign [size_of [lindex $history 0]] sram_w sram_h
set field_w  [expr {2 * $sram_w + $spine}]
set pair_h   [expr {2 * $sram_h + $pin_channel}]
set field_h  [expr {4 * $pair_h + 3 * $pair_gap}]
set field_x  [expr {($core_w - $field_w) / 2}]
set field_y  [expr {$core_h - $north_band - $field_h}]
if {$field_y - $lane_top < 150.0} {
  error [format "lane channel of %.1f um is too narrow" [expr {$field_y - $lane_top}]]
}

# Bank b of a group of four sits in column b mod 2 and in the lower or
# upper row of its pair by bit 1; history takes pairs 0 and 1
foreach banks [list $history $accumulator] first_pair {0 2} {
  foreach bank $banks index {0 1 2 3 4 5 6 7} {
    set pair   [expr {$first_pair + $index / 4}]
    set column [expr {$index % 2}]
    set upper  [expr {($index / 2) % 2}]
    set x [expr {$field_x + $column * ($sram_w + $spine)}]
    set y [expr {$field_y + $pair * ($pair_h + $pair_gap) + $upper * ($sram_h + $pin_channel)}]
    put $bank $x $y [expr {$upper ? "R0" : "MX"}]
  }
}

# Channel mouths
# Every bus of a bank pair turns from its pin channel into the spine, so
# the last CHANNEL_MOUTH um of each channel at the spine are kept for
# those wires. The blockage is soft: repair buffers may still go there.
set mouth $::env(CHANNEL_MOUTH)
if {$mouth > 0} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set y0 [expr {$core_y + $field_y + $pair * ($pair_h + $pair_gap) + $sram_h + $halo}]
    set y1 [expr {$y0 + $pin_channel - 2 * $halo}]
    set west [expr {$core_x + $field_x + $sram_w}]
    set east [expr {$west + $spine}]
    foreach {x0 x1} [list [expr {$west - $mouth}] $west $east [expr {$east + $mouth}]] {
      create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
  }
}

# ---------------------------------------------------------------------
# IDFT buffers on the east side
# ---------------------------------------------------------------------
# Flush with the core's east edge, facing each other across a channel
# for the engine's port registers, level with the history pairs.
set buffers [by_number buf [macros_of RM_IHPSG13_1P_256x32*]]
if {[llength $buffers] != 2} { error "expected 2 IDFT buffers" }
lassign [size_of [lindex $buffers 0]] buffer_w buffer_h
set buffer_x [expr {$core_w - $buffer_w}]
set buffer_y [expr {$field_y + $sram_h + ($pin_channel - $buffer_gap) / 2 - $buffer_h}]
put [lindex $buffers 0] $buffer_x $buffer_y MX
put [lindex $buffers 1] $buffer_x [expr {$buffer_y + $buffer_h + $buffer_gap}] R0

puts [format "Field x %.1f to %.1f, y %.1f to %.1f; lane channel %.1f um" \
  $field_x [expr {$field_x + $field_w}] $field_y [expr {$field_y + $field_h}] \
  [expr {$field_y - $lane_top}]]
