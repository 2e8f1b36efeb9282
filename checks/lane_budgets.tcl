# ---------------------------------------------------------------------
# lane_budgets.tcl
# Lane port budgets against the flat design
# ---------------------------------------------------------------------

# =====================================================================
# Budgets as the lane's constraints state them
# =====================================================================
# The lane's SDC runs in an interpreter of its own, in which each SDC
# command only records its arguments. The budgets are therefore those of
# the file that the lane's own timing reads, in the same mode. A command
# that the recorder does not know fails the run.
set lane_sdc [readable [setting FLAT_LANE_SDC]]
set recorder [interp create]
$recorder eval [list set ::env(SIGNOFF_MODE) $mode]
$recorder eval {
  set clocks {}
  set uncertainty {}
  set constants {}
  set delays {}

  proc unknown {args} {
    error "[lindex $args 0] is not understood"
  }

  # The mean-arrival procedure is replaced by the word that it stands for
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
      error "source $path is not understood"
    }
  }
  proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin mean
  }

  proc get_ports {args} {
    set patterns [lsearch -all -inline -not $args -quiet]
    if {[llength $patterns] != 1 || [string match -* [lindex $patterns 0]]} {
      error "get_ports $args is not understood"
    }
    lmap pattern [lindex $patterns 0] { list port $pattern }
  }
  proc get_clocks {name} {
    list [list clock $name]
  }
  proc all_inputs {args} {
    if {$args eq "-no_clocks"} {
      return [list {inputs_no_clocks *}]
    }
    if {$args ne ""} {
      error "all_inputs $args is not understood"
    }
    list {inputs *}
  }
  proc all_outputs {} {
    list {outputs *}
  }

  proc create_clock {args} {
    if {[llength $args] != 5 || [lindex $args 0] ne "-name" || [lindex $args 2] ne "-period"} {
      error "create_clock $args is not understood"
    }
    dict set ::clocks [lindex $args 1] [list [lindex $args 3] [lindex $args 4]]
  }
  proc set_clock_uncertainty {side value objects} {
    dict set ::uncertainty $side $value
  }
  proc set_case_analysis {value objects} {
    lappend ::constants {*}$objects
  }
  proc set_timing_derate {args} {}
  proc set_driving_cell {args} {}
  proc set_load {args} {}

  # One record a statement: direction, sides, value, reference and ports
  proc port_delay {direction arguments} {
    set sides {max min}
    set reference ""
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock          { incr index }
        -reference_pin  { set reference [lindex $arguments [incr index]] }
        -max            { set sides max }
        -min            { set sides min }
        default {
          if {[string match -* $word]} {
            error "$word in a port delay is not understood"
          }
          lappend words $word
        }
      }
    }
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
      error "port delay $arguments is not understood"
    }
    lappend ::delays [list $direction $sides [lindex $words 0] $reference [lindex $words 1]]
  }
  proc set_input_delay {args} {
    port_delay input $args
  }
  proc set_output_delay {args} {
    port_delay output $args
  }
}
set channel [open $lane_sdc]
set lane_text [read $channel]
close $channel
if {[catch {$recorder eval $lane_text} message]} {
  fail "lane constraints: $message"
}
set lane_clocks      [$recorder eval {set clocks}]
set lane_uncertainty [$recorder eval {set uncertainty}]
set lane_constants   [$recorder eval {set constants}]
set lane_delays      [$recorder eval {set delays}]
interp delete $recorder

if {[dict size $lane_clocks] != 1} {
  fail "lane constraints: one clock expected, found [dict keys $lane_clocks]"
}
set lane_clock [lindex [dict keys $lane_clocks] 0]
lassign [dict get $lane_clocks $lane_clock] lane_period lane_sources
set clock_ports [lmap object $lane_sources { lindex $object 1 }]
foreach side {-setup -hold} {
  if {![dict exists $lane_uncertainty $side]} {
    fail "lane constraints: no $side uncertainty"
  }
}
set setup_uncertainty [dict get $lane_uncertainty -setup]
set hold_uncertainty  [dict get $lane_uncertainty -hold]

# The budgets hold only at the lane's own period
set top_clock [get_clocks -quiet $lane_clock]
if {$top_clock eq ""} {
  fail "the top has no clock $lane_clock"
}
if {abs([get_property $top_clock period] - $lane_period) > 1e-6} {
  fail "the top runs $lane_clock at [get_property $top_clock period] ns, the lane at $lane_period ns"
}

# A delay counted from the clock source, without the reference to the
# mean, would mean another thing, so it fails.
foreach record $lane_delays {
  if {[lindex $record 3] ne "mean"} {
    fail "lane constraints: a port delay does not count from the mean clock arrival"
  }
}

