# ---------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of a saved stage
# ---------------------------------------------------------------------

# CHECK_STAGE is floorplan for the start utilization and the outline,
# and placed for pins, layers, macros and scan chains.
source $::env(TARGETS)
source [file join [file dirname [info script]] scan_cells.tcl]

set ::misses 0
proc ::miss {text} {
  incr ::misses
  puts "MISS $text"
}
proc ::target {name} {
  dict get $::targets $name
}

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc ::microns {value} {
  expr {double($value) / $::dbu}
}

if {$::env(CHECK_STAGE) eq "floorplan"} {

  # ===================================================================
  # Start utilization and outline
  # ===================================================================
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  # The outline was fixed at the RTL freeze of release 1.0 from the
  # target utilization, and is held to that size. The gated netlist of
  # release 1.1 is smaller and fills it less, so a later netlist only
  # has to fit it, within the tolerance above the target.
  set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
  puts [format "start utilization %.2f%%, outline frozen at %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * [::target utilization]}]]
  if {$utilization - [::target utilization] > [::target utilization_tol]} {
    ::miss "start utilization"
  }
  lassign [::target core_size] core_width core_height
  if {abs([::microns [$core dx]] - $core_width) > 0.01 || abs([::microns [$core dy]] - $core_height) > 0.01} {
    ::miss "core is not the frozen $core_width x $core_height um"
  }

  set aspect [expr {double([$core dx]) / [$core dy]}]
  puts [format "core %.2f x %.2f um, aspect %.3f" [::microns [$core dx]] [::microns [$core dy]] $aspect]
  if {$aspect > [::target aspect_max] || 1.0 / $aspect > [::target aspect_max]} {
    ::miss "core is not near-square"
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    ::miss "$flops flip-flops have no scan twin after the floorplan"
  }

} else {

  # ===================================================================
  # Pins
  # ===================================================================
  # Every pin of the order file lies on its edge, in file order from west
  # to east, and on an allowed layer.
  set order [open [file join [file dirname $::env(TARGETS)] [::target pin_order]]]
  set edges {north {} south {}}
  foreach line [split [read $order] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 2} {
      continue
    }
    lassign $line edge port
    dict lappend edges $edge $port
  }
  close $order

  proc ::port_bits {port} {
    set bits {}
    set prefix "$port\["
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        return [list $bterm]
      }
      if {[string first $prefix $name] == 0} {
        lappend bits [list [string range $name [string length $prefix] end-1] $bterm]
      }
    }
    lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
  }

  set listed {}
  dict for {edge ports} $edges {
    set edge_y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    set last_x -1
    foreach port $ports {
      set bits [::port_bits $port]
      if {![llength $bits]} {
        ::miss "pin order names $port, which the design lacks"
      }
      foreach bterm $bits {
        lappend listed [$bterm getName]
        set placed 0
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            set placed 1
            set layer [[$box getTechLayer] getName]
            if {$layer ni [::target pin_layers]} {
              ::miss "pin [$bterm getName] on $layer"
            }
            if {[$box yMin] != $edge_y && [$box yMax] != $edge_y} {
              ::miss "pin [$bterm getName] is off the $edge edge"
            }
            set x [$box xMin]
          }
        }
        if {!$placed} {
          ::miss "pin [$bterm getName] is not placed"
          continue
        }
        if {$x <= $last_x} {
          ::miss "pin [$bterm getName] is out of order on the $edge edge"
        }
        set last_x $x
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $listed} {
      ::miss "pin [$bterm getName] is missing from the pin order"
    }
  }
  puts "pins checked: [llength $listed]"

  # ===================================================================
  # Routing layers
  # ===================================================================
  if {$::env(MAX_ROUTING_LAYER) ne [::target top_layer]} {
    ::miss "flow routes up to $::env(MAX_ROUTING_LAYER), target [::target top_layer]"
  }
  set top_level [[[ord::get_db_tech] findLayer [::target top_layer]] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [odb::getBoxes $wire] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        ::miss "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }

  # ===================================================================
  # Macros
  # ===================================================================
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    dict for {pattern orients} [::target macro_orients] {
      if {[string match $pattern [$master getName]] && [$inst getOrient] ni $orients} {
        ::miss "macro [$inst getName] has orientation [$inst getOrient]"
      }
    }
    set halo [$inst getHalo]
    set least [::target macro_halo]
    if {$least > 0 && ($halo eq "NULL" || [::microns [$halo xMin]] < $least ||
        [::microns [$halo yMin]] < $least || [::microns [$halo xMax]] < $least ||
        [::microns [$halo yMax]] < $least)} {
      ::miss "macro [$inst getName] lacks a keep-out of $least um"
    }
  }

  # ===================================================================
  # Scan chains
  # ===================================================================
  set scan_masters [dict values $::scan_twins]

  # Scan flip-flops whose SCD the net reaches, and ports that it reaches,
  # through buffers and inverter pairs. An odd number of inverters marks
  # the sink as inverted.
  proc ::chain_sinks {net {inverted 0}} {
    set sinks {}
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName] $inverted]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master in $::scan_masters && $pin eq "SCD"} {
        lappend sinks [list flop $inst $inverted]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL"} {
          set flip [expr {[string match *inv* $master] ? !$inverted : $inverted}]
          lappend sinks {*}[::chain_sinks $out $flip]
        }
      }
    }
    return $sinks
  }

  proc ::scan_sinks {net} {
    set flops {}
    foreach sink [::chain_sinks $net] {
      lassign $sink kind object inverted
      if {$kind eq "flop"} {
        if {$inverted} {
          ::miss "chain is inverted before [$object getName]"
        }
        lappend flops $object
      }
    }
    return $flops
  }

  proc ::port_sinks {net} {
    set ports {}
    foreach sink [::chain_sinks $net] {
      lassign $sink kind object inverted
      if {$kind eq "port" && !$inverted} {
        lappend ports $object
      }
    }
    return $ports
  }

  # Port that drives the net, through buffers and inverter pairs
  proc ::driving_port {net} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          set in [[$inst findITerm A] getNet]
          if {$in ne "NULL"} {
            return [::driving_port $in]
          }
        }
      }
    }
    return ""
  }

  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
      lappend scan_flops [$inst getName]
    } elseif {[dict exists $::scan_twins $master]} {
      ::miss "flip-flop [$inst getName] is no scan cell"
    }
  }

  # A head is a port or, where a chain leaves a hardened block, a pin of
  # that block such as u_lane0/scan_out[1].
  proc ::head_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      return [$bterm getNet]
    }
    set slash [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  set visited {}
  set lengths {}
  foreach head [::target scan_heads] tail [::target scan_tails] {
    set net [::head_net $head]
    if {$net eq "NULL"} {
      ::miss "scan head $head is neither a port nor a block pin on a net"
      lappend lengths 0
      continue
    }
    set length 0
    set last ""
    while {1} {
      set sinks [::scan_sinks $net]
      if {[llength $sinks] > 1} {
        ::miss "chain from $head forks at [llength $sinks] flip-flops"
        break
      }
      if {![llength $sinks]} {
        break
      }
      set last [lindex $sinks 0]
      if {[$last getName] in $visited} {
        ::miss "chain from $head loops at [$last getName]"
        break
      }
      lappend visited [$last getName]
      incr length
      set net [[$last findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$last eq "" || $tail ni [::port_sinks $net]} {
      ::miss "chain from $head does not reach $tail"
    }
    foreach pattern [::target scan_not_last] {
      if {$last ne "" && [string match $pattern [$last getName]]} {
        ::miss "chain from $head ends on [$last getName]"
      }
    }
    lappend lengths $length
  }
  puts "scan chains: [join $lengths {, }] flip-flops"

  if {[llength $lengths] != [::target scan_chains]} {
    ::miss "[llength $lengths] chains, target [::target scan_chains]"
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || ($longest - $shortest) > [::target scan_balance] * $longest} {
    ::miss "chains differ by more than [expr {100 * [::target scan_balance]}]%"
  }
  set unchained [expr {[llength $scan_flops] - [llength $visited]}]
  if {$unchained} {
    ::miss "$unchained scan flip-flops are on no chain"
  }

  set stray 0
  foreach name $scan_flops {
    set net [[[$block findInst $name] findITerm SCE] getNet]
    if {$net eq "NULL" || [::driving_port $net] ne [::target scan_enable]} {
      incr stray
    }
  }
  if {$stray} {
    ::miss "$stray scan flip-flops have SCE off the [::target scan_enable] tree"
  }
}

puts "$::env(CHECK_STAGE) targets: $::misses misses"
exit [expr {$::misses ? 1 : 0}]
