# ---------------------------------------------------------------------
# correlate_timing.tcl
# Endpoint slack of the flow against sign-off's
# ---------------------------------------------------------------------

set ::script_label correlation
source [file join [file dirname [info script]] .. .. checks script_setup.tcl]

set view    [setting CORRELATE_VIEW]
set corner  [setting STAGE_CORNER]
set sides   [setting CORRELATE_SIDES]
set facts   [readable [setting CORRELATE_FACTS]]
set table   [setting CORRELATE_TABLE]
set windows [setting CORRELATE_WINDOWS]
if {$view ni {placement global_route extracted}} {
  fail "CORRELATE_VIEW is $view, not placement, global_route or extracted"
}
if {$view eq "extracted"} {
  readable [setting STAGE_SPEF]
} else {
  unset -nocomplain ::env(STAGE_SPEF)
}

# The constraints are read below, once the parasitics are in place
unset -nocomplain ::env(STAGE_SDC)
source [file join [file dirname [info script]] open_stage.tcl]

# =====================================================================
# Repair cells
# =====================================================================
# Each repair names the cells that it adds, and the names are counted
# by group. Delay cells are counted apart within each group.
set repair_groups {
  setup  {rebuffer*}
  logic  {remap*}
  design {fanout* load_slew* max_cap*}
  hold   {hold*}
  ports  {input* output*}
  routed {eco_load*}
}
set counts {}
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach {group patterns} $repair_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict incr counts $group
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
          dict incr delays $group
        }
        break
      }
    }
  }
}
set line {}
foreach {group patterns} $repair_groups {
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  set delay [expr {[dict exists $delays $group] ? [dict get $delays $group] : 0}]
  lappend line "$group $count ($delay delay)"
}
puts "repair cells: [join $line {, }]"

# =====================================================================
# Parasitics
# =====================================================================
# Placement is what repair after the clock tree sees, the global route
# what repair at that stage sees, and the flow's extraction what the
# final report and the top's routed repair see.
switch $view {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source $::env(FASTROUTE_TCL)
    if {[info exists ::env(ROUTE_RESERVE)]} {
      set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(ROUTE_RESERVE)
    }
    global_route
    estimate_parasitics -global_routing
  }
}

# Constraints after the parasitics, as sign-off reads them, so that the
# port budgets take this session's mean clock arrival
set ::clock_tree_built 1
read_sdc [readable [setting CORRELATE_SDC]]
set_propagated_clock [all_clocks]

# =====================================================================
# Endpoints
# =====================================================================
# Sign-off's slack of every endpoint, the worst where it lists one twice
set signoff {}
set stream [open $facts]
while {[gets $stream record] >= 0} {
  set fields [split $record \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - side role port slack pin
  if {$side ni $sides} {
    continue
  }
  set key [list $side $port $pin]
  if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
    dict set signoff $key $slack
  }
}
close $stream
if {![dict size $signoff]} {
  fail "no endpoint slack of sides $sides in $facts"
}

# The same endpoints in this session
set output [open $table w]
puts $output "side\tendpoint\tsignoff\tflow\tdifference"
set missing {}
set pairs {}
dict for {key signoff_slack} $signoff {
  lassign $key side port pin
  if {$port} {
    set object [get_ports -quiet $pin]
  } else {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  }
  if {[llength $object] != 1} {
    lappend missing $pin
    continue
  }
  set flow_slack [get_property $object slack_$side]
  if {![string is double -strict $flow_slack] || abs($flow_slack) > 1e6} {
    lappend missing $pin
    continue
  }
  set difference [expr {$flow_slack - $signoff_slack}]
  dict lappend pairs $side [list $signoff_slack $flow_slack $difference $pin]
  puts $output [format "%s\t%s\t%.4f\t%.4f\t%+.4f" $side $pin $signoff_slack $flow_slack $difference]
}
close $output
if {[llength $missing]} {
  fail "[llength $missing] endpoints of sign-off not timed here, first [lindex $missing 0]"
}

# =====================================================================
# Distribution
# =====================================================================
# The difference is the flow's slack less sign-off's, so a positive one
# is time that the flow counts and sign-off does not. The worst 1% is the
# difference that only 1% of the endpoints exceed.
proc spread {pairs} {
  set values [lsort -real [lmap pair $pairs {lindex $pair 2}]]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  set deviation [expr {sqrt($square / $count)}]
  set percentile [lindex $values [expr {int(ceil(0.99 * $count)) - 1}]]
  format "%d endpoints, mean %+.3f, deviation %.3f, worst 1%% %+.3f, worst %+.3f, best %+.3f ns" \
    $count $mean $deviation $percentile [lindex $values end] [lindex $values 0]
}

foreach side $sides {
  set word [dict get {max setup min hold} $side]
  set all [dict get $pairs $side]
  puts "correlation $view $corner $word all: [spread $all]"

  # Endpoints that repair works on, within the window of sign-off's slack
  set window [dict get $windows $side]
  set near {}
  foreach pair $all {
    if {[lindex $pair 0] < $window} {
      lappend near $pair
    }
  }
  if {[llength $near]} {
    puts "correlation $view $corner $word under $window ns: [spread $near]"
  }

  set worst [lrange [lsort -real -decreasing -index 2 $near] 0 4]
  foreach pair $worst {
    lassign $pair signoff_slack flow_slack difference pin
    puts [format "  %+.3f  flow %.3f  sign-off %.3f  %s" $difference $flow_slack $signoff_slack $pin]
  }
}
puts "correlation: [dict size $signoff] endpoints in $view parasitics at $corner"
