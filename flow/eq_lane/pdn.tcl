# ---------------------------------------------------------------------
# pdn.tcl
# Lane power grid with Metal5 block pins
# ---------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Grid
# =====================================================================
# Metal1 rails and the Metal5 pins both run east-west, so vertical Metal4
# straps join them. Each supply gets a 2 um strap every 50.4 um, offset by
# half a pitch from the other, which takes 8% of the Metal4 tracks.
define_pdn_grid -name lane -voltage_domains CORE -pins Metal5

add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer Metal4 -width 2.00 -pitch 50.40 -spacing 23.20 \
  -offset 12.60
add_pdn_stripe -grid lane -layer Metal5 -width 4.00 -pitch 50.40 -spacing 21.20 \
  -offset 10.08

add_pdn_connect -grid lane -layers {Metal1 Metal4}
add_pdn_connect -grid lane -layers {Metal4 Metal5}