proc lane_object_matches {object direction port clock_ports} {
  lassign $object kind pattern
  switch -- $kind {
    inputs           { return [expr {$direction eq "input"}] }
    inputs_no_clocks { return [expr {$direction eq "input" && $port ni $clock_ports}] }
    outputs          { return [expr {$direction eq "output"}] }
    port             { return [expr {$port eq $pattern || [string match $pattern $port]}] }
  }
  return 0
}

# An explicit override, such as "input_max=3.5", replaces a budget of
# every pin
set overrides {}
if {[info exists ::env(FLAT_BUDGET_OVERRIDE)]} {
  foreach item $::env(FLAT_BUDGET_OVERRIDE) {
    if {![regexp {^(input|output)_(max|min)=(-?[0-9.]+)$} $item -> direction side value]} {
      fail "FLAT_BUDGET_OVERRIDE item $item not understood"
    }
    dict set overrides ${direction}_$side $value
    puts "budget override: ${direction}_$side $value ns"
  }
}

# =====================================================================
# Times at the lane's own cells
# =====================================================================
# Clocked times of a pin from the rising edge of the clock, as lists of
# early and late values over rise and fall. An arrival without a clock is
# only counted. The falling edge is expected only at a clock pin. Every
# line of the timer's report must be understood.
proc clocked_times {command pin clock {clock_pin 0}} {
  with_output_to_variable text {$command -digits 6 $pin}
  set early {}
  set late {}
  set unclocked 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(?:\((\S+) ([\^v])\))?\s*r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> name edge \
            rise_early rise_late fall_early fall_late]} {
      fail "$command [get_full_name $pin] not understood: $line"
    }
    set values [lsearch -all -inline -not [list $rise_early $rise_late $fall_early $fall_late] ---]
    if {[llength $values] == 0} {
      continue
    }
    if {$name eq ""} {
      set unclocked 1
      continue
    }
    if {$clock_pin && $name eq $clock && $edge eq "v"} {
      continue
    }
    if {$name ne $clock || $edge ne "^"} {
      fail "$command [get_full_name $pin] has times from ($name $edge), which no budget counts from"
    }
    foreach value [list $rise_early $fall_early] {
      if {$value ne "---"} {
        lappend early $value
      }
    }
    foreach value [list $rise_late $fall_late] {
      if {$value ne "---"} {
        lappend late $value
      }
    }
  }
  list $early $late $unclocked
}

