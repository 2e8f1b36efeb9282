# ---------------------------------------------------------------------
# check_stage.tcl
# Landing checks on a placed stage
# ---------------------------------------------------------------------

set ::check_failures 0
proc ::check_fail {text} {
  incr ::check_failures
  puts "FAIL $text"
}

# Queries that match nothing
# Each query of the constraints is wrapped, so an object name that finds
# nothing fails the check instead of leaving a warning behind.
set ::check_unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::check_inner_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::check_inner_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::check_unmatched "QUERY $args"
    }
    return $found
  }]
}

# Inputs bounded by set_max_delay
# An asynchronous input such as the reset takes a bound instead of an
# input delay, so check_setup's list of inputs without one leaves it out.
set ::check_bounded {}
rename ::set_max_delay ::check_inner_set_max_delay
proc ::set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach object [lindex $args [expr {$from + 1}]] {
      if {[catch {get_full_name $object} name]} {
        set name $object
      }
      lappend ::check_bounded $name
    }
  }
  ::check_inner_set_max_delay {*}$args
}

proc ::check_setup_misses {text} {
  set kept {}
  set bounded_block 0
  set block_lines {}
  foreach line [split $text "\n"] {
    if {[regexp {input ports? missing set_input_delay} $line]} {
      set bounded_block 1
      set block_lines [list $line]
      continue
    }
    if {$bounded_block && [string match "  *" $line]} {
      if {[string trim $line] ni $::check_bounded} {
        lappend block_lines $line
      }
      continue
    }
    if {$bounded_block} {
      set bounded_block 0
      if {[llength $block_lines] > 1} {
        lappend kept {*}$block_lines
      }
    }
    lappend kept $line
  }
  if {$bounded_block && [llength $block_lines] > 1} {
    lappend kept {*}$block_lines
  }
  string trim [join $kept "\n"]
}

# =====================================================================
# Constraints in every mode
# =====================================================================
set ::env(SIGNOFF_MODE) func
source [file join [file dirname [info script]] open_stage.tcl]
estimate_parasitics -placement
set ::check_unmatched {}

set ::check_report [file join $::env(RESULTS_DIR) check_setup.txt]
foreach mode {shift func} {
  set ::env(SIGNOFF_MODE) $mode
  set ::check_bounded {}
  read_sdc $::env(STAGE_SDC)
  foreach miss $::check_unmatched {
    ::check_fail "$mode: constraint matches nothing: $miss"
  }
  set ::check_unmatched {}

  check_setup -verbose > $::check_report
  set report [open $::check_report]
  set text [::check_setup_misses [read $report]]
  close $report
  if {$text ne ""} {
    ::check_fail "$mode: check_setup is not clean"
    puts $text
  }
}

# =====================================================================
# Macros
# =====================================================================
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set legal {R0 MX MY R180}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    ::check_fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ::check_fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    ::check_fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $legal} {
    ::check_fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      ::check_fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# =====================================================================
# Supplies
# =====================================================================
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  ::check_fail "$unconnected supply pins are not on a net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    ::check_fail "supply [$net getName]: $message"
  }
}

puts "stage checks: $::check_failures failures"
exit [expr {$::check_failures ? 1 : 0}]
