# ---------------------------------------------------------------------
# targets.tcl
# Floorplan and scan targets of the lane
# ---------------------------------------------------------------------

set targets {
  utilization     0.58
  utilization_tol 0.01
  core_size       {796.80 835.38}
  aspect_max      1.10
  pin_order       pin_order.txt
  pin_layers      {Metal4}
  top_layer       Metal4
  macro_orients   {}
  macro_halo      0
  scan_chains     4
  scan_heads      {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
  scan_tails      {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
  scan_balance    0.10
  scan_not_last   {*stage_first*}
  scan_enable     scan_en
}
