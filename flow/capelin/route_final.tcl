# ---------------------------------------------------------------------
# route_final.tcl
# Global route of the repaired top, ahead of detailed routing
# ---------------------------------------------------------------------

# Repair buffers join the global route incrementally, which left a track
# or two over capacity where they landed. The repaired design is routed
# again as a whole, and detailed routing follows the guides of this route.
# Tracks over capacity can remain (two in capelin-19, none once the rail
# stacks in the channel above the lanes were thinned), so their count is
# printed. A hundred passes gave the same plan as thirty.
#
# The report takes the markers that the block holds, and a route with no
# overflow left those of an earlier incremental route in place, which
# counted four edges where there were none. They are cleared first.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 100 -congestion_report_file $report -verbose

set overflow 0
if {[file exists $report]} {
  set stream [open $report]
  set overflow [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "Final global route: $overflow gcell edges over capacity"