proc leaf_pins {pins direction block} {
  set found {}
  foreach pin $pins {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction &&
        [string match $block/* [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# =====================================================================
# Each lane placement
# =====================================================================
# Both sides count from the instance's own mean clock arrival (midway
# between early and late at each register clock pin of the instance).
# A hierarchical pin has no time of its own, so an input is read at the
# lane cells that its net reaches and an output at the lane cell that
# drives it. The whole net between the top's cells and the lane's port
# buffer is thus charged to the top.
set registers [all_registers -rise_clock $lane_clock -edge_triggered -clock_pins]
set over {}
set budget_worst {}
foreach block $blocks {
  set sum 0.0
  set count 0
  foreach pin $registers {
    if {![string match $block/* [get_full_name $pin]]} {
      continue
    }
    lassign [clocked_times report_arrival $pin $lane_clock 1] early late
    if {[llength $early] == 0 || [llength $late] == 0} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
    incr count
  }
  if {$count == 0} {
    fail "$block has no register on $lane_clock"
  }
  set mean [expr {$sum / $count}]

  # Lane cells behind each input, which an output may also reach through
  # a scan link at the top
  set inputs {}
  set outputs {}
  set input_loads {}
  foreach pin [get_pins $block/*] {
    set port [string range [get_full_name $pin] [string length $block/] end]
    if {$port in $clock_ports} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set loads [leaf_pins [get_fanout -from $pin -pin_levels 1] input $block]
      if {[llength $loads] == 0} {
        fail "$block/$port reaches no lane cell"
      }
      lappend inputs [list $pin $port $loads]
      lappend input_loads {*}[lmap load $loads { get_full_name $load }]
    } elseif {$direction eq "output"} {
      set driver [leaf_pins [get_fanin -to $pin -pin_levels 1] output $block]
      if {[llength $driver] != 1} {
        fail "$block/$port has [llength $driver] lane drivers"
      }
      lappend outputs [list $pin $port [lindex $driver 0]]
    } else {
      fail "$block/$port is $direction"
    }
  }

  # Budget of a pin and side, from the last statement that names it
  set results {}
  set constant {}
  set unclocked {}
  set untimed {}
  foreach entry [concat $inputs $outputs] {
    lassign $entry pin port cells
    set direction [get_property $pin direction]
    set budget {}
    foreach record $lane_delays {
      lassign $record record_direction sides value reference objects
      if {$record_direction ne $direction} {
        continue
      }
      foreach object $objects {
        if {[lane_object_matches $object $direction $port $clock_ports]} {
          foreach side $sides {
            dict set budget $side $value
          }
        }
      }
    }
    foreach key [dict keys $overrides ${direction}_*] {
      dict set budget [string range $key [string length ${direction}_] end] [dict get $overrides $key]
    }
    set held 0
    foreach object $lane_constants {
      if {[lane_object_matches $object $direction $port $clock_ports]} {
        set held 1
      }
    }

    # Input: the earliest and latest arrival at the lane's cells
    if {$direction eq "input"} {
      set early {}
      set late {}
      set loose 0
      foreach cell $cells {
        lassign [clocked_times report_arrival $cell $lane_clock] cell_early cell_late cell_loose
        lappend early {*}$cell_early
        lappend late {*}$cell_late
        set loose [expr {$loose || $cell_loose}]
      }
      if {$loose} {
        lappend unclocked $port
      }
      if {$held} {
        if {[llength $late] > 0} {
          lappend over [list inf [format "%s/%s is held by the lane's constraints but timed at the top" $block $port]]
        }
        lappend constant $port
        continue
      }
      if {[llength $late] == 0} {
        lappend untimed $port
        continue
      }
      if {![dict exists $budget max] || ![dict exists $budget min]} {
        fail "$block/$port has no input budget in the lane constraints"
      }
      set use_max [expr {[tcl::mathfunc::max {*}$late] - $mean}]
      set use_min [expr {[tcl::mathfunc::min {*}$early] - $mean}]
      lappend results [list setup $port input $use_max [dict get $budget max] [expr {[dict get $budget max] - $use_max}]]
      lappend results [list hold $port input $use_min [dict get $budget min] [expr {$use_min - [dict get $budget min]}]]
      continue
    }

    # Output: every load of the lane's driver must lie at the top or
    # behind a lane input, so its required time is the top's alone.
    foreach load [leaf_pins [get_fanout -from $cells -pin_levels 1] input $block] {
      if {[get_full_name $load] ni $input_loads} {
        fail "$block/$port: its lane driver also feeds [get_full_name $load] inside the lane"
      }
    }
    lassign [clocked_times report_required $cells $lane_clock] early late loose
    if {$loose} {
      lappend unclocked $port
    }
    if {[llength $late] == 0} {
      lappend untimed $port
      continue
    }
    if {![dict exists $budget max] || ![dict exists $budget min]} {
      fail "$block/$port has no output budget in the lane constraints"
    }
    set need_max [expr {$lane_period - $setup_uncertainty + $mean - [tcl::mathfunc::min {*}$late]}]
    set need_min [expr {$mean + $hold_uncertainty - [tcl::mathfunc::max {*}$early]}]
    lappend results [list setup $port output $need_max [dict get $budget max] [expr {[dict get $budget max] - $need_max}]]
    lappend results [list hold $port output $need_min [dict get $budget min] [expr {$need_min - [dict get $budget min]}]]
  }

  # Worst pin of each check and direction, and every pin over budget
  puts [format "%-8s mean clock arrival %.3f ns over %d registers, %d pins compared" \
    $block $mean $count [expr {[llength $results] / 2}]]
  if {[llength $constant] > 0} {
    puts [format "%-8s held constant by the lane's mode: %s" $block [join $constant { }]]
  }
  if {[llength $untimed] > 0} {
    puts [format "%-8s no clocked time at the top: %s" $block [join $untimed { }]]
  }
  if {[llength $unclocked] > 0} {
    puts [format "%-8s also reached without a clock: %s" $block [join $unclocked { }]]
  }
  foreach check $checks {
    foreach direction {input output} {
      set ranked [lsort -real -index 5 [lsearch -all -inline -index 0 [lsearch -all -inline -index 2 $results $direction] $check]]
      if {[llength $ranked] == 0} {
        continue
      }
      lassign [lindex $ranked 0] - port - top limit margin
      puts [format "%-8s %-6s budget %-7s worst %-18s top %8.3f ns  budget %7.3f ns  margin %7.3f ns" \
        $block $check $direction $port $top $limit $margin]
      if {![dict exists $budget_worst $check] || $margin < [lindex [dict get $budget_worst $check] 0]} {
        dict set budget_worst $check [list $margin $block/$port]
      }
      foreach result $ranked {
        lassign $result - port - top limit margin
        if {$margin < 0} {
          lappend over [list [expr {-$margin}] [format "%s/%s %s %.3f ns over" $block $port $check [expr {-$margin}]]]
        }
      }
    }
  }
}

foreach check $checks {
  if {![dict exists $budget_worst $check]} {
    fail "no lane pin compared for $check"
  }
  lappend figures [format "%s budget %.3f ns" $check [lindex [dict get $budget_worst $check] 0]]
}
if {[llength $over] > 0} {
  set over [lmap item [lsort -real -decreasing -index 0 $over] { lindex $item 1 }]
  puts [join $over "\n"]
  lappend failures "lane budgets exceeded at [llength $over] pins, worst [lindex $over 0]"
}
