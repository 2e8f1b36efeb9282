# ---------------------------------------------------------------------
# rows.tcl
# Placement rows around macros and plain channels
# ---------------------------------------------------------------------

# Rows stop a halo short of every macro, so no rail ends under a macro
# grid without a via up to the straps.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ---------------------------------------------------------------------
# Plain channels
# ---------------------------------------------------------------------
# The channels beside and between the lanes and the strip under them
# carry only wires. Without rows they hold no rails that the straps
# might miss, so the whole band of the lane row is cleared.
set block    [ord::get_db_block]
set band_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "eq_lane"} {
    lappend band_top [[$inst getBBox] yMax]
  }
}
set band_top [tcl::mathfunc::max {*}$band_top]

foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_top} {
    odb::dbRow_destroy $row
  }
}
