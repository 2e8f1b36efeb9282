# ---------------------------------------------------------------------
# handoff.mk
# Timer runs that write and read the hand-off constraints
# ---------------------------------------------------------------------

HANDOFF_LEVELS := eq_lane capelin
HANDOFF_MODES  := func shift
HANDOFF_VIEWS  := slow typ fast
HANDOFF_LOGS    = $(HANDOFF_DIR)/reports

# =====================================================================
# Views of each level
# =====================================================================
# Kit corner of each view, for the cells and for the SRAMs, whose fast
# corner is characterized at -55 C
HANDOFF_CELL_CORNER_slow = slow_1p08V_125C
HANDOFF_CELL_CORNER_typ  = typ_1p20V_25C
HANDOFF_CELL_CORNER_fast = fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ  = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C

# Liberty of one view: the kit's cells, and at the top the SRAMs and the
# lane's own view from the hand-off folder
# $(call handoff_libs_LEVEL,VIEW)
handoff_libs_eq_lane = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(1)).lib
handoff_libs_capelin = $(call handoff_libs_eq_lane,$(1)) \
                       $(foreach m,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lib/$(m)_$(HANDOFF_SRAM_CORNER_$(1)).lib) \
                       $(HANDOFF_DIR)/eq_lane/eq_lane_$(1).lib

# Working constraints of one mode
# $(call handoff_source_LEVEL,MODE)
handoff_source_eq_lane = constraints/eq_lane.sdc
handoff_source_capelin = constraints/capelin_$(1).sdc

# Netlist, Liberty and SPEF of every view of a level
# $(call handoff_views,LEVEL)
handoff_views = HANDOFF_TOP=$(1) HANDOFF_CORNERS="$(HANDOFF_VIEWS)" \
                HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
                $(foreach view,$(HANDOFF_VIEWS), \
                  HANDOFF_LIBS_$(view)="$(call handoff_libs_$(1),$(view))" \
                  HANDOFF_SPEF_$(view)=$(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_CELL_CORNER_$(view)).spef)

# Level and mode of a run named LEVEL-MODE
handoff_level = $(firstword $(subst -, ,$*))
handoff_mode  = $(lastword $(subst -, ,$*))

# =====================================================================
# Runs
# =====================================================================
HANDOFF_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)-$(mode)))

.PHONY: handoff-sdc handoff-read
handoff-sdc: $(foreach run,$(HANDOFF_RUNS),handoff-sdc-$(run))
handoff-read: $(foreach run,$(HANDOFF_RUNS),handoff-read-$(run))

# The timer reads the working constraints of the mode on the hand-off
# netlist and parasitics of all three views, and writes them resolved.
handoff-sdc-%:
	$(call check_sta,$(HANDOFF_LOGS)/handoff_sdc_$(handoff_level)_$(handoff_mode).log,handoff sdc $(handoff_level) $(handoff_mode),handoff sdc:,flow/common/write_handoff_sdc.tcl, \
	  $(call handoff_views,$(handoff_level)) HANDOFF_MODE=$(handoff_mode) \
	  HANDOFF_SDC=$(call handoff_source_$(handoff_level),$(handoff_mode)) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(handoff_level)/$(handoff_level)_$(handoff_mode).sdc \
	  HANDOFF_BUDGETS=$(HANDOFF_DIR)/$(handoff_level)/$(handoff_level)_$(handoff_mode)_budgets.txt)

# A fresh session reads the written constraints against the hand-off
# views and the kit alone.
handoff-read-%:
	$(call check_sta,$(HANDOFF_LOGS)/handoff_read_$(handoff_level)_$(handoff_mode).log,handoff read $(handoff_level) $(handoff_mode),handoff read:,checks/handoff_read.tcl, \
	  $(call handoff_views,$(handoff_level)) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(handoff_level)/$(handoff_level)_$(handoff_mode).sdc)
