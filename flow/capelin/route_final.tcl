# ---------------------------------------------------------------------
# route_final.tcl
# Global route of the repaired top, ahead of detailed routing
# ---------------------------------------------------------------------

# Repair buffers join the global route incrementally, which left a track
# or two over capacity where they landed. The repaired design is routed
# again as a whole, so that detailed routing starts from a plan without
# overflow. The guides that detailed routing follows are those of this
# route.
set report $::env(REPORTS_DIR)/congestion_final.rpt
global_route -congestion_iterations 100 -congestion_report_file $report -verbose

set overflow 0
if {[file exists $report]} {
  set stream [open $report]
  set overflow [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "Final global route: $overflow gcell edges over capacity"
