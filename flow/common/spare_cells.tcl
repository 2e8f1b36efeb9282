# ---------------------------------------------------------------------
# spare_cells.tcl
# Spare cell clusters: mix, creation and fixed placement
# ---------------------------------------------------------------------

# A level's script finds its regions and cluster sites and then calls
# spare_cluster once a cluster. Every input of a spare gate is tied low
# through a tie cell of its own cluster and every output is left open,
# so a change in metal alone can cut a tie and wire a signal to the gate.
# Gates, ties, diodes and tie nets are held from removal and sizing. The
# spare flip-flop is not held, because a held register stops the tree
# builder; it takes the level's clock, reset and scan enable, and scan
# stitching, which follows, puts it on a chain.
set ::spare_block [ord::get_db_block]
set ::spare_dbu   [$::spare_block getDbUnitsPerMicron]

# Mix of one cluster: kind, cell and count
set ::spare_mix {
  and2  sg13g2_and2_2    4
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  inv   sg13g2_inv_1     2
  or2   sg13g2_or2_1     1
  mux2  sg13g2_mux2_1    1
  xor2  sg13g2_xor2_1    1
  a21oi sg13g2_a21oi_1   1
  o21ai sg13g2_o21ai_1   1
  buf   sg13g2_buf_8     1
  diode sg13g2_antennanp 2
}
set ::spare_flop_master sg13g2_sdfrbpq_1
set ::spare_tie_master  sg13g2_tielo
set ::spare_tie_fanout  8
set ::spare_rows        3
set ::spare_flop_every  [expr {[info exists ::env(SPARE_FLOP_EVERY)] ? $::env(SPARE_FLOP_EVERY) : 4}]

# Clusters placed so far: name and box in database units
set ::spare_clusters {}
set ::spare_cells 0
set ::spare_flops 0
set ::spare_ties  0

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  return $master
}

