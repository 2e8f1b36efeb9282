# ---------------------------------------------------------------------
# global_place_edits.tcl
# Spare clusters and scan chains after global placement
# ---------------------------------------------------------------------

# The spare flip-flops join the chains, so the clusters come first.
source [file join [file dirname [info script]] spare_clusters.tcl]
source [file join $::env(FLOW_COMMON) scan_stitch.tcl]
