# ---------------------------------------------------------------------
# write_def.tcl
# DEF and netlist of a saved stage
# ---------------------------------------------------------------------

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_VERILOG)]} {
  write_verilog $::env(STAGE_VERILOG)
}
