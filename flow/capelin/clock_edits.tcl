# ---------------------------------------------------------------------
# clock_edits.tcl
# Clock edits of the top on the built tree
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] lane_clock.tcl]
