# ---------------------------------------------------------------------
# route_final.tcl
# Global route of the repaired top, ahead of detailed routing
# ---------------------------------------------------------------------

# Repair buffers join the global route incrementally, which left a track
# or two over capacity where they landed. The repaired design is routed
# again as a whole, and detailed routing follows the guides of this route.
# A few tracks over capacity can remain (two in capelin-19), so their
# count is printed. A hundred passes gave the same plan as thirty.
set report $::env(REPORTS_DIR)/congestion_final.rpt
global_route -congestion_iterations 100 -congestion_report_file $report -verbose

set overflow 0
if {[file exists $report]} {
  set stream [open $report]
  set overflow [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "Final global route: $overflow gcell edges over capacity"
