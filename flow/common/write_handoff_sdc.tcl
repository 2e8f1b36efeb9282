# ---------------------------------------------------------------------
# write_handoff_sdc.tcl
# Hand-off constraints and port budgets of one mode
# ---------------------------------------------------------------------

set script_label "handoff sdc"
source [file join [file dirname [info script]] .. .. checks script_setup.tcl]

# =====================================================================
# Views of every corner
# =====================================================================
set top     [setting HANDOFF_TOP]
set mode    [setting HANDOFF_MODE]
set corners [setting HANDOFF_CORNERS]

define_corners {*}$corners
foreach corner $corners {
  foreach library [setting HANDOFF_LIBS_$corner] {
    read_liberty -corner $corner [readable $library]
  }
}
read_verilog [readable [setting HANDOFF_NETLIST]]
link_design $top

foreach corner $corners {
  read_spef -corner $corner [readable [setting HANDOFF_SPEF_$corner]]
}

# =====================================================================
# Working constraints
# =====================================================================
# The lane's constraints take their mode from SIGNOFF_MODE. Without
# VIEW_CORNER both levels keep their driving cell, as sign-off times
# them. The tree is built, so the port budgets count from the reference
# pin that the mean clock arrival over all corners of this session gives.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(VIEW_CORNER)
set ::clock_tree_built 1
read_sdc [readable [setting HANDOFF_SDC]]
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] == 0} {
  fail "the constraints define no clock"
}
if {[info commands mean_clock_arrival] eq ""} {
  fail "the constraints did not define mean_clock_arrival"
}

set sdc_file [setting HANDOFF_OUT]
write_sdc -no_timestamp -digits 4 $sdc_file

# =====================================================================
# Port delays as written
# =====================================================================
# The budgets are taken from the file just written, so they are the
# resolved figures. The writer continues long commands on a second line,
# which is joined first. A port delay, bound or constant of any other
# form fails.
set number {-?[0-9.]+}
set delay_form "^set_(input|output)_delay ($number) -clock \\\[get_clocks \\{(\\S+)\\}\\\] -(min|max) -add_delay(?: -reference_pin \\\[get_pins \\{(\\S+)\\}\\\])? \\\[get_ports \\{(\\S+)\\}\\\]$"
set bound_form "^set_max_delay -ignore_clock_latency -(from|to) \\\[get_ports \\{(\\S+)\\}\\\] ($number)$"
set case_form "^set_case_analysis (0|1) \\\[get_ports \\{(\\S+)\\}\\\]$"

set channel [open $sdc_file r]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text { } text

set delays {}
set bounds {}
set cases {}
set references {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp $delay_form $line -> direction value clock side reference port]} {
      fail "delay line not understood: $line"
    }
    if {$reference eq ""} {
      set reference none
    }
    dict set delays $port direction $direction
    dict set delays $port clock $clock
    dict set delays $port $side $value
    dict set references $clock $reference 1
  } elseif {[regexp {^set_max_delay .*get_ports} $line]} {
    if {![regexp $bound_form $line -> side port value]} {
      fail "maximum delay line not understood: $line"
    }
    dict set bounds $port [list $side $value]
  } elseif {[regexp {^set_case_analysis .*get_ports} $line]} {
    if {![regexp $case_form $line -> value port]} {
      fail "case analysis line not understood: $line"
    }
    dict set cases $port $value
  }
}

if {[dict size $delays] == 0} {
  fail "the written constraints hold no port delay"
}

# A constraint on an object that the netlist lacks is left out of the
# written file, so every port must keep a delay, a bound or a constant.
set loose {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $delays $name] && ![dict exists $bounds $name] && ![dict exists $cases $name]} {
    lappend loose $name
  }
}
if {[llength $loose] > 0} {
  set count [llength $loose]
  fail "$count [expr {$count == 1 ? "port has" : "ports have"}] no delay in the written constraints, first [lindex $loose 0]"
}

# =====================================================================
# Ports grouped by bus
# =====================================================================
# Bits of one bus with equal figures are joined into runs of adjacent
# indices, so a bus whose bits differ shows one row for each run.
proc port_base {port} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index]} {
    return [list $base $index]
  }
  return [list $port ""]
}

set groups {}
foreach port [lsort -dictionary [dict keys $delays]] {
  lassign [port_base $port] base index
  set figures [dict get $delays $port]
  foreach side {min max} {
    if {![dict exists $figures $side]} {
      fail "$port has no -$side delay"
    }
  }
  set key [list $base [dict get $figures direction] [dict get $figures clock] \
             [dict get $figures min] [dict get $figures max]]
  dict lappend groups $key $index
}

set rows {}
dict for {key indices} $groups {
  lassign $key base direction clock low high
  if {[lindex $indices 0] eq ""} {
    lappend rows [list $base 1 $direction $clock $low $high]
    continue
  }
  set indices [lsort -integer -decreasing $indices]
  set first [lindex $indices 0]
  set last $first
  foreach index [lrange $indices 1 end] {
    if {$index != $last - 1} {
      lappend rows [list "$base\[$first:$last\]" [expr {$first - $last + 1}] $direction $clock $low $high]
      set first $index
    }
    set last $index
  }
  lappend rows [list "$base\[$first:$last\]" [expr {$first - $last + 1}] $direction $clock $low $high]
}

# =====================================================================
# Clock arrival at each corner
# =====================================================================
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r ($::number):($::number)" $text -> early late]} {
    fail "arrival of $clock at $pin not understood: [string trim $text]"
  }
  expr {($early + $late) / 2}
}

# =====================================================================
# Budget file
# =====================================================================
set output [open [setting HANDOFF_BUDGETS] w]
puts $output "$top port budgets, mode $mode"
puts $output ""
puts $output "Port delays count from the clock arrival at the reference pin, the"
puts $output "register clock pin nearest the mean arrival at every corner."
puts $output ""
puts $output [format "%-6s %-6s %10s %10s  %s" clock corner "mean ns" "pin ns" "reference pin"]
dict for {clock pins} $references {
  foreach reference [dict keys $pins] {
    foreach corner $corners {
      set mean [mean_clock_arrival $clock $corner]
      if {$reference eq "none"} {
        set at "-"
      } else {
        set at [format %.3f [pin_arrival $reference $clock $corner]]
      }
      puts $output [format "%-6s %-6s %10.3f %10s  %s" $clock $corner $mean $at $reference]
    }
  }
}
puts $output ""
puts $output [format "%-24s %5s %-9s %-6s %8s %8s" port bits direction clock "min ns" "max ns"]
foreach row $rows {
  puts $output [format "%-24s %5d %-9s %-6s %8.3f %8.3f" {*}$row]
}
if {[dict size $bounds] > 0} {
  puts $output ""
  puts $output "Ports bounded by a maximum delay without clock latency"
  puts $output ""
  puts $output [format "%-24s %-5s %8s" port path "max ns"]
  dict for {port bound} $bounds {
    lassign $bound side value
    puts $output [format "%-24s %-5s %8.3f" $port $side $value]
  }
}
close $output

puts "handoff sdc: $top $mode, [dict size $delays] ports in [llength $rows] groups, PASS"
exit 0
