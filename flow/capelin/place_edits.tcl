# ---------------------------------------------------------------------
# place_edits.tcl
# Netlist edits between global placement and repair
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] sram_ties.tcl]
source [file join [file dirname [info script]] deal_repeaters.tcl]
