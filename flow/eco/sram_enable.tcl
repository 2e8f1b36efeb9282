# ---------------------------------------------------------------------
# sram_enable.tcl
# Metal-only change: SRAM enables through spare AND2 gates
# ---------------------------------------------------------------------

# Each macro's A_WEN and A_REN are driven from now on by a spare AND2 of
# the cluster in its pin channel, whose inputs are the macro's A_MEN net
# and the net that drove the pin before, so neither pin is high while
# A_MEN is low (specification, section 6.3). For each pin the nearest
# free AND2 is taken, its ties are cut and its pins wired; only the nets
# whose pins changed lose their wires and are routed again. No cell is
# added, removed, moved or resized. An antenna that a new wire makes is
# mended by a free diode of the same cluster, which joins the net in
# metal. The router may still move neighbouring wires, clock wires among
# them.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_RESERVE)

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "sram enable: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  list $x $y
}

proc cluster_of {name} {
  regexp {^(spare_[a-z]+[0-9]+)_} $name -> cluster
  return $cluster
}

# A spare is free while every input sits on a tie of its own cluster and
# its output is open
proc spare_free {inst} {
  set cluster [cluster_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match "${cluster}_tied_*" [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Pin of an instance moved to another net, held flags kept
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    lappend ::touched [$old getName]
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    lappend ::touched [$net getName]
  }
  $inst setDoNotTouch $held
}

# ---------------------------------------------------------------------
# Macros and free AND2 gates
# ---------------------------------------------------------------------
set macros {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_* $master]} {
    lappend macros $inst
  } elseif {[string match spare_*_and2_* [$inst getName]] && [spare_free $inst]} {
    lappend gates $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
puts "sram enable: [llength $macros] macros, [llength $gates] free AND2 gates"
if {[llength $macros] != 18} {
  error "sram enable: expected 18 macros"
}

# ---------------------------------------------------------------------
# The change
# ---------------------------------------------------------------------
set ::touched {}
global_route -start_incremental

set used {}
set report {}
foreach macro $macros {
  set enable [[$macro findITerm A_MEN] getNet]
  lassign [pin_xy [$macro findITerm A_MEN]] mx my
  foreach pin {A_WEN A_REN} {
    set iterm [$macro findITerm $pin]
    set request [$iterm getNet]
    if {$enable eq "NULL" || $request eq "NULL"} {
      error "sram enable: [$macro getName] has no net on A_MEN or $pin"
    }
    lassign [pin_xy $iterm] px py

    # Nearest free gate, Manhattan from the pin to the gate's output
    set best ""
    set best_distance 0
    foreach gate $gates {
      if {$gate in $used} {
        continue
      }
      lassign [pin_xy [$gate findITerm X]] gx gy
      set distance [expr {abs($gx - $px) + abs($gy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $gate
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      error [format "sram enable: no free AND2 within %.0f um of %s/%s" \
        [expr {double($reach) / $dbu}] [$macro getName] $pin]
    }
    lappend used $best

    # AND2: A from the enable, B from the old request, X to the pin
    set name "eco_[string map {. _ \\ {} [ _ ] _} [$macro getName]]_$pin"
    set output [odb::dbNet_create $block $name]
    rewire [$best findITerm A] $enable
    rewire [$best findITerm B] $request
    rewire $iterm $output
    rewire [$best findITerm X] $output
    lassign [pin_xy [$best findITerm X]] gx gy
    lappend report [format "eco gate %-24s %-44s %-5s %7.1f um to the pin, %7.1f um to A_MEN" \
      [$best getName] [$macro getName] $pin [expr {double($best_distance) / $dbu}] \
      [expr {double(abs($gx - $mx) + abs($gy - $my)) / $dbu}]]
  }
}

# Ties left without loads keep their cell, and lose their net
set changed {}
foreach name [lsort -unique $::touched] {
  set net [$block findNet $name]
  if {[string match spare_*_tied_* $name] && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    [lindex [$net getITerms] 0] disconnect
    $tie setDoNotTouch 1
    odb::dbNet_destroy $net
    puts "sram enable: tie [$tie getName] has no load left"
    continue
  }
  lappend changed $net
}

# Only the nets whose pins changed are routed again
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
puts "sram enable: [llength $used] AND2 gates used, [llength $changed] nets routed again"
foreach line $report {
  puts $line
}

# ---------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------
# A net of the change that breaks the antenna rule takes a free diode of
# the cluster of its gate, and is routed again.
set failing {}
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set failing {}
  foreach net $changed {
    if {[check_antennas -net [$net getName]] > 0} {
      lappend failing $net
    }
  }
  puts "sram enable: antenna round $round, [llength $failing] nets of the change fail"
  if {![llength $failing]} {
    break
  }
  global_route -start_incremental
  foreach net $failing {
    set cluster ""
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        set cluster [cluster_of [[$iterm getInst] getName]]
      }
    }
    set diode ""
    foreach inst [$block getInsts] {
      if {[string match "${cluster}_diode_*" [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
        set diode $inst
        break
      }
    }
    if {$diode eq ""} {
      error "sram enable: no free diode for [$net getName] in cluster $cluster"
    }
    rewire [$diode findITerm A] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "sram enable: diode [$diode getName] on [$net getName]"
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
if {[llength $failing]} {
  error "sram enable: antenna violations left after $::env(ECO_ANTENNA_ROUNDS) rounds"
}

write_db $::env(ECO_DB)
