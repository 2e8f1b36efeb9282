# ---------------------------------------------------------------------
# macro_pins.tcl
# Slack and slew at the SRAM control pins
# ---------------------------------------------------------------------

set script_label "macro pins"
source [file join [file dirname [info script]] script_setup.tcl]

# =====================================================================
# Layout and timing views
# =====================================================================
set layout [readable [setting PINS_LAYOUT]]
set mode   [setting PINS_MODE]
set corner [setting PINS_CORNER]
set names  [setting PINS_NAMES]

read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $layout"
}
set dbu [$block getDbUnitsPerMicron]

set libraries [setting PINS_LIBS]
foreach library $libraries {
  read_liberty [readable $library]
}
read_spef [readable [setting PINS_SPEF]]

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

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [readable [setting PINS_SDC]]
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  fail "the constraints define no clock"
}

# =====================================================================
# Slew limits from the macros' Liberty
# =====================================================================
# The limit is the max_transition of the pin in the cell's Liberty, or
# the library's default_max_transition where the pin states none.
# PINS_LIMIT_OVERRIDE replaces it for a run, to see the check fail.
set limit_override ""
if {[info exists ::env(PINS_LIMIT_OVERRIDE)]} {
  set limit_override [string trim $::env(PINS_LIMIT_OVERRIDE)]
}

