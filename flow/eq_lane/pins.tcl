# ---------------------------------------------------------------------
# pins.tcl
# Lane pins by edge in the committed order
# ---------------------------------------------------------------------

# Bus bits follow their port in ascending index.
proc ::lane_pin_bits {block port} {
  set prefix "$port\["
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[string first $prefix $name] == 0} {
      lappend bits [list [string range $name [string length $prefix] end-1] $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set block [ord::get_db_block]
set edges {north {} south {}}
set order [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $order] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 2} {
    continue
  }
  lassign $line edge port
  dict lappend edges $edge {*}[::lane_pin_bits $block $port]
}
close $order

# Pins of an edge are spread evenly along it in file order, west to east,
# on Metal4 tracks.
set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set track  0.48
dict for {edge pins} $edges {
  set y [expr {$edge eq "north" ? $height : 0.0}]
  set pitch [expr {$width / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set x [expr {round(($index + 0.5) * $pitch / $track) * $track}]
    place_pin -pin_name $pin -layer Metal4 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
