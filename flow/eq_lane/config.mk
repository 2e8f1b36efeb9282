# ---------------------------------------------------------------------
# config.mk
# Layout flow settings of the equalizer lane
# ---------------------------------------------------------------------

export DESIGN_NAME     = eq_lane
export DESIGN_NICKNAME = eq_lane
export PLATFORM        = ihp-sg13g2

LANE_FLOW   := $(abspath $(dir $(DESIGN_CONFIG)))
COMMON_FLOW := $(abspath $(LANE_FLOW)/../common)
PROJECT     := $(abspath $(LANE_FLOW)/../..)

export VERILOG_FILES    = $(PROJECT)/rtl/eq_lane.sv
export SDC_FILE        ?= $(PROJECT)/constraints/eq_lane.sdc
export FLOW_SDC_FILE    = $(SDC_FILE)

# =====================================================================
# Corners
# =====================================================================
export CORNERS           = slow fast
export TNS_END_PERCENT   = 100

# Repair margins
# Each covers the worst 1% of the amount by which the global route's
# estimate reads an endpoint better than sign-off does, among endpoints
# near failing: 0.006 ns of setup at the slow corner and 0.058 ns of
# hold at the fast one (run record margin-01).
export SETUP_SLACK_MARGIN = 0.01
export HOLD_SLACK_MARGIN  = 0.06

# =====================================================================
# Floorplan
# =====================================================================
# The core followed the measured netlist with scan cells in, at 58% start
# utilization, until it was frozen with the RTL (specification, section
# 10.3). The width is held at 796.80 um so that the top's lane row fits
# its own outline.
export PRE_FLOORPLAN_TCL   = $(LANE_FLOW)/floorplan.tcl
export LANE_UTILIZATION    = 0.58
export LANE_CORE_WIDTH     = 796.80
export LANE_CORE_HEIGHT    = 835.38
export LANE_MARGIN_X       = 4.80
export LANE_MARGIN_Y       = 3.78
export MAKE_TRACKS         = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(COMMON_FLOW)/route_layers.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/post_floorplan.tcl
export IO_CONSTRAINTS      = $(LANE_FLOW)/pins.tcl
export PIN_ORDER_FILE      = $(LANE_FLOW)/pin_order.txt
export PDN_TCL             = $(LANE_FLOW)/pdn.tcl


# =====================================================================
# Placement
# =====================================================================
export PLACE_DENSITY                 = 0.66
export GPL_ROUTABILITY_DRIVEN        = 1
export GPL_TIMING_DRIVEN             = 1
export SCAN_CHAINS                   = 4

# Spare clusters and then the scan chains after global placement. About
# 2% of the cells are spares: 20 clusters of 18, one in four with a
# flip-flop (specification, section 8.4).
export POST_GLOBAL_PLACE_TCL         = $(LANE_FLOW)/global_place_edits.tcl
export FLOW_COMMON                   = $(COMMON_FLOW)
export SPARE_CLUSTERS                = 20
export SPARE_REACH                   = 150

# =====================================================================
# Clock tree
# =====================================================================
# Port budgets follow the built tree, so the constraints are read again
# after it and timing is repaired there rather than inside the step.
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW)/cts_repair.tcl
export HOLD_PORT_BUFFERS      = 1

# =====================================================================
# Routing
# =====================================================================
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# =====================================================================
# Finish
# =====================================================================
# Decap cells break the Metal1 rules of the kit, so fill is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
