# ---------------------------------------------------------------------
# clock_report.tcl
# Utilization, clock latency, skew and clock slew
# ---------------------------------------------------------------------

set script_label "clock report"
source [file join [file dirname [info script]] script_setup.tcl]

# =====================================================================
# Layout
# =====================================================================
set stage  [setting CLOCK_STAGE]
set layout [readable [setting CLOCK_LAYOUT]]

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef [setting CLOCK_LEFS] {
    read_lef [readable $lef]
  }
  read_def $layout
}

# =====================================================================
# Utilization
# =====================================================================
# Cell area over the core, with SRAMs and lane outlines at full size.
# Fill, decap and tap cells are not counted.
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $layout"
}
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[string match -nocase *decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match BLOCK* $type]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0} {
  fail "core area is zero"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "%-22s %12s" "layout" [file tail $layout]]
puts [format "%-22s %12d" "standard cells" $cells]
puts [format "%-22s %12.1f um2" "standard cell area" $cell_area]
puts [format "%-22s %12.1f um2" "macro and block area" $macro_area]
puts [format "%-22s %12.1f um2" "core area" $core_area]
puts [format "%-22s %12.2f %%" "$stage utilization" $utilization]

if {$stage eq "start"} {
  set target    [setting CLOCK_START_TARGET]
  set tolerance [setting CLOCK_START_TOLERANCE]
  # The outline was fixed at the RTL freeze of release 1.0 from the
  # target, so a later, smaller netlist only has to fit it.
  if {$utilization - $target > $tolerance} {
    fail [format "starting utilization %.2f %% is more than %s points over the target of %s %%" \
            $utilization $tolerance $target]
  }
  puts [format "clock report: starting utilization %.2f %%, outline frozen at %s %%, at most %s over, PASS" \
          $utilization $target $tolerance]
  exit 0
}
if {$stage ne "final"} {
  fail "unknown stage $stage"
}

# =====================================================================
# Timing of the corner and mode
# =====================================================================
set corner [setting CLOCK_CORNER]
set mode   [setting CLOCK_MODE]
foreach library [setting CLOCK_LIBS] {
  read_liberty [readable $library]
}
read_spef [readable [setting CLOCK_SPEF]]

# The parasitics must belong to this layout. A driver without load has no
# wire and is left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    continue
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
    }
  }
}
puts "parasitics: $missing loaded drivers unannotated"
if {$missing > 0} {
  fail "$missing loaded drivers without parasitics, so the parasitics are not of this layout"
}

set sdc [readable [setting CLOCK_SDC]]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] == 0} {
  fail "the constraints define no clock"
}

# =====================================================================
# Insertion delay and skew
# =====================================================================
# The arrival of the rising edge is read at every clock pin of a register,
# memory or block. Memories take the clock about 1 ns ahead of the bank
# registers and a block adds its own tree inside, so each kind is reported
# apart and only the level's own registers give the skew. The earliest
# arrival carries the early derate and the latest the late one.
report_clock_latency -digits 3

set figures [list [format "utilization %.2f %%" $utilization]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set group registers
    if {[[ord::get_db] findMaster $master] ne "NULL" && [[[ord::get_db] findMaster $master] isBlock]} {
      set group $master
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $early $late [get_full_name $pin] [get_full_name $pin]]
    }
    lassign [dict get $groups $group] count lowest highest first last
    if {$early < $lowest} {
      set lowest $early
      set first [get_full_name $pin]
    }
    if {$late > $highest} {
      set highest $late
      set last [get_full_name $pin]
    }
    dict set groups $group [list [incr count] $lowest $highest $first $last]
  }
  if {![dict exists $groups registers]} {
    fail "clock $name reaches no register"
  }

  dict for {group values} $groups {
    lassign $values count lowest highest first last
    puts [format "%-10s %-6s %-6s %-34s %6d pins  insertion %6.3f to %6.3f ns  spread %6.3f ns" \
            $name $mode $corner $group $count $lowest $highest [expr {$highest - $lowest}]]
    puts [format "%-10s earliest at %s, latest at %s" "" $first $last]
  }
  lassign [dict get $groups registers] count lowest highest
  lappend figures [format "%s registers insertion %.3f to %.3f ns, skew %.3f ns" \
                     $name $lowest $highest [expr {$highest - $lowest}]]
  dict for {group values} $groups {
    if {$group ne "registers"} {
      lassign $values count lowest highest
      lappend figures [format "%s %.3f to %.3f ns" $group $lowest $highest]
    }
  }
}

# Gated and ungated registers
# A gate takes its clock ahead of the ungated registers by its own delay
# and its sub-tree's insertion, so both kinds must arrive together and
# keep the mean arrival that the port budgets count from. A register is
# gated when its clock pin traces back through buffers and inverters to
# a clock gate cell.
proc clock_source_kind {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set seen 0
  while {$net ne "" && $seen < 64} {
    set name [get_full_name $net]
    if {[info exists ::clock_net_kind($name)]} {
      return $::clock_net_kind($name)
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set ::clock_net_kind($name) ungated
      return ungated
    }
    set master [get_property [get_cells -of_objects [lindex $driver 0]] ref_name]
    if {[string match *lgcp* $master]} {
      set ::clock_net_kind($name) gated
      return gated
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      fail "clock pin [get_full_name $pin] traces back to $master"
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects [lindex $driver 0]] -filter "direction == input"]
    set net [get_nets -quiet -of_objects [lindex $inputs 0]]
    incr seen
  }
  fail "clock pin [get_full_name $pin] has no traceable source"
}

