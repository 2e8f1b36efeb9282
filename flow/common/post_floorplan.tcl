# ---------------------------------------------------------------------
# post_floorplan.tcl
# Netlist edits between floorplan and power grid
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] tie_share.tcl]