# ---------------------------------------------------------------------
# Level nets
# ---------------------------------------------------------------------
# The flip-flop's clock is the clock port's own net, ahead of any clock
# gate, so a fix gets a free-running state bit. Its reset pin joins the
# reset net of the nearest register that has one, neither a tie nor the
# raw reset port of a synchronizer, so a spare register resets with the
# logic around it on a short wire.
proc spare_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_level_nets {} {
  set ::spare_clock [[$::spare_block findBTerm clk] getNet]
  set ::spare_scan_enable [[$::spare_block findBTerm scan_en] getNet]
  set ::spare_resets {}
  foreach inst [$::spare_block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [spare_tied [$iterm getNet]]
        || [llength [[$iterm getNet] getBTerms]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ::spare_resets [list $x $y [$iterm getNet]]
  }
  if {![llength $::spare_resets]} {
    error "spare cells: no register on a reset net"
  }
  puts [format "spare cells: flip-flops on clock %s and scan enable %s, reset from %d registers" \
    [$::spare_clock getName] [$::spare_scan_enable getName] [llength $::spare_resets]]
}

proc spare_nearest_reset {x y} {
  set best ""
  set best_distance ""
  foreach entry $::spare_resets {
    lassign $entry rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------------
# Free space
# ---------------------------------------------------------------------
# Rows by their lower edge, each with its segments, and the boxes that no
# spare may overlap: hard blockages, fixed and firm cells and macros with
# their halos, and any extra box the level gives. Soft blockages keep
# only the placer's logic out, so fixed spares may stand in them.
proc spare_free_space {extra_boxes} {
  set ::spare_rows_at [dict create]
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::spare_site_width [[[lindex [$::spare_block getRows] 0] getSite] getWidth]
  set ::spare_row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]
  set ::spare_row_ys [lsort -integer [dict keys $::spare_rows_at]]
  set ::spare_obstacles $extra_boxes
  foreach blockage [$::spare_block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$::spare_block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_overlaps {x0 y0 x1 y1} {
  foreach box [concat $::spare_obstacles [lmap cluster $::spare_clusters {lindex $cluster 1}]] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

proc spare_row_covers {y x0 x1} {
  if {![dict exists $::spare_rows_at $y]} {
    return 0
  }
  foreach segment [dict get $::spare_rows_at $y] {
    lassign $segment sx0 sx1
    if {$sx0 <= $x0 && $x1 <= $sx1} {
      return 1
    }
  }
  return 0
}

# Lower left corner of the free box of the given size nearest to x, y
# (database units), within reach um, or an empty list
proc spare_find_site {x y width rows reach} {
  set step   [expr {$::spare_site_width * 4}]
  set limit  [expr {round($reach * $::spare_dbu)}]
  set height [expr {$rows * $::spare_row_height}]
  set best {}
  set best_distance [expr {2 * $limit + 1}]
  set nearest [lsort -integer -index 1 [lmap row_y $::spare_row_ys {
    list $row_y [expr {abs($row_y + $height / 2 - $y)}]}]]
  foreach entry $nearest {
    lassign $entry row_y dy
    if {$dy > $limit || $dy >= $best_distance} {
      break
    }
    set top [lsearch -exact -integer $::spare_row_ys $row_y]
    set ys [lrange $::spare_row_ys $top [expr {$top + $rows - 1}]]
    if {[llength $ys] < $rows || [lindex $ys end] - $row_y != ($rows - 1) * $::spare_row_height} {
      continue
    }
    set origin [expr {$x - $width / 2}]
    set origin [expr {$origin - $origin % $::spare_site_width}]
    for {set offset 0} {abs($offset) <= $limit && $dy + abs($offset) < $best_distance} \
        {set offset [expr {$offset > 0 ? -$offset : $step - $offset}]} {
      set x0 [expr {$origin + $offset}]
      set x1 [expr {$x0 + $width}]
      set covered 1
      foreach row_y2 $ys {
        if {![spare_row_covers $row_y2 $x0 $x1]} {
          set covered 0
          break
        }
      }
      if {!$covered || [spare_overlaps $x0 $row_y $x1 [expr {$row_y + $height}]]} {
        continue
      }
      set best [list $x0 $row_y]
      set best_distance [expr {$dy + abs($offset)}]
      break
    }
  }
  return $best
}

# ---------------------------------------------------------------------
# One cluster
# ---------------------------------------------------------------------
# name: cluster name; x, y: wanted centre in um; flop: 1 for a spare
# flip-flop; reach: how far in um the cluster may move to find room.
proc spare_cluster {name x y flop reach} {
  set cells {}
  foreach {kind master count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list "${name}_${kind}_$index" [spare_master $master]]
    }
  }
  if {$flop} {
    lappend cells [list "${name}_flop_0" [spare_master $::spare_flop_master]]
  }

  # Tied pins: every input of a gate, the flip-flop's data input
  set tied 0
  foreach cell $cells {
    set master [lindex $cell 1]
    if {[$master getName] eq $::spare_flop_master} {
      incr tied
      continue
    }
    if {[$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr tied
      }
    }
  }
  set tie_count [expr {($tied + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set index 0} {$index < $tie_count} {incr index} {
    lappend cells [list "${name}_tie_$index" [spare_master $::spare_tie_master]]
  }

  # Cells in rows of about equal width, the widest first
  set cells [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells]
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 1] getWidth]
  }
  set row_width [expr {($total + $::spare_rows - 1) / $::spare_rows}]
  set lines {}
  set widths {}
  for {set row 0} {$row < $::spare_rows} {incr row} {
    lappend lines {}
    lappend widths 0
  }
  foreach cell $cells {
    set row [lsearch -exact -integer $widths [tcl::mathfunc::min {*}$widths]]
    lset lines $row [concat [lindex $lines $row] [list $cell]]
    lset widths $row [expr {[lindex $widths $row] + [[lindex $cell 1] getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$widths]
  set width [expr {$width + (-$width) % $::spare_site_width}]

  set site [spare_find_site [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}] \
              $width $::spare_rows $reach]
  if {![llength $site]} {
    error [format "spare cells: no room for cluster %s within %.0f um of %.1f %.1f" $name $reach $x $y]
  }
  lassign $site x0 y0

  # Create, place and fix
  set insts {}
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set cursor $x0
    set row_y [expr {$y0 + $row * $::spare_row_height}]
    set orient [spare_row_orient $row_y]
    foreach cell [lindex $lines $row] {
      lassign $cell inst_name master
      set inst [odb::dbInst_create $::spare_block $master $inst_name]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      incr cursor [$master getWidth]
    }
  }

  # Ties, eight pins a tie, and the flip-flop's own pins
  set ties [lsearch -all -inline -glob [lmap inst $insts {$inst getName}] "${name}_tie_*"]
  set tie_nets {}
  foreach tie_name [lsort -dictionary $ties] {
    set tie [$::spare_block findInst $tie_name]
    set net [odb::dbNet_create $::spare_block [string map {_tie_ _tied_} $tie_name]]
    [$tie findITerm L_LO] connect $net
    lappend tie_nets $net
  }
  set loads 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {$master eq $::spare_tie_master || $master eq "sg13g2_antennanp"} {
      continue
    }
    if {$master eq $::spare_flop_master} {
      [$inst findITerm CLK] connect $::spare_clock
      [$inst findITerm RESET_B] connect [spare_nearest_reset {*}[$inst getLocation]]
      [$inst findITerm SCE] connect $::spare_scan_enable
      set pins [list [$inst findITerm D]]
    } else {
      set pins {}
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend pins $iterm
        }
      }
    }
    foreach iterm $pins {
      $iterm connect [lindex $tie_nets [expr {$loads / $::spare_tie_fanout}]]
      incr loads
    }
  }

  # Held: every cell but the flip-flop, and the tie nets
  foreach inst $insts {
    if {[[$inst getMaster] getName] ne $::spare_flop_master} {
      $inst setDoNotTouch 1
    } else {
      incr ::spare_flops
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  incr ::spare_cells [expr {[llength $insts] - [llength $ties]}]
  incr ::spare_ties [llength $ties]

  set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $::spare_rows * $::spare_row_height}]]
  lappend ::spare_clusters [list $name $box]
  puts [format "spare cluster %-16s at %8.2f %8.2f, %2d cells, %d ties, wanted %8.2f %8.2f" $name \
    [expr {double($x0) / $::spare_dbu}] [expr {double($y0) / $::spare_dbu}] \
    [expr {[llength $insts] - [llength $ties]}] [llength $ties] $x $y]
  return $box
}

