# ---------------------------------------------------------------------
# deal_repeaters.tcl
# Planned repeaters of the deal bus
# ---------------------------------------------------------------------

# The deal bus runs from the distributor's registers on the west side
# down to the lane channel and along it to the four lanes. Repair would
# buffer it only as far as the slew limit, which left slews near 1 ns.
# Each net therefore gets a repeater beside its register and one every
# DEAL_SPACING um along its path, as the wire delay of Lane port budgets,
# section 3, assumes. The repeaters are held through every later repair,
# which would size them down again.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set spacing [expr {round($::env(DEAL_SPACING) * $dbu)}]
set ::deal_master [[ord::get_db] findMaster $::env(DEAL_REPEATER)]
if {$::deal_master eq "NULL"} {
  error "no cell $::env(DEAL_REPEATER)"
}
set ::deal_count 0

# ---------------------------------------------------------------------
# Lane channel
# ---------------------------------------------------------------------
# Trunks run in a band of rows just above the lane row, nearest the lane
# pins. Neighbouring nets take neighbouring rows of the band.
set lanes {}
set channel_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_lane"} {
    lappend lanes $inst
    set channel_bottom [expr {max($channel_bottom, [[$inst getBBox] yMax])}]
  }
}
if {[llength $lanes] != 4} {
  error "expected 4 lanes, found [llength $lanes]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ---------------------------------------------------------------------
# Deal nets
# ---------------------------------------------------------------------
# Every net into a lane pin of DEAL_PINS, with the lane pins that it
# reaches
set deal_nets {}
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach pattern $::env(DEAL_PINS) {
      if {[string match $pattern $pin] && [$iterm getNet] ne "NULL"} {
        dict lappend deal_nets [[$iterm getNet] getName] $iterm
      }
    }
  }
}

# Repeater centred on x with its lower edge at y, in database units,
# driven by the net input; returns its output net
proc ::deal_repeater {label x y input} {
  set block [ord::get_db_block]
  set name  "deal_repeater_${label}_$::deal_count"
  set inst  [odb::dbInst_create $block $::deal_master $name]
  set net   [odb::dbNet_create $block "deal_${label}_$::deal_count"]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$::deal_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr ::deal_count
  return $net
}

# ---------------------------------------------------------------------
# Repeaters of each net
# ---------------------------------------------------------------------
# From the register the path runs straight down to its trunk row and
# there splits east and west along the channel. A lane pin hangs on the
# trunk segment above it.
set longest 0
set index 0
foreach name [lsort -dictionary [dict keys $deal_nets]] {
  set net [$block findNet $name]
  set lane_pins [dict get $deal_nets $name]

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    error "deal net $name has no driving cell"
  }
  lassign [$driver getAvgXY] found driver_x driver_y

  set pin [[[lindex $lane_pins 0] getMTerm] getName]
  set label [string trim [regsub -all {[^A-Za-z0-9]+} $pin _] _]
  if {[llength $lane_pins] == 1} {
    set label "${label}_[[[lindex $lane_pins 0] getInst] getName]"
  }

  foreach iterm $lane_pins {
    $iterm disconnect
  }

  set trunk_y [expr {$channel_bottom + ($index % $::env(DEAL_BAND_ROWS)) * $row_height}]
  incr index

  # Down from the register
  # The register's other loads, such as its enable's feedback and the
  # next scan cell, can lie a few hundred um away and slow its output.
  # They hang on the first repeater, so the register drives that alone.
  set local_loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set feed [::deal_repeater $label $driver_x $driver_y $net]
  foreach iterm $local_loads {
    $iterm disconnect
    $iterm connect $feed
  }
  set steps [expr {($driver_y - $trunk_y - 1) / $spacing}]
  for {set step $steps} {$step > 0} {incr step -1} {
    set feed [::deal_repeater $label $driver_x [expr {$trunk_y + $step * $spacing}] $feed]
  }

  # Along the channel, east and west of the corner
  set segments {}
  foreach iterm $lane_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set side [expr {$pin_x >= $driver_x ? 1 : -1}]
    set segment [expr {abs($pin_x - $driver_x) / $spacing}]
    dict lappend segments $side [list $segment $iterm]
    set length [expr {double(abs($driver_y - $trunk_y) + abs($pin_x - $driver_x)) / $dbu}]
    set longest [expr {max($longest, $length)}]
  }
  dict for {side hanging} $segments {
    set last [tcl::mathfunc::max {*}[lmap entry $hanging {lindex $entry 0}]]
    set segment_nets {}
    set input $feed
    for {set segment 0} {$segment <= $last} {incr segment} {
      set input [::deal_repeater $label [expr {$driver_x + $side * $segment * $spacing}] $trunk_y $input]
      lappend segment_nets $input
    }
    foreach entry $hanging {
      lassign $entry segment iterm
      $iterm connect [lindex $segment_nets $segment]
    }
  }
}

global_connect
puts [format "deal repeaters: %d nets, %d repeaters, longest path %.0f um" \
  [dict size $deal_nets] $::deal_count $longest]
