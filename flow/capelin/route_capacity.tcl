# ---------------------------------------------------------------------
# route_capacity.tcl
# Global route reserve and lane edge diodes
# ---------------------------------------------------------------------

# The floorplan's reserve of 30% guides placement. The top's wires run
# mostly in the pin channels and the spine, as long straight runs with
# few pin accesses, so global routing keeps only ROUTE_RESERVE back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_RESERVE)

source [file join [file dirname [info script]] lane_diodes.tcl]
