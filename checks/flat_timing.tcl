# ---------------------------------------------------------------------
# flat_timing.tcl
# Flat timing across both levels of the hierarchy
# ---------------------------------------------------------------------

set script_label "flat timing"
source [file join [file dirname [info script]] script_setup.tcl]

# =====================================================================
# Netlists
# =====================================================================
set top    [setting FLAT_TOP]
set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set checks [setting FLAT_CHECKS]

foreach library [setting FLAT_LIBS] {
  read_liberty [readable $library]
}
foreach netlist [setting FLAT_NETLISTS] {
  read_verilog [readable $netlist]
}
link_design $top

set blocks {}
if {[info exists ::env(FLAT_BLOCKS)]} {
  set blocks $::env(FLAT_BLOCKS)
}
foreach block $blocks {
  set cell [get_cells -quiet $block]
  if {$cell eq ""} {
    fail "no instance $block in $top"
  }
  if {![get_property $cell is_hierarchical]} {
    fail "$block is a leaf cell, so its netlist was not read"
  }
}

# =====================================================================
# Parasitics
# =====================================================================
read_spef [readable [setting FLAT_SPEF]]
if {[llength $blocks] > 0} {
  set block_spef [readable [setting FLAT_BLOCK_SPEF]]
  foreach block $blocks {
    read_spef -path $block $block_spef
  }
}

# A driver whose net has no load carries no wire, so extraction leaves it
# out. Such drivers are listed and do not fail the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "annotation report not understood"
}
set missing {}
set unloaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set loads {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0} {
    lappend unloaded $name
  } else {
    lappend missing $name
  }
}
puts "parasitics: $unannotated drivers unannotated, $partial in part, [llength $unloaded] of them without load"
if {[llength $unloaded] > 0} {
  puts "drivers without load: [join [lsort -dictionary $unloaded] { }]"
}
if {[llength $missing] > 0} {
  puts [join [lrange $missing 0 20] "\n"]
  fail "[llength $missing] loaded drivers without parasitics"
}

# =====================================================================
# Constraints of the mode
# =====================================================================
# The lane's SDC takes its mode from SIGNOFF_MODE. The tree is built, so
# port budgets count from the registers' mean clock arrival.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [readable [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] == 0} {
  fail "the constraints define no clock"
}

# A lane clock pin or port left out of the constraints would drop paths
# without a word, so every register must be clocked and every endpoint
# constrained.
with_output_to_variable setup_text {
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -multiple_clock -generated_clocks
}
if {[string trim $setup_text] ne ""} {
  puts [join [lrange [split $setup_text "\n"] 0 20] "\n"]
  fail "the constraints leave registers unclocked or endpoints unconstrained"
}

# =====================================================================
# Slack
# =====================================================================
proc worst_path {side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    return "no path"
  }
  format "%.3f ns from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set failures {}
set figures {}
foreach check $checks {
  switch -- $check {
    setup   { set side max }
    hold    { set side min }
    default { fail "unknown check $check" }
  }
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {abs($worst) > 1e6} {
    fail "$check finds no constrained path"
  }
  puts [format "%-6s %-6s %-6s worst %8.3f ns   total %10.3f ns" $check $mode $corner $worst $total]
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -digits 3 -fields {slew capacitance}
  lappend figures [format "%s %.3f ns" $check $worst]
  if {$worst < 0} {
    lappend failures [format "negative %s slack %s, total %.3f ns" $check [worst_path $side] $total]
  }
}

# =====================================================================
# Lane placements
# =====================================================================
# Each placement of the lane is timed with the one constraint set of the
# top, so its worst paths to its registers and across its pins are listed
# apart.
if {[llength $blocks] > 0} {
  set endpoints [concat [all_registers -data_pins] [all_registers -async_pins]]
}
foreach block $blocks {
  set inside {}
  foreach pin $endpoints {
    if {[string match $block/* [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    puts [format "%-8s %-6s to registers  %s" $block $check [worst_path $side -to $inside]]
    puts [format "%-8s %-6s across pins   %s" $block $check [worst_path $side -through [get_pins $block/*]]]
  }
}

# Each lane pin against the lane's own budgets
if {[llength $blocks] > 0} {
  source [file join [file dirname [info script]] lane_budgets.tcl]
}

if {[llength $failures] > 0} {
  fail [join $failures {, }]
}
puts "flat timing: [join $figures {, }], PASS"
exit 0
