# ---------------------------------------------------------------------
# spare_report.tcl
# Spare cells of a saved stage, with cluster, place and use
# ---------------------------------------------------------------------

# One line a spare cell: cluster, instance, cell, lower left corner and
# orientation, state and nets. A gate is free while every input is on a
# tie of its own cluster and its output is open; a diode while its pin is
# open; a flip-flop while its data input is tied. The die and the macros
# follow, for the cluster picture, with their upper right corner in the
# last two columns.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

set table [open $::env(SPARE_TABLE) w]
puts $table "kind\tcluster\tinstance\tcell\tx_um\ty_um\torient\tstate\tnets"
set counts [dict create free 0 used 0 tie 0]
set clusters {}
foreach inst [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![regexp {^(spare_[a-z]+[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  set nets {}
  set state free
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    lappend nets "[$mterm getName]=$net_name"
    set pin [$mterm getName]
    if {$kind eq "tie"} {
      continue
    }
    if {$kind eq "flop"} {
      if {$pin eq "D" && ![string match "${cluster}_tied_*" $net_name]} {
        set state used
      }
    } elseif {[$mterm getIoType] eq "INPUT" && $kind ne "diode"} {
      if {![string match "${cluster}_tied_*" $net_name]} {
        set state used
      }
    } elseif {$net_name ne "-"} {
      set state used
    }
  }
  if {$kind eq "tie"} {
    set state tie
  }
  dict incr counts $state
  if {$cluster ni $clusters} {
    lappend clusters $cluster
  }
  lassign [$inst getLocation] x y
  puts $table [join [list spare $cluster $name $cell [um $x] [um $y] [$inst getOrient] $state [join $nets " "]] \t]
}

set die [$block getDieArea]
puts $table [join [list die - [$block getName] - [um [$die xMin]] [um [$die yMin]] - [um [$die xMax]] [um [$die yMax]]] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $table [join [list macro - [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
      [$inst getOrient] [um [$box xMax]] [um [$box yMax]]] \t]
  }
}
close $table

puts [format "spare report: %s, %d clusters, %d free and %d used spare cells, %d tie cells" \
  [$block getName] [llength $clusters] [dict get $counts free] [dict get $counts used] [dict get $counts tie]]

# Free AND2 gates near each macro's A_MEN pin, Manhattan from the pin to
# the gate's output, against SPARE_PIN_REACH um; a macro needs two
if {[info exists ::env(SPARE_PIN_REACH)]} {
  set reach [expr {$::env(SPARE_PIN_REACH) * $dbu}]
  set gates {}
  set table [open $::env(SPARE_TABLE)]
  foreach line [split [read $table] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "spare" && [string match *_and2_* [lindex $fields 2]] && [lindex $fields 7] eq "free"} {
      lappend gates [$block findInst [lindex $fields 2]]
    }
  }
  close $table
  set macros 0
  set served 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm A_MEN]
    if {![[$inst getMaster] isBlock] || $pin eq "NULL"} {
      continue
    }
    incr macros
    lassign [$pin getAvgXY] found px py
    set near {}
    foreach gate $gates {
      lassign [[$gate findITerm X] getAvgXY] found gx gy
      set distance [expr {abs($gx - $px) + abs($gy - $py)}]
      if {$distance <= $reach} {
        lappend near [list [$gate getName] [expr {$distance / $dbu}]]
      }
    }
    set near [lsort -real -index 1 $near]
    if {[llength $near] >= 2} {
      incr served
    }
    puts [format "spare pin %-44s %d free AND2 within %s um%s" [$inst getName] [llength $near] \
      $::env(SPARE_PIN_REACH) [join [lmap entry [lrange $near 0 1] {format ", %s at %.1f um" {*}$entry}] ""]]
  }
  puts [format "spare pins: %d of %d macros have two free AND2 within %s um of A_MEN, %s" $served $macros \
    $::env(SPARE_PIN_REACH) [expr {$macros > 0 && $served == $macros ? "PASS" : "FAIL"}]]
}
