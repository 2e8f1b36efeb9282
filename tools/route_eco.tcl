# ---------------------------------------------------------------------
# route_eco.tcl
# Timing repair on the routed database
# ---------------------------------------------------------------------

# Runs after detailed routing, on extracted wires, and routes the
# touched nets again. It keeps a setup margin because sign-off extracts
# the slow corner at 1.12 times the nominal capacitance, and read the
# worst IDFT paths 0.14 to 0.21 ns worse than the flow (capelin-07 to 09).
set eco_margin $::env(ROUTE_ECO_SETUP_MARGIN)
set eco_hold   $::env(ROUTE_ECO_HOLD_MARGIN)

report_worst_slack -max -digits 3
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $eco_margin \
  -hold_margin $eco_hold \
  -route_args [list -droute_end_iter 64]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
