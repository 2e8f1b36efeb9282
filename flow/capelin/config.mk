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
export CORNERS              = slow fast

# =====================================================================
# Floorplan
# =====================================================================
export TOP_UTILIZATION      ?= 0.53
export TOP_DIE_MARGIN       ?= 10
export TOP_LANE_GAP          = 40
export TOP_PIN_LAYER         = Metal2
export MACRO_PLACE_HALO      = 5 5

export PRE_FLOORPLAN_TCL     = $(CAPELIN_FLOW)/floorplan.tcl
export MAKE_TRACKS           = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL         = $(FLOW_COMMON)/route_layers.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(CAPELIN_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL  = $(CAPELIN_FLOW)/pins.tcl
export PIN_ORDER_FILE        = $(CAPELIN_FLOW)/pin_order.txt
export TAPCELL_TCL           = $(CAPELIN_FLOW)/rows.tcl
export PDN_TCL               = $(CAPELIN_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# =====================================================================
# Placement
# =====================================================================
export PLACE_DENSITY                 ?= 0.45
export GPL_TIMING_DRIVEN              = 0
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(CAPELIN_FLOW)/scan_stitch.tcl
export SCAN_CHAINS                    = 8

# The flow's pin placer also moves fixed pins, so the committed order is
# put back right after it.
export POST_IO_PLACEMENT_TCL          = $(CAPELIN_FLOW)/pins.tcl

# =====================================================================
# Clock tree and repair
# =====================================================================
export CTS_CLUSTER_SIZE       = 8
export HOLD_SLACK_MARGIN      = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/cts_repair.tcl

# =====================================================================
# Run
# =====================================================================
export NUM_CORES           ?= 4
export SKIP_REPORT_METRICS ?= 1
