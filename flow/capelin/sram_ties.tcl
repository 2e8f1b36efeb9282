# ---------------------------------------------------------------------
# sram_ties.tcl
# SRAM tie cells shared by place and held
# ---------------------------------------------------------------------

# The floorplan shares tie cells by pin name, so a group of SRAM pins can
# span two macros. Here every tied SRAM pin is taken off its tie and the
# pins of each macro and polarity are shared anew in the order they stand
# along the macro's pin edge, eight to a tie, the kit's fanout limit.
# Repair after placement gives each tied macro pin a tie of its own,
# which no limit asks for (3,532 cells at the top in run capelin-16), so
# these ties and their nets are held through every later step.
set block [ord::get_db_block]
set group 8

# ---------------------------------------------------------------------
# Tied macro pins
# ---------------------------------------------------------------------
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set net [$output getNet]
  foreach load [$net getITerms] {
    set owner [$load getInst]
    if {$load ne $output && [[$owner getMaster] isBlock]} {
      lassign [$load getAvgXY] found x y
      lappend pins [list "[$master getName] [$owner getName]" $x $y $load]
      $load disconnect
    }
  }
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}

# ---------------------------------------------------------------------
# Shared ties
# ---------------------------------------------------------------------
# Each tie stands at the middle of its pins, and detailed placement moves
# it to the nearest free site.
set pins [lsort -integer -index 1 [lsort -integer -index 2 $pins]]
set count 0
foreach key [lsort -unique [lmap pin $pins {lindex $pin 0}]] {
  set members [lsearch -all -inline -exact -index 0 $pins $key]
  set master [[ord::get_db] findMaster [lindex $key 0]]
  for {set first 0} {$first < [llength $members]} {incr first $group} {
    set shared [lrange $members $first [expr {$first + $group - 1}]]
    set tie [odb::dbInst_create $block $master "sram_tie_$count"]
    set net [odb::dbNet_create $block "sram_tied_$count"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin $shared {
      [lindex $pin 3] connect $net
    }
    set xs [lmap pin $shared {lindex $pin 1}]
    set ys [lmap pin $shared {lindex $pin 2}]
    $tie setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr count
  }
}

global_connect
puts [format "sram ties: %d tied macro pins on %d held tie cells" [llength $pins] $count]
