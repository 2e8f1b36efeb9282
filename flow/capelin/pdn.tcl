# ---------------------------------------------------------------------
# pdn.tcl
# Power grid of the capelin top level
# ---------------------------------------------------------------------

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------
# The SRAMs bring out their periphery and array supplies apart (VDD! and
# VDDARRAY!). Both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 60.0 -offset 15.0 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0  -pitch 60.0 -offset 15.0 -starts_with POWER
# The rail stacks are two cuts wide. At the full 4 um of a strap they took
# eight of the 15 vertical tracks of a spine gcell on Metal2 and Metal4.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------
# Metal5 straps cross every Metal4 supply pin of the macro and take the
# TopMetal1 straps above. Metal5 is the only signal layer over an SRAM,
# so the straps stay narrow.
set srams {}
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$master getName]
  if {[string match RM_IHPSG13_* $name]} {
    lappend srams "^${name}\$"
  } else {
    lappend lanes "^${name}\$"
  }
}

define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 6.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------
# Lane grids
# ---------------------------------------------------------------------
# A lane brings its supply out on horizontal Metal5 straps, which the
# core's TopMetal1 straps cross.
define_pdn_grid -name lane -macro -cells [lsort -unique $lanes] -voltage_domains CORE -halo 2.0
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}
