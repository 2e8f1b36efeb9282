# ---------------------------------------------------------------------
# pins.tcl
# Top pins from the committed pin order
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer $::env(TOP_PIN_LAYER)

set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_step   [expr {double($track_step) / $dbu}]

# Pitch in tracks: wide buses on every fourth track, test pins sparser
set spacing {north 4 south 8}

# ---------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------
# Groups follow from the names: each stream, each lane's scan pins, and
# the clock with reset and test enables.
proc group_of {edge pin} {
  if {$edge eq "north"} {
    return [expr {[string match out_* $pin] ? "output" : "input"}]
  }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $pin -> direction chain]} {
    return lane[expr {$chain / 2}]
  }
  return clock
}

set edges   {}
set members {}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  set group [group_of $edge $pin]
  dict set edges $group $edge
  dict lappend members $group $pin
}
close $file

# ---------------------------------------------------------------------
# Group centres from the placed macros
# ---------------------------------------------------------------------
proc bounds {pattern} {
  set x_min {}
  set x_max {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend x_min [$box xMin]
    lappend x_max [$box xMax]
  }
  list [tcl::mathfunc::min {*}$x_min] [tcl::mathfunc::max {*}$x_max]
}

proc lane {number} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "lane\[^0-9\]*$number\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no lane $number"
}

# The wide streams sit over the side regions that hold their logic: the
# input over the west side, the output over the east side.
set core [$block getCoreArea]
lassign [bounds RM_IHPSG13_1P_512x64*] field_west field_east
set centre [dict create \
  input  [expr {($field_west + [$core xMin]) / 2.0}] \
  output [expr {($field_east + [$core xMax]) / 2.0}]]

# Clock, reset and test enables come up the channel between lanes 1 and 2
dict set centre clock [expr {([[[lane 1] getBBox] xMax] + [[[lane 2] getBBox] xMin]) / 2.0}]

# Each lane's scan pins sit under the lane's own scan pins
foreach number {0 1 2 3} {
  set xs {}
  foreach iterm [[lane $number] getITerms] {
    if {[string match scan_* [[$iterm getMTerm] getName]]} {
      lappend xs [[$iterm getBBox] xMin]
    }
  }
  dict set centre lane$number [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}

# ---------------------------------------------------------------------
# Placement on tracks
# ---------------------------------------------------------------------
set top    [expr {double([$die yMax]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
dict for {group pins} $members {
  set edge  [dict get $edges $group]
  set step  [expr {[dict get $spacing $edge] * $track_step}]
  set start [expr {[dict get $centre $group] / $dbu - ([llength $pins] - 1) * $step / 2.0}]
  set start [expr {$track_origin + round(($start - $track_origin) / $track_step) * $track_step}]
  set y [expr {$edge eq "north" ? $top : $bottom}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $start $y] -force_to_die_boundary
    foreach bpin [[$block findBTerm $pin] getBPins] {
      $bpin setPlacementStatus FIRM
    }
    set start [expr {$start + $step}]
  }
}
