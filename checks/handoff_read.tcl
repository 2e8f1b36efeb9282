# ---------------------------------------------------------------------
# handoff_read.tcl
# Hand-off constraints read against the hand-off views
# ---------------------------------------------------------------------

set script_label "handoff read"
source [file join [file dirname [info script]] script_setup.tcl]

# =====================================================================
# Views
# =====================================================================
set top     [setting HANDOFF_TOP]
set corners [setting HANDOFF_CORNERS]
set constraints [readable [setting HANDOFF_SDC]]

define_corners {*}$corners
foreach corner $corners {
  foreach library [setting HANDOFF_LIBS_$corner] {
    read_liberty -corner $corner [readable $library]
  }
}
foreach netlist [setting HANDOFF_NETLIST] {
  read_verilog [readable $netlist]
}
link_design $top

foreach corner $corners {
  read_spef -corner $corner [readable [setting HANDOFF_SPEF_$corner]]
}

# =====================================================================
# Message capture
# =====================================================================
# Only messages that the capture holds are judged, so a lookup that
# must warn first shows that the timer's warnings reach it at all.
set probe ""
with_output_to_variable probe {get_ports handoff_read_probe}
if {![regexp -nocase {warning} $probe]} {
  fail "the timer's warnings are not captured, so the read can't be judged"
}

# =====================================================================
# Constraints
# =====================================================================
# Each command is echoed before it runs, so a message is attributed to
# the line of the last command echoed ahead of it.
set channel [open $constraints r]
set lines [split [read $channel] "\n"]
close $channel

set echoed ""
set status [catch {with_output_to_variable echoed [list read_sdc -echo $constraints]} error]

set problems {}
set next 0
set current 0
foreach text [split $echoed "\n"] {
  if {[regexp {^\s*$} $text]} {
    continue
  }
  if {[regexp -nocase {^\s*\[?(warning|error)} $text]} {
    lappend problems "[file tail $constraints] line $current: [string trim $text]"
    continue
  }
  for {set index $next} {$index < [llength $lines]} {incr index} {
    if {[string trim [lindex $lines $index]] eq [string trim $text]} {
      set current [expr {$index + 1}]
      set next [expr {$index + 1}]
      break
    }
  }
}
if {$status} {
  lappend problems [string trim $error]
}

# A read that stops early without a message would leave the rest of the
# file unread, so the echo must reach the last command.
set last 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [string trim [lindex $lines $index]]
  if {$line ne "" && ![string match #* $line]} {
    set last [expr {$index + 1}]
  }
}
if {[llength $problems] == 0 && $current < $last} {
  lappend problems "[file tail $constraints] read up to line $current of $last"
}

if {[llength $problems] > 0} {
  puts [join $problems "\n"]
  set count [llength $problems]
  fail "$count [expr {$count == 1 ? "message" : "messages"}], first [lindex $problems 0]"
}

if {[llength [all_clocks]] == 0} {
  fail "[file tail $constraints] defines no clock"
}

# =====================================================================
# Figures for comparison
# =====================================================================
# Printed so that the views can be compared with sign-off, not judged.
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "timing: worst setup %.3f ns, worst hold %.3f ns over %s" $setup $hold [join $corners { }]]

puts "handoff read: $top [file tail $constraints], [llength [all_clocks]] clocks, no message, PASS"
exit 0
