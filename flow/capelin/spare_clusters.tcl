# ---------------------------------------------------------------------
# spare_clusters.tcl
# Spare clusters of the top by region
# ---------------------------------------------------------------------

# Regions come from the placed macros: the SRAM field of sixteen banks in
# two columns with the spine between, the lane row under it with the lane
# channel between, the west and east sides, and the pin channels between
# facing macros, the IDFT buffers' channel among them. Each pin channel
# gets a cluster in its middle, level with the macros' A_MEN pins, whose
# four AND2 serve both macros of the pair. The other clusters go to the
# regions in proportion to their placed standard cells, and within a
# region to equal shares of its cells.
source [file join $::env(FLOW_COMMON) spare_cells.tcl]

set clusters $::env(SPARE_CLUSTERS)
set reach    $::env(SPARE_REACH)

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $::spare_dbu}
  }
}

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
set banks {}
set buffers {}
set lanes {}
foreach inst [$::spare_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_512x64* $master]} {
    lappend banks $inst
  } elseif {[string match RM_IHPSG13_1P_256x32* $master]} {
    lappend buffers $inst
  } elseif {$master eq "eq_lane"} {
    lappend lanes $inst
  }
}
if {[llength $banks] != 16 || [llength $buffers] != 2 || [llength $lanes] != 4} {
  error "spare clusters: expected 16 banks, 2 buffers and 4 lanes"
}

lassign [box_um [$::spare_block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set boxes [lmap bank $banks {box_um [$bank getBBox]}]
set field_x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set field_y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set field_x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set middle   [expr {($field_x0 + $field_x1) / 2}]
set lane_top [tcl::mathfunc::max {*}[lmap lane $lanes {lindex [box_um [$lane getBBox]] 3}]]

# ---------------------------------------------------------------------
# Pin channels
# ---------------------------------------------------------------------
# Macros of a column in rising order pair up as lower and upper, each
# pair's pins facing the channel between. The cluster is wanted at the
# mean x of the two A_MEN pins, halfway across the channel.
proc pin_x {inst} {
  set iterm [$inst findITerm A_MEN]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "spare clusters: no A_MEN pin shape on [$inst getName]"
  }
  return [expr {double($x) / $::spare_dbu}]
}

set west_banks {}
set east_banks {}
foreach bank $banks {
  if {[lindex [box_um [$bank getBBox]] 2] < $middle} {
    lappend west_banks $bank
  } else {
    lappend east_banks $bank
  }
}
set channels {}
foreach column [list $west_banks $east_banks $buffers] {
  set column [lsort -real -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
  foreach {lower upper} $column {
    lassign [box_um [$lower getBBox]] x0 y0 x1 y1
    lassign [box_um [$upper getBBox]] ux0 uy0 ux1 uy1
    if {$uy0 - $y1 < 40.0} {
      error "spare clusters: no pin channel between [$lower getName] and [$upper getName]"
    }
    lappend channels [list [list $x0 $y1 $x1 $uy0] \
      [expr {([pin_x $lower] + [pin_x $upper]) / 2}] [expr {($y1 + $uy0) / 2}] \
      "[$lower getName] [$upper getName]"]
  }
}

# ---------------------------------------------------------------------
# Regions of the placed cells
# ---------------------------------------------------------------------
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

set region_names {channels lane_channel west spine east}
foreach name $region_names {
  set points($name) {}
}
foreach point [spare_logic_points [spare_logic_insts]] {
  lassign $point x y
  set region ""
  foreach channel $channels {
    if {[inside $x $y [lindex $channel 0]]} {
      set region channels
      break
    }
  }
  if {$region eq "" && $y < $field_y0} {
    set region lane_channel
  } elseif {$region eq "" && $x < $field_x0} {
    set region west
  } elseif {$region eq "" && $x >= $field_x1} {
    set region east
  } elseif {$region eq ""} {
    set region spine
  }
  lappend points($region) $point
}

set weights [dict create]
foreach name $region_names {
  dict set weights $name [llength $points($name)]
}
set shares [spare_shares $clusters $weights]
if {[dict get $shares channels] < [llength $channels]} {
  set others [dict remove $weights channels]
  dict set shares channels [llength $channels]
  set rest [spare_shares [expr {$clusters - [llength $channels]}] $others]
  foreach name [dict keys $others] {
    dict set shares $name [dict get $rest $name]
  }
}
set total_cells [tcl::mathop::+ {*}[dict values $weights]]
foreach name $region_names {
  puts [format "spare region %-12s %6d cells (%4.1f%%), %2d clusters" $name \
    [dict get $weights $name] [expr {100.0 * [dict get $weights $name] / $total_cells}] [dict get $shares $name]]
}

# ---------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------
# The lane channel's lowest rows take the deal bus repeaters, so they
# are kept clear.
set band_top [expr {$lane_top + $::env(DEAL_BAND_ROWS) * [[[lindex [$::spare_block getRows] 0] getSite] getHeight] / double($::spare_dbu)}]
set keep_out [list [list [expr {round($core_x0 * $::spare_dbu)}] [expr {round($lane_top * $::spare_dbu)}] \
                         [expr {round($core_x1 * $::spare_dbu)}] [expr {round($band_top * $::spare_dbu)}]]]
spare_free_space $keep_out
spare_level_nets

set wanted {}
set index 0
foreach channel $channels {
  lassign $channel box x y macros
  lappend wanted [list "spare_pins$index" $x $y]
  puts "spare pin channel $index: $macros"
  incr index
}
set extra [expr {[dict get $shares channels] - [llength $channels]}]
if {$extra > 0} {
  foreach centre [spare_centres $points(channels) $extra] {
    lappend wanted [list "spare_pins$index" {*}$centre]
    incr index
  }
}
foreach name {lane_channel west spine east} {
  set index 0
  foreach centre [spare_centres $points($name) [dict get $shares $name]] {
    lappend wanted [list "spare_[string map {_ {}} $name]$index" {*}$centre]
    incr index
  }
}

set count 0
foreach entry $wanted {
  lassign $entry name x y
  spare_cluster $name $x $y [expr {$count % $::spare_flop_every == $::spare_flop_every - 1}] $reach
  incr count
}
spare_summary capelin
