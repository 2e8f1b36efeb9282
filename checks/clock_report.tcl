# ---------------------------------------------------------------------
# clock_report.tcl
# Utilization, clock latency, skew and clock slew
# ---------------------------------------------------------------------

proc fail {message} {
  puts "clock report: FAIL: $message"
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
  if {abs($utilization - $target) > $tolerance} {
    fail [format "starting utilization %.2f %% is more than %s points from the target of %s %%" \
            $utilization $tolerance $target]
  }
  puts "clock report: PASS"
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
# Only the rise to rise pair is read, because every register of the
# design captures on the rising edge.
with_output_to_variable latency_text {report_clock_latency -digits 3}
puts $latency_text
set found 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set text [string range $latency_text [string first "Clock $name" $latency_text] end]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n\s*([-0-9.]+)\s+skew} $text \
          -> early late skew]} {
    fail "latency report of clock $name not understood"
  }
  puts [format "%-10s %-6s %-6s insertion %.3f to %.3f ns, skew %.3f ns" $name $mode $corner $early $late $skew]
  incr found
}
if {$found == 0} {
  fail "no clock latency reported"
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
  if {[regexp {^\s*set_max_transition\s+([0-9.eE+-]+)\s.*-clock_path} $line -> value]} {
    set limit $value
  }
}
if {$limit eq ""} {
  puts "clock slew: no set_max_transition -clock_path in [file tail $sdc], not judged"
  puts "clock report: PASS"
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
  fail "[llength $over] clock tree pins over $limit ns in $mode at $corner"
}
puts "clock report: PASS"
exit 0
