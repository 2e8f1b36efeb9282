# ---------------------------------------------------------------------
# flat_timing.tcl
# Flat timing across both levels of the hierarchy
# ---------------------------------------------------------------------

proc fail {message} {
  puts "flat timing: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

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

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "annotation report not understood"
}
puts "parasitics: $unannotated drivers unannotated, $partial in part"
if {$unannotated + $partial > 0} {
  with_output_to_variable missing {report_parasitic_annotation -report_unannotated}
  puts [join [lrange [split $missing "\n"] 0 20] "\n"]
  fail "drivers without parasitics"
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
set failures {}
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
  report_checks -path_delay $side -group_path_count 3 -digits 3 -fields {slew capacitance}
  if {$worst < 0} {
    lappend failures "$check $worst ns"
  }
}

if {[llength $failures] > 0} {
  fail "negative slack in $mode at $corner: [join $failures {, }]"
}
puts "flat timing: PASS"
exit 0
