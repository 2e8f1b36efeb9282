# ---------------------------------------------------------------------
# spare_clusters.tcl
# Spare clusters of the lane by unit
# ---------------------------------------------------------------------

# Synthesis keeps unit names on registers only. A placed gate is given
# the unit that holds most registers in its square of the grid below,
# or in the nearest square that holds any. Clusters go to the units in
# proportion to their cells, and within a unit to equal shares of its
# cells along the longer side of their spread.
source [file join $::env(FLOW_COMMON) spare_cells.tcl]

set clusters $::env(SPARE_CLUSTERS)
set reach    $::env(SPARE_REACH)
set square   25.0
set ::spare_rings 12

proc unit_of {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return lane
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

# ---------------------------------------------------------------------
# Registers by square
# ---------------------------------------------------------------------
set insts [spare_logic_insts]
set points [spare_logic_points $insts]
array set votes {}
foreach inst $insts point $points {
  if {[$inst findITerm RESET_B] eq "NULL" && [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign $point x y
  set key "[expr {int($x / $square)}],[expr {int($y / $square)}]"
  if {![info exists votes($key)]} {
    set votes($key) [dict create]
  }
  dict incr votes($key) [unit_of [$inst getName]]
}

array set ::spare_owner {}
foreach key [array names votes] {
  set best ""
  set most 0
  foreach {unit count} $votes($key) {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  set ::spare_owner($key) $best
}

proc owner_near {column row} {
  for {set ring 0} {$ring <= $::spare_rings} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {[info exists ::spare_owner($key)]} {
          return $::spare_owner($key)
        }
      }
    }
  }
  return lane
}

# ---------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------
array set members {}
foreach point $points {
  lassign $point x y
  set unit [owner_near [expr {int($x / $square)}] [expr {int($y / $square)}]]
  lappend members($unit) $point
}

set weights [dict create]
foreach unit [lsort [array names members]] {
  dict set weights $unit [llength $members($unit)]
}
set shares [spare_shares $clusters $weights]
set total [tcl::mathop::+ {*}[dict values $weights]]
foreach unit [dict keys $weights] {
  puts [format "spare unit %-12s %6d cells (%4.1f%%), %2d clusters" $unit \
    [dict get $weights $unit] [expr {100.0 * [dict get $weights $unit] / $total}] [dict get $shares $unit]]
}

# ---------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------
spare_free_space {}
spare_level_nets

set count 0
foreach unit [dict keys $weights] {
  set index 0
  foreach centre [spare_centres $members($unit) [dict get $shares $unit]] {
    lassign $centre x y
    set name "spare_[string map {u_ {} _ {}} $unit]$index"
    spare_cluster $name $x $y [expr {$count % $::spare_flop_every == $::spare_flop_every - 1}] $reach
    incr index
    incr count
  }
}
spare_summary eq_lane