proc liberty_limit {master name} {
  if {[info exists ::liberty_limits($master,$name)]} {
    return $::liberty_limits($master,$name)
  }
  foreach library $::libraries {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {![regexp -indices "\\ycell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text cell_start]} {
      continue
    }
    set library_default ""
    regexp {default_max_transition\s*:\s*"?([-0-9.eE+]+)"?} $text -> library_default
    set cell_text [string range $text [lindex $cell_start 1] end]
    if {[regexp -indices {\ycell\s*\(} $cell_text next_cell]} {
      set cell_text [string range $cell_text 0 [lindex $next_cell 0]]
    }
    if {![regexp -indices "\\ypin\\s*\\(\\s*\"?$name\"?\\s*\\)" $cell_text pin_start]} {
      fail "no pin $name in cell $master of [file tail $library]"
    }
    set pin_text [string range $cell_text [lindex $pin_start 1] end]
    if {[regexp -indices {\y(pin|bus)\s*\(} $pin_text next_pin]} {
      set pin_text [string range $pin_text 0 [lindex $next_pin 0]]
    }
    set limit $library_default
    regexp {\ymax_transition\s*:\s*"?([-0-9.eE+]+)"?} $pin_text -> limit
    if {![string is double -strict $limit]} {
      fail "no max_transition for $master/$name in [file tail $library]"
    }
    set ::liberty_limits($master,$name) $limit
    return $limit
  }
  fail "no Liberty of $master among PINS_LIBS"
}

# =====================================================================
# Macros
# =====================================================================
# SRAM instances by master
set masters [setting PINS_MASTERS]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $masters} {
    lappend macros [list [$inst getName] $inst $master]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set expected [setting PINS_MACRO_COUNT]
if {[llength $macros] != $expected} {
  fail "[llength $macros] macros of $masters in the layout, $expected expected"
}

# =====================================================================
# Pins
# =====================================================================
set columns {macro master pin layer x_um y_um slack_ns slew_ns limit_ns driver driver_master
             drive_kohm input_slew_ns fanout length_um wire_pf load_pf start start_master cells}
set widths  {38 31 5 6 8 8 8 7 8 36 20 10 13 6 9 7 7 46 16 5}
set rows {}
set failures {}
set worst [dict create]

foreach macro $macros {
  lassign $macro macro_name inst master
  set display [string map {\\ {}} $macro_name]
  foreach name $names {
    set row [dict create macro $display master $master pin $name]
    foreach column [lrange $columns 3 end] {
      dict set row $column -
    }

    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      lappend failures "no pin $name on $display"
      lappend rows $row
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {$mpin ne ""} {
      dict set row layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    }
    set box [$iterm getBBox]
    dict set row x_um [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    dict set row y_um [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

    set net [$iterm getNet]
    set pin [get_pins -quiet $macro_name/$name]
    if {$net eq "NULL" || $pin eq "" || [get_nets -quiet -of_objects $pin] eq ""} {
      lappend failures "$display/$name unconnected"
      lappend rows $row
      continue
    }

    # Slew and limit
    set slew  [get_property $pin slew_max]
    set limit [liberty_limit $master $name]
    if {$limit_override ne ""} {
      set limit $limit_override
    }
    dict set row slew_ns  [format %.3f $slew]
    dict set row limit_ns $limit
    if {$slew > $limit} {
      lappend failures [format "slew %.3f ns over %s ns at %s/%s" $slew $limit $display $name]
    }

    # Driving net
    set sta_net [get_nets -of_objects $pin]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set row length_um [format %.1f [expr {double([$wire getLength]) / $dbu}]]
    } else {
      dict set row length_um 0.0
    }
    dict set row wire_pf [format %.4f [get_property $sta_net wire_capacitance]]
    dict set row load_pf [format %.4f [get_property $sta_net capacitance]]
    dict set row fanout [llength [get_pins -quiet -of_objects $sta_net -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    set driver_cell ""
    if {[llength $driver] == 1} {
      set driver_cell [get_cells -of_objects $driver]
      dict set row driver [get_full_name $driver_cell]
      dict set row driver_master [get_property $driver_cell ref_name]
      dict set row drive_kohm [format %.3f [get_property [get_property $driver liberty_port] drive_resistance]]
    } else {
      lappend failures "$display/$name has [llength $driver] drivers"
    }

    # Worst setup path
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      lappend failures "no setup path to $display/$name"
      lappend rows $row
      continue
    }
    set slack [get_property $path slack]
    dict set row slack_ns [format %.3f $slack]
    if {$slack < 0} {
      lappend failures [format "setup slack %.3f ns at %s/%s" $slack $display $name]
    }
    set start [get_property $path startpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    if {$start_cell ne ""} {
      dict set row start [get_full_name $start_cell]
      dict set row start_master [get_property $start_cell ref_name]
    } else {
      dict set row start [get_full_name $start]
      dict set row start_master port
    }
    set macro_cell [get_full_name [get_cells -of_objects $pin]]
    set between {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $point_pin]
      if {$cell eq ""} {
        continue
      }
      set cell_name [get_full_name $cell]
      if {$cell_name ne [dict get $row start] && $cell_name ne $macro_cell} {
        lappend between $cell_name
      }
      if {$cell_name eq [dict get $row driver] && [get_property $point_pin direction] eq "input"} {
        dict set row input_slew_ns [format %.3f [get_property $point_pin slew_max]]
      }
    }
    dict set row cells [llength [lsort -unique $between]]

    # A register that drives the pin is timed from its clock pin
    if {[dict get $row input_slew_ns] eq "-" && $driver_cell ne ""} {
      foreach clock_pin [get_pins -quiet -of_objects $driver_cell -filter "is_register_clock == 1"] {
        dict set row input_slew_ns [format %.3f [get_property $clock_pin slew_max]]
      }
    }

    # Worst of each pin kind
    foreach {figure value better} [list slack $slack min slew $slew max] {
      set key $name,$figure
      if {![dict exists $worst $key] ||
          ($better eq "min" && $value < [lindex [dict get $worst $key] 0]) ||
          ($better eq "max" && $value > [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $value $display]
      }
    }
    lappend rows $row
  }
}

# =====================================================================
# Table
# =====================================================================
set table [setting PINS_TABLE]
file mkdir [file dirname $table]
set handle [open $table w]
set line {}
foreach column $columns width $widths {
  append line [format "%-${width}s " $column]
}
puts $handle [string trimright $line]
foreach row $rows {
  set line {}
  foreach column $columns width $widths {
    append line [format "%-${width}s " [dict get $row $column]]
  }
  puts $handle [string trimright $line]
}
close $handle

# The table is read back, so a file that was not written whole fails.
set handle [open [readable $table]]
set written [llength [lrange [split [string trim [read $handle]] "\n"] 1 end]]
close $handle
set pin_count [expr {[llength $macros] * [llength $names]}]
if {$written != $pin_count} {
  fail "$written rows in $table, $pin_count expected"
}
puts "table: $written rows in $table"

set figures [list "[llength $macros] macros" "$pin_count pins"]
foreach name $names {
  if {![dict exists $worst $name,slack]} {
    puts [format "%-6s no pin timed" $name]
    continue
  }
  lassign [dict get $worst $name,slack] slack slack_macro
  lassign [dict get $worst $name,slew] slew slew_macro
  puts [format "%-6s %-4s %-4s worst slack %6.3f ns at %-40s worst slew %5.3f ns at %s" \
          $name $mode $corner $slack $slack_macro $slew $slew_macro]
  lappend figures [format "%s slack %.3f slew %.3f ns" $name $slack $slew]
}

if {[llength $failures] > 0} {
  puts [join [lrange $failures 0 20] "\n"]
  fail "[llength $failures] problems, first [lindex $failures 0]"
}
puts "macro pins: [join $figures {, }], PASS"
exit 0
