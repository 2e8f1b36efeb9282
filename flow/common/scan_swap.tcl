# ---------------------------------------------------------------------
# scan_swap.tcl
# Swap every reset flip-flop for its scan twin
# ---------------------------------------------------------------------

# This runs before the power grid is built, because the kit's own scan
# replacement is known to crash once the grid exists.
source [file join [file dirname [info script]] scan_cells.tcl]

set ::scan_block [ord::get_db_block]
set ::scan_enable [[$::scan_block findBTerm scan_en] getNet]

set ::scan_swapped 0
foreach inst [$::scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::scan_twins $master]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $::scan_twins $master]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $::scan_block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $::scan_enable
  incr ::scan_swapped
}
puts "scan swap: $::scan_swapped flip-flops"
