# ---------------------------------------------------------------------
# tie_share.tcl
# Share each tie cell among eight loads
# ---------------------------------------------------------------------

# The floorplan gives every tied pin a tie cell of its own, 7% of the
# lane's area, which placement would remove again. Loads are grouped by
# instance and pin name, so bits of one register or one macro bus share
# a tie, in groups of eight, the kit's fanout limit.
set ::tie_group 8
set ::tie_block [ord::get_db_block]

set ties {}
foreach inst [$::tie_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
      set load [lindex $loads 0]
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      lappend ties [list $master $pin $inst $net $load]
    }
  }
}

set kept 0
set removed 0
set sorted [lsort -dictionary -index 1 $ties]
foreach master [lsort -unique [lmap tie $ties {lindex $tie 0}]] {
  set group {}
  foreach tie $sorted {
    if {[lindex $tie 0] eq $master} {
      lappend group $tie
    }
  }
  for {set first 0} {$first < [llength $group]} {incr first $::tie_group} {
    set shared [lindex $group $first 3]
    incr kept
    foreach tie [lrange $group [expr {$first + 1}] [expr {$first + $::tie_group - 1}]] {
      lassign $tie name load_name inst net load
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "tie share: $kept tie cells kept, $removed removed"
