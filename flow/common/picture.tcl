# ---------------------------------------------------------------------
# picture.tcl
# Layout picture from a DEF
# ---------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires, macros and cells
# At the scale of a whole die the power grid covers everything else, so
# supply nets are left out.
set options [list -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false}]

# Clock tree picture
# Only the clock nets are drawn, over the cells and macros.
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
  lappend options -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Reset} false} \
    -display_option {{Nets/Clock} true}
}

# Scale from the picture's width in pixels, if given. The image holds a
# margin of about 9% around the die.
set resolution 1.0
if {[info exists ::env(PICTURE_PIXELS)]} {
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  set resolution [expr {1.09 * $width / $::env(PICTURE_PIXELS)}]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
