# ---------------------------------------------------------------------
# report_stage.tcl
# Slack and area of a saved stage
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] open_stage.tcl]
if {![info exists ::env(STAGE_SPEF)]} {
  estimate_parasitics -placement
}

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3

# Figures
puts [format "setup wns %.3f tns %.3f (slow)" [sta::worst_slack -max -corner slow] \
  [sta::total_negative_slack -max -corner slow]]
foreach corner $::stage_corners {
  puts [format "hold wns %.3f tns %.3f (%s)" [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner] $corner]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "area %.0f um2 in %d cells, core %.0f um2, utilization %.1f%%" \
  $area $cells $core_area [expr {100.0 * $area / $core_area}]]