foreach clock [all_clocks] {
  set kinds [dict create gated {0 {} {} 0.0} ungated {0 {} {} 0.0}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && ([$master isBlock] || [string match RM_* [$master getName]])} {
      continue
    }
    set kind  [clock_source_kind $pin]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lassign [dict get $kinds $kind] count lowest highest total
    if {$lowest eq "" || $early < $lowest} {
      set lowest $early
    }
    if {$highest eq "" || $late > $highest} {
      set highest $late
    }
    dict set kinds $kind [list [incr count] $lowest $highest [expr {$total + $late}]]
  }
  set all_count 0
  set all_total 0.0
  dict for {kind values} $kinds {
    lassign $values count lowest highest total
    if {$count == 0} {
      puts [format "%-10s %-6s %-6s %-8s registers      0 pins" [get_name $clock] $mode $corner $kind]
      continue
    }
    incr all_count $count
    set all_total [expr {$all_total + $total}]
    puts [format "%-10s %-6s %-6s %-8s registers %6d pins  insertion %6.3f to %6.3f ns  mean %6.3f ns" \
            [get_name $clock] $mode $corner $kind $count $lowest $highest [expr {$total / $count}]]
    lappend figures [format "%s %s registers %d, mean %.3f ns" [get_name $clock] $kind $count [expr {$total / $count}]]
  }
  if {$all_count > 0} {
    puts [format "%-10s %-6s %-6s all      registers %6d pins  mean late arrival %6.3f ns" \
            [get_name $clock] $mode $corner $all_count [expr {$all_total / $all_count}]]
  }
}

# SRAM clock lead
# Each SRAM takes its clock ahead of the registers that drive its inputs
# and of those that capture its outputs. The lead is read against both
# groups, through their gates, as the mean register arrival less the
# macro's clock arrival.
set macro_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_* [get_property $cell ref_name]]} {
    dict set macro_clock_pins [get_full_name $cell] $pin
  }
}
foreach macro [get_cells -quiet -filter "ref_name =~ RM_*"] {
  if {![dict exists $macro_clock_pins [get_full_name $macro]]} {
    fail "no clock pin on SRAM [get_full_name $macro]"
  }
  set macro_arrival [get_property [dict get $macro_clock_pins [get_full_name $macro]] arrival_max_rise]
  set inputs  [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set request {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property -quiet $start is_clock] == 1 || [sta::is_clock $start]} {
      lappend request $start
    }
  }
  set capture {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $end]
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      lappend capture $pin
    }
  }
  set line [format "sram lead %-6s %-6s %-40s clock %6.3f ns" $mode $corner [get_full_name $macro] $macro_arrival]
  foreach {label pins} [list request $request capture $capture] {
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
      append line "  $label none"
      continue
    }
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $pins]}]
    append line [format "  %s %d pins lead %6.3f ns" $label [llength $pins] [expr {$mean - $macro_arrival}]]
  }
  puts $line
}

# Skew of the tree alone
# The tree builder bounds the skew without derates, so the level's own
# registers are read again with the derates taken off. Slews keep their
# values, since derates scale delays only.
unset_timing_derate
foreach clock [all_clocks] {
  set lowest  ""
  set highest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$lowest eq "" || $early < $lowest} {
      set lowest $early
    }
    if {$highest eq "" || $late > $highest} {
      set highest $late
    }
  }
  puts [format "%-10s %-6s %-6s registers without derates  insertion %6.3f to %6.3f ns  spread %6.3f ns" \
          [get_name $clock] $mode $corner $lowest $highest [expr {$highest - $lowest}]]
  lappend figures [format "%s registers skew without derates %.3f ns" \
                     [get_name $clock] [expr {$highest - $lowest}]]
}

# =====================================================================
# Clock path slew
# =====================================================================
# Judged only where the constraints limit it with -clock_path.
set handle [open $sdc]
set constraints [read $handle]
close $handle
set limit ""
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
    continue
  }
  set value ""
  foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    fail "clock slew limit not understood: [string trim $line]"
  }
  if {$limit eq "" || $value < $limit} {
    set limit $value
  }
}
if {$limit eq ""} {
  puts "clock slew: no set_max_transition -clock_path in [file tail $sdc], not judged"
  puts "clock report: [join $figures {, }], clock slew not limited by [file tail $sdc], PASS"
  exit 0
}

set tree_pins 0
set worst_slew 0.0
set worst_pin ""
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr tree_pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [format "%s %.3f" [get_full_name $pin] $slew]
  }
}
if {$tree_pins == 0} {
  fail "no clock tree pins found"
}
puts [format "clock slew %-6s %-6s %d pins, worst %.3f ns at %s, limit %s ns" \
        $mode $corner $tree_pins $worst_slew $worst_pin $limit]
if {[llength $over] > 0} {
  puts [join [lrange $over 0 20] "\n"]
  fail [format "%d clock tree pins over %s ns, worst %.3f ns at %s" [llength $over] $limit $worst_slew $worst_pin]
}
lappend figures [format "clock slew %.3f ns at worst over %d pins, limit %s ns" $worst_slew $tree_pins $limit]
puts "clock report: [join $figures {, }], PASS"
exit 0