# Orientation of the row at a height: the row's own
proc spare_row_orient {y} {
  foreach row [$::spare_block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "spare cells: no row at $y"
}

# ---------------------------------------------------------------------
# Shares
# ---------------------------------------------------------------------
# Whole clusters for each group in proportion to its weight, largest
# remainders first; weights is a dict of group to weight.
proc spare_shares {total weights} {
  set sum 0.0
  foreach {group weight} $weights {
    set sum [expr {$sum + $weight}]
  }
  set shares [dict create]
  set rests {}
  set given 0
  foreach {group weight} $weights {
    set exact [expr {$sum > 0 ? $total * $weight / $sum : 0.0}]
    dict set shares $group [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend rests [list $group [expr {$exact - int($exact)}]]
  }
  foreach rest [lsort -real -decreasing -index 1 $rests] {
    if {$given >= $total} {
      break
    }
    dict incr shares [lindex $rest 0]
    incr given
  }
  return $shares
}

# Wanted centres of count clusters over points {x y}: equal-count groups
# along the longer side of the points' spread, each at its median
proc spare_centres {points count} {
  if {$count < 1 || ![llength $points]} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $along $points]
  set total [llength $sorted]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $sorted [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
    set mx [lsort -real [lmap point $members {lindex $point 0}]]
    set my [lsort -real [lmap point $members {lindex $point 1}]]
    set middle [expr {[llength $members] / 2}]
    lappend centres [list [lindex $mx $middle] [lindex $my $middle]]
  }
  return $centres
}

# Standard cells of the logic, as points {x y} in um of their centres
proc spare_logic_points {insts} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::spare_dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu}]]
  }
  return $points
}

proc spare_logic_insts {} {
  set insts {}
  foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    lappend insts $inst
  }
  return $insts
}

proc spare_summary {level} {
  puts [format "spare cells: %s, %d clusters, %d spare cells (%d flip-flops) and %d tie cells" \
    $level [llength $::spare_clusters] $::spare_cells $::spare_flops $::spare_ties]
  global_connect
}
