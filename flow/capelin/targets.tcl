# ---------------------------------------------------------------------
# targets.tcl
# Floorplan and scan targets of the top level
# ---------------------------------------------------------------------

# Top chain c leaves lane c/2 on the lane's chain 2(c mod 2)+1, so its
# top part starts at that lane pin.
set targets {
  utilization     0.53
  utilization_tol 0.01
  core_size       {3424.80 3288.60}
  aspect_max      1.05
  pin_order       pin_order.txt
  pin_layers      {Metal2}
  top_layer       Metal5
  macro_orients   {RM_IHPSG13_1P_512x64* {R0 MX} RM_IHPSG13_1P_256x32* {R0 MX} eq_lane {R0 MY}}
  macro_halo      5.0
  scan_chains     8
  scan_heads      {u_lane0/scan_out[1] u_lane0/scan_out[3] u_lane1/scan_out[1] u_lane1/scan_out[3]
                   u_lane2/scan_out[1] u_lane2/scan_out[3] u_lane3/scan_out[1] u_lane3/scan_out[3]}
  scan_tails      {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  scan_balance    0.10
  scan_not_last   {*stage_first*}
  scan_enable     scan_en
}
