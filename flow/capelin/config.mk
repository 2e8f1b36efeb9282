# ---------------------------------------------------------------------
# config.mk
# Layout flow settings of the capelin top level
# ---------------------------------------------------------------------

CAPELIN_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CAPELIN_ROOT := $(abspath $(CAPELIN_FLOW)/../..)
FLOW_COMMON  := $(CAPELIN_ROOT)/flow/common
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# =====================================================================
# Design
# =====================================================================
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = capelin
export DESIGN_NICKNAME = capelin
export SDC_FILE        = $(CAPELIN_ROOT)/constraints/capelin_func.sdc
export FLOW_SDC_FILE   = $(SDC_FILE)
export FLOW_COMMON

# =====================================================================
# Macros and corners
# =====================================================================
SRAMS     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LANE_VIEW ?= $(abspath $(or $(BUILD_DIR),$(CAPELIN_ROOT)/build))/eq_lane
LANE_LEF  ?= $(LANE_VIEW)/eq_lane.lef
LANE_SLOW ?= $(LANE_VIEW)/eq_lane_slow.lib
LANE_FAST ?= $(LANE_VIEW)/eq_lane_fast.lib
LANE_TYP  ?= $(LANE_VIEW)/eq_lane_typ.lib

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(LANE_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(LANE_SLOW)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(LANE_FAST)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(wildcard $(LANE_TYP))

# The final GDS takes the macros' own layouts in place of their abstracts
LANE_GDS ?= $(LANE_VIEW)/final.gds
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(LANE_GDS)
export CORNERS              = slow fast

# =====================================================================
# Floorplan
# =====================================================================
export TOP_UTILIZATION      ?= 0.53
# Core frozen with the RTL (specification, section 10.3)
export TOP_CORE_SIZE         = 3424.80 3288.60
export TOP_DIE_MARGIN       ?= 10
export TOP_LANE_GAP          = 40
export TOP_PIN_LAYER         = Metal2
export MACRO_PLACE_HALO      = 5 5

# Widths in um of the spine between the SRAM columns and of the pin
# channels between facing macros, set by the global route of the
# crossbar buses (floorplan document, section 5)
export SPINE_WIDTH           = 600
export PIN_CHANNEL           = 160
export CHANNEL_MOUTH         = 100

export PRE_FLOORPLAN_TCL     = $(CAPELIN_FLOW)/floorplan.tcl
export MAKE_TRACKS           = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL         = $(FLOW_COMMON)/route_layers.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_COMMON)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(CAPELIN_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL  = $(CAPELIN_FLOW)/pins.tcl
export PIN_ORDER_FILE        = $(CAPELIN_FLOW)/pin_order.txt
export TAPCELL_TCL           = $(CAPELIN_FLOW)/rows.tcl
export PDN_TCL               = $(CAPELIN_FLOW)/pdn.tcl
export POST_PDN_TCL          = $(CAPELIN_FLOW)/pdn_channel.tcl

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(CAPELIN_FLOW)/route_capacity.tcl
export POST_GLOBAL_ROUTE_TCL = $(CAPELIN_FLOW)/route_final.tcl
export ROUTE_RESERVE         = 0.10
export LANE_DIODE            = sg13g2_antennanp

# =====================================================================
# Placement
# =====================================================================
# A lower target spreads the crossbar hub in the spine, whose wires set
# the global route there. The gated netlist of release 1.1 has about
# 8,000 fewer cells, and at 0.35 its hub packed closer and left 190 tracks
# over capacity after global routing; at 0.30 one was left (run record
# gating-01).
export PLACE_DENSITY                 ?= 0.30
export GPL_TIMING_DRIVEN              = 0
export GPL_ROUTABILITY_DRIVEN         = 1
export SCAN_CHAINS                    = 8

# Spare clusters and then the scan chains go in once every cell has its
# place, after the global placement with the pins. The placement without
# pins is skipped, since the pins are fixed by then. About 2% of the
# cells are spares: 48 clusters of 18, one in four with a flip-flop
# (specification, section 8.4).
export POST_GLOBAL_PLACE_TCL          = $(CAPELIN_FLOW)/global_place_edits.tcl
export SPARE_CLUSTERS                 = 48
export SPARE_REACH                    = 150

# The flow's pin placer also moves fixed pins, so the committed order is
# put back right after it.
export POST_IO_PLACEMENT_TCL          = $(CAPELIN_FLOW)/pins.tcl

# Ahead of repair the SRAM ties are shared by place and held, and the
# deal bus gets its repeaters at the spacing of the lane budgets'
# derivation (Lane port budgets, section 3).
export PRE_RESIZE_TCL                 = $(CAPELIN_FLOW)/place_edits.tcl
export DEAL_PINS                      = sub_data* sub_tag* sub_valid
export DEAL_REPEATER                  = sg13g2_buf_4
export DEAL_SPACING                   = 250
export DEAL_BAND_ROWS                 = 12

# =====================================================================
# Clock tree and repair
# =====================================================================
export CTS_CLUSTER_SIZE       = 8

# Repair margins
# Each covers the worst 1% of the amount by which the global route's
# estimate reads an endpoint better than sign-off does, among endpoints
# near failing. On the release 1.0 layouts that was 0.555 ns of setup,
# all on SRAM read paths, whose estimated load is about half of the
# extracted one, and 0.052 ns of hold at the fast corner (run record
# margin-01). On the release 1.1 layouts it grew to 0.653 ns and
# 0.100 ns (run record margin-02).
export SETUP_SLACK_MARGIN     = 0.66
export HOLD_SLACK_MARGIN      = 0.10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/cts_repair.tcl

# The lane outputs that feed the top's logic before any register are
# repaired against the top's share of their budget. The lane uses about
# 1 ns of its 2.08 ns share on them, and the gated layout left the top
# 0.087 ns over its 6.0 ns at u_lane3/res_tag[9] (run record gating-01).
export LANE_OUTPUT_PINS       = u_lane*/res_tag* u_lane*/res_valid u_lane*/sub_ready u_lane*/dmrs_busy u_lane*/hreq_valid
export LANE_OUTPUT_RESERVE    = 1.0
export LANE_SETUP_UNCERTAINTY = 0.25

# Load repair aims 20% under the limits, because the routed load of an
# SRAM read pin came out 12% over its own limit of 64 fF (capelin-06).
export CAP_MARGIN             = 20

# SRAM clock pins leave the tree 1 ns ahead of the registers that
# capture their reads, which the read path needs.
export CLOCK_EDIT_TCL         = $(CAPELIN_FLOW)/clock_edits.tcl
export SRAM_CLOCK_LEAD        = 1.0

# Lane clock pins come later by about the amount by which the lane's
# registers ran ahead of the top's beyond the 0.17 ns of release 1.1
# once the spare cells were in (0.35 ns, release 1.2 candidate 2447063).
export LANE_CLOCK_SHIFT       = 0.18

# Hold budget edits after the routed repair
export ROUTE_EDIT_TCL         = $(CAPELIN_FLOW)/route_edits.tcl

# =====================================================================
# Run
# =====================================================================
export NUM_CORES           ?= 4
export SKIP_REPORT_METRICS ?= 1
