# ---------------------------------------------------------------------
# sram_clock.tcl
# SRAM clock pins taken ahead of their bank registers
# ---------------------------------------------------------------------

# The SRAM read binds, and its inputs need up to 1.05 ns of hold. Each
# SRAM clock pin is moved from its leaf of the tree to the branch whose
# arrival, with a buffer of its own, comes SRAM_CLOCK_LEAD ahead of the
# registers that capture the read.
set lead   $::env(SRAM_CLOCK_LEAD)
set block  [ord::get_db_block]
set buffer sg13g2_buf_8
set fanout_limit 8

# Late arrival of the rising clock at a pin, slow corner
proc ::sram_arrival {pin} {
  sta::with_output_to_variable text {
    report_arrival -scene slow -digits 4 [get_pins $pin]
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return $late
}

proc ::sram_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latest clock arrival over the level's own registers, lowest and highest
proc ::sram_register_spread {} {
  set lowest ""
  set highest ""
  foreach pin [all_registers -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$lowest eq "" || $late < $lowest} {
      set lowest $late
    }
    if {$highest eq "" || $late > $highest} {
      set highest $late
    }
  }
  return [list $lowest $highest]
}

lassign [::sram_register_spread] lowest highest
puts [format "sram clock: registers %.3f to %.3f ns before the edit" $lowest $highest]

# ---------------------------------------------------------------------
# Capture registers of each read
# ---------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

set report {}
set branch_drivers {}
set branch_arrival [dict create]
foreach sram $srams {
  set name [$sram getName]
  set captures {}
  foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[llength [get_pins -quiet $cell/CLK]]} {
      lappend captures $cell/CLK
    }
  }
  set captures [lsort -unique $captures]
  if {![llength $captures]} {
    puts "sram clock: $name has no capture register, left on the tree"
    continue
  }
  set target [expr {[::sram_mean [lmap pin $captures {::sram_arrival $pin}]] - $lead}]

  # -------------------------------------------------------------------
  # Branch to hang the pin on
  # -------------------------------------------------------------------
  # Walk up the tree from the leaf until the branch arrives at least a
  # buffer delay before the target and has room for one more load under
  # the fanout limit of 8. Banks side by side otherwise all land on one
  # branch (capelin-09).
  set clock_pin [$sram findITerm A_CLK]
  set branch [$clock_pin getNet]
  set chosen $branch
  set chosen_driver ""
  while {1} {
    set driver {}
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set chosen $branch
    set chosen_driver $driver
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set loads [expr {[llength [$branch getITerms]] - 1}]
    if {[::sram_arrival $driver_pin] + 0.15 <= $target && $loads < $fanout_limit} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set branch [$input getNet]
  }

  # The buffer stands beside the branch's driver, so that the wire to the
  # SRAM hangs on the new buffer. Placed at the SRAM, it left that wire on
  # the branch: six SRAMs on one branch gave it 0.56 pF and a 0.45 ns
  # slew, and every register below it came 0.5 ns late (capelin-19).
  if {$chosen_driver eq ""} {
    error "sram clock: no driven branch above $name"
  }
  lassign [$chosen_driver getAvgXY] found x y
  if {!$found} {
    lassign [[$chosen_driver getInst] getLocation] x y
  }
  if {![dict exists $branch_arrival [$chosen_driver getInst]]} {
    dict set branch_arrival [$chosen_driver getInst] [list $driver_pin [::sram_arrival $driver_pin]]
  }
  $clock_pin disconnect
  $clock_pin connect $chosen
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/A_CLK] \
    -buffer_name sram_clock_buffer -net_name sram_clock \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend report [list $name $target]
  lappend branch_drivers [$chosen_driver getInst]
}

# ---------------------------------------------------------------------
# Branch drivers
# ---------------------------------------------------------------------
# The tree builder sized each branch's driver for the loads that it had,
# and the SRAM buffers hung on a branch make it later. Seven of them on a
# one-fold buffer gave a slew of 0.46 ns and 0.4 ns more insertion below
# it (run record capelin-21, section 1), while the strongest cell for
# every such driver left some branches early and the top's registers
# 0.339 ns apart. Each driver that takes SRAM buffers gets the size of
# its kind whose output arrives nearest its arrival before the edit,
# among the sizes with a slew under 0.15 ns, so the registers below keep
# the insertion that the tree builder balanced.
foreach inst [lsort -unique $branch_drivers] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_(?:buf|inv))_[0-9]+$} $master -> kind]} {
    continue
  }
  lassign [dict get $branch_arrival $inst] pin before
  set best ""
  set best_gap ""
  foreach size {1 2 4 8 16} {
    replace_cell [$inst getName] ${kind}_$size
    estimate_parasitics -placement
    set arrival [::sram_arrival $pin]
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > 0.15} {
      continue
    }
    set gap [expr {abs($arrival - $before)}]
    if {$best eq "" || $gap < $best_gap} {
      set best ${kind}_$size
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    set best ${kind}_16
    set best_gap [expr {abs($arrival - $before)}]
  }
  replace_cell [$inst getName] $best
  puts [format "sram clock: %s %s to %s, output %.3f ns before the edit, %.3f ns off" \
    [$inst getName] $master $best $before $best_gap]
}

# ---------------------------------------------------------------------
# Lead as built
# ---------------------------------------------------------------------
estimate_parasitics -placement
foreach entry $report {
  lassign $entry name target
  set arrival [::sram_arrival $name/A_CLK]
  puts [format "sram clock: %-40s lead %.3f ns" $name [expr {$target + $lead - $arrival}]]
}
lassign [::sram_register_spread] lowest highest
puts [format "sram clock: registers %.3f to %.3f ns after the edit" $lowest $highest]
