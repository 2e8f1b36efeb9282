# ---------------------------------------------------------------------
# checks.mk
# Commands of the project's own checks
# ---------------------------------------------------------------------

BUILD_DIR     ?= build
CHECKS_DIR    ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_PYTHON  ?= python3
CHECK_SIM     ?= poppy
CHECK_STA     ?= /usr/local/bin/laypnr

# =====================================================================
# Kit views
# =====================================================================
CHECK_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_CELL_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SRAMS     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

CHECK_CELL_MODELS = $(CHECK_CELL_DIR)/sg13g2_stdcell.v $(CHECK_CELL_DIR)/sg13g2_udp.v
CHECK_SRAM_MODELS = $(foreach m,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/verilog/$(m).v) \
                    $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CHECK_LEFS_eq_lane = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
CHECK_LEFS_capelin = $(CHECK_LEFS_eq_lane) \
                     $(foreach m,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lef/$(m).lef) \
                     $(BUILD_DIR)/eq_lane/eq_lane.lef

# Liberty of each corner, for the flat netlist and for the top with the
# lane as a block
CHECK_LIBS_slow = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
CHECK_LIBS_fast = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
CHECK_BLOCK_LIB_slow = $(BUILD_DIR)/eq_lane/eq_lane_slow.lib
CHECK_BLOCK_LIB_fast = $(BUILD_DIR)/eq_lane/eq_lane_fast.lib

CHECK_CORNER_slow = slow_1p08V_125C
CHECK_CORNER_fast = fast_1p32V_m40C

# =====================================================================
# Design files
# =====================================================================
CHECK_RTL_eq_lane = $(shell $(CHECK_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/eq_lane.json)
CHECK_RTL_capelin = $(shell $(CHECK_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

CHECK_NETLIST_eq_lane ?= $(BUILD_DIR)/eq_lane/final.v
CHECK_NETLIST_capelin ?= $(BUILD_DIR)/capelin/final.v
CHECK_LAYOUT_NETLIST_eq_lane ?= $(BUILD_DIR)/signoff/eq_lane/layout/final.v
CHECK_LAYOUT_NETLIST_capelin ?= $(BUILD_DIR)/signoff/capelin/layout/final.v
CHECK_SYNTH_eq_lane   ?= $(BUILD_DIR)/eq_lane/synth.v
CHECK_SYNTH_capelin   ?= $(BUILD_DIR)/capelin/synth.v
CHECK_START_eq_lane   ?= $(BUILD_DIR)/eq_lane/orfs/results/ihp-sg13g2/eq_lane/base/2_floorplan.odb
CHECK_START_capelin   ?= $(BUILD_DIR)/capelin/orfs/results/ihp-sg13g2/capelin/base/2_floorplan.odb

# The final database rather than the DEF, because a DEF keeps no core
# area. Read back, its core shrinks to the rows, which stop short of the
# lanes at the top.
CHECK_FINAL_eq_lane   ?= $(BUILD_DIR)/eq_lane/orfs/results/ihp-sg13g2/eq_lane/base/6_final.odb
CHECK_FINAL_capelin   ?= $(BUILD_DIR)/capelin/orfs/results/ihp-sg13g2/capelin/base/6_final.odb

# Extracted parasitics of sign-off, one file a corner
CHECK_SPEF_eq_lane_slow ?= $(BUILD_DIR)/signoff/eq_lane/parasitics/$(CHECK_CORNER_slow).spef
CHECK_SPEF_eq_lane_fast ?= $(BUILD_DIR)/signoff/eq_lane/parasitics/$(CHECK_CORNER_fast).spef
CHECK_SPEF_capelin_slow ?= $(BUILD_DIR)/signoff/capelin/parasitics/$(CHECK_CORNER_slow).spef
CHECK_SPEF_capelin_fast ?= $(BUILD_DIR)/signoff/capelin/parasitics/$(CHECK_CORNER_fast).spef

CHECK_SDC_eq_lane_func  = constraints/eq_lane.sdc
CHECK_SDC_eq_lane_shift = constraints/eq_lane.sdc
CHECK_SDC_capelin_func  = constraints/capelin_func.sdc
CHECK_SDC_capelin_shift = constraints/capelin_shift.sdc

# Starting utilization of the plan, in percent, and its tolerance
CHECK_START_TARGET_eq_lane = 58
CHECK_START_TARGET_capelin = 53
CHECK_START_TOLERANCE      = 1.0

CHECK_BLOCKS = u_lane0 u_lane1 u_lane2 u_lane3

# =====================================================================
# Run helpers
# =====================================================================
# $(call check_inputs,LABEL,FILES)
check_inputs = for file in $(2); do \
                 [ -r "$$file" ] || { echo "$(1): FAIL: missing input $$file"; exit 1; }; \
               done

# $(call check_run,LOG,LABEL,PREFIX,COMMAND)
# A run passes only on exit 0 with a last PREFIX line that ends in PASS, so
# a crash, a time-out or a cut log fails too. That line, less its prefix,
# is printed after the label as the run's summary.
define check_run
	@mkdir -p $(dir $(1))
	@timeout $(CHECK_TIMEOUT) $(4) > $(1) 2>&1; status=$$?; \
	  summary=$$(grep -a '^$(3)' $(1) | tail -1); \
	  summary=$${summary#$(3)}; \
	  summary=$${summary# }; \
	  if [ $$status -eq 124 ]; then \
	    echo "$(2): FAIL: timed out after $(CHECK_TIMEOUT) s, see $(1)"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || [ "$${summary%PASS}" = "$$summary" ]; then \
	    tail -15 $(1); \
	    reason=$${summary#FAIL: }; \
	    echo "$(2): FAIL: $${reason:-exit $$status}, see $(1)"; exit 1; \
	  fi; \
	  echo "$(2): $$summary"
endef

# $(call check_sim,LOG,LABEL,PREFIX,ARGUMENTS)
check_sim = $(call check_run,$(1),$(2),$(3),$(CHECK_SIM) sim --threads $(CHECK_THREADS) $(4))

# $(call check_sta,LOG,LABEL,PREFIX,SCRIPT,VARIABLES)
check_sta = $(call check_run,$(1),$(2),$(3),env $(5) $(CHECK_STA) -no_init -threads $(CHECK_THREADS) -exit $(4))

# =====================================================================
# Every check
# =====================================================================
# Each run prints one summary line. All runs go ahead after a failure, and
# the count at the end decides.
CHECK_STEPS = check-xprop-eq_lane-rtl check-xprop-capelin-rtl check-xprop-capelin-rtl-test \
              check-xprop-eq_lane-synth check-xprop-capelin-synth check-xprop-capelin-synth-test \
              check-xprop-eq_lane-final check-xprop-capelin-final check-xprop-capelin-final-test \
              check-scan-eq_lane check-scan-capelin \
              $(foreach run,$(FLAT_RUNS),check-flat-timing-$(run)) \
              $(foreach level,$(CLOCK_LEVELS),check-clocks-$(level)-start \
                $(foreach run,$(CLOCK_RUNS),check-clocks-$(level)-$(run))) \
              latency latency-netlist throughput power-duty check-macro-pins check-antenna-capelin

.PHONY: checks check-xprop check-scan check-flat-timing check-clocks \
        check-xprop-rtl check-xprop-synth check-xprop-final \
        check-xprop-eq_lane-rtl check-xprop-capelin-rtl check-xprop-capelin-rtl-test

checks:
	@passed=0; failed=0; missed=""; \
	for step in $(filter-out $(CHECK_SKIP),$(CHECK_STEPS)); do \
	  if $(MAKE) --no-print-directory -s $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed$${missed:+ ($${missed# })}"; \
	[ $$failed -eq 0 ]

# =====================================================================
# Four-state reset simulation
# =====================================================================
XPROP_DIR    = $(CHECKS_DIR)/xprop
XPROP_MODELS = $(foreach file,$(CHECK_CELL_MODELS),-v $(file))
XPROP_SRAMS  = -DFUNCTIONAL $(foreach file,$(CHECK_SRAM_MODELS),-v $(file))

# Gate netlists by kind, final after layout and synth before it
XPROP_LANE_final = $(CHECK_NETLIST_eq_lane)
XPROP_LANE_synth = $(CHECK_SYNTH_eq_lane)
XPROP_TOP_final  = $(CHECK_NETLIST_capelin) $(CHECK_NETLIST_eq_lane)
XPROP_TOP_synth  = $(CHECK_SYNTH_capelin) $(CHECK_SYNTH_eq_lane)

check-xprop: check-xprop-rtl check-xprop-synth check-xprop-final
check-xprop-rtl: check-xprop-eq_lane-rtl check-xprop-capelin-rtl check-xprop-capelin-rtl-test
check-xprop-synth: check-xprop-eq_lane-synth check-xprop-capelin-synth check-xprop-capelin-synth-test
check-xprop-final: check-xprop-eq_lane-final check-xprop-capelin-final check-xprop-capelin-final-test

check-xprop-eq_lane-rtl:
	@$(call check_inputs,xprop eq_lane rtl,$(CHECK_RTL_eq_lane) $(CHECK_CELL_MODELS))
	$(call check_sim,$(XPROP_DIR)/eq_lane_rtl.log,xprop eq_lane rtl,xprop:,--top xprop_lane_tb \
	  $(XPROP_MODELS) $(CHECK_RTL_eq_lane) checks/xprop/xprop_lane_tb.sv)

check-xprop-capelin-rtl:
	@$(call check_inputs,xprop capelin rtl,$(CHECK_RTL_capelin) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
	$(call check_sim,$(XPROP_DIR)/capelin_rtl.log,xprop capelin rtl,xprop:,--top xprop_top_tb \
	  $(XPROP_MODELS) $(XPROP_SRAMS) $(CHECK_RTL_capelin) checks/xprop/xprop_top_tb.sv)

check-xprop-capelin-rtl-test:
	@$(call check_inputs,xprop capelin rtl,$(CHECK_RTL_capelin) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
	$(call check_sim,$(XPROP_DIR)/capelin_rtl_test_mode.log,xprop capelin rtl,xprop:,--top xprop_top_tb \
	  +test_mode=1 $(XPROP_MODELS) $(XPROP_SRAMS) $(CHECK_RTL_capelin) checks/xprop/xprop_top_tb.sv)

check-xprop-eq_lane-%:
	@$(call check_inputs,xprop eq_lane $*,$(XPROP_LANE_$*) $(CHECK_CELL_MODELS))
	$(call check_sim,$(XPROP_DIR)/eq_lane_$*.log,xprop eq_lane $*,xprop:,--top xprop_lane_tb -nospecify \
	  $(XPROP_MODELS) $(XPROP_LANE_$*) checks/xprop/xprop_lane_tb.sv)

check-xprop-capelin-%-test:
	@$(call check_inputs,xprop capelin $*,$(XPROP_TOP_$*) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
	$(call check_sim,$(XPROP_DIR)/capelin_$*_test_mode.log,xprop capelin $*,xprop:,--top xprop_top_tb \
	  +test_mode=1 -nospecify $(XPROP_MODELS) $(XPROP_SRAMS) $(XPROP_TOP_$*) checks/xprop/xprop_top_tb.sv)

check-xprop-capelin-%:
	@$(call check_inputs,xprop capelin $*,$(XPROP_TOP_$*) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
	$(call check_sim,$(XPROP_DIR)/capelin_$*.log,xprop capelin $*,xprop:,--top xprop_top_tb -nospecify \
	  $(XPROP_MODELS) $(XPROP_SRAMS) $(XPROP_TOP_$*) checks/xprop/xprop_top_tb.sv)

# =====================================================================
# Scan shift
# =====================================================================
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NETLISTS_eq_lane = $(CHECK_NETLIST_eq_lane)
SCAN_NETLISTS_capelin = $(CHECK_NETLIST_capelin) $(CHECK_NETLIST_eq_lane)
SCAN_BENCH_eq_lane    = scan_lane_tb
SCAN_BENCH_capelin    = scan_top_tb

check-scan: check-scan-eq_lane check-scan-capelin

check-scan-%:
	@$(call check_inputs,scan trace $*,$(SCAN_NETLISTS_$*) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))
	$(call check_run,$(SCAN_DIR)/$*_chains.log,scan trace $*,scan chains:,$(CHECK_PYTHON) checks/scan/scan_chains.py \
	  --top $* --list 'spare_*_flop_*' $(foreach file,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),--model $(file)) \
	  --plusargs $(SCAN_DIR)/$*.plusargs $(SCAN_NETLISTS_$*))
	$(call check_run,$(SCAN_DIR)/$*_gates.log,scan gates $*,scan gates:,$(CHECK_PYTHON) checks/scan/scan_gates.py \
	  --top $* $(foreach file,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),--model $(file)) $(SCAN_NETLISTS_$*))
	$(call check_sim,$(SCAN_DIR)/$*_shift.log,scan shift $*,scan shift:,--top $(SCAN_BENCH_$*) -nospecify \
	  $(XPROP_MODELS) $(XPROP_SRAMS) $(SCAN_NETLISTS_$*) checks/scan/scan_shift.sv \
	  checks/scan/$(SCAN_BENCH_$*).sv -f $(SCAN_DIR)/$*.plusargs)

# =====================================================================
# Flat timing
# =====================================================================
# The netlists are those that sign-off writes from the final layouts, from
# which it extracts the parasitics, so every net name matches. The flow's
# own final netlist leaves out the antenna diodes. FLAT_LEVEL=eq_lane
# times the lane alone.
#
# At the top, every lane pin is also held to the lane's budgets, read from
# the lane's constraints of the same mode. FLAT_BUDGET_OVERRIDE replaces
# budgets for a run, for example "input_max=3.5 output_min=0.1" in ns.
FLAT_LEVEL ?= capelin
FLAT_BUDGET_OVERRIDE ?=
FLAT_DIR    = $(CHECKS_DIR)/flat_timing
FLAT_RUNS   = func_slow func_fast shift_slow shift_fast
FLAT_CHECKS_slow = setup hold
FLAT_CHECKS_fast = hold

FLAT_NETLISTS_eq_lane = $(CHECK_LAYOUT_NETLIST_eq_lane)
FLAT_NETLISTS_capelin = $(CHECK_LAYOUT_NETLIST_capelin) $(CHECK_LAYOUT_NETLIST_eq_lane)
FLAT_BLOCKS_eq_lane   =
FLAT_BLOCKS_capelin   = $(CHECK_BLOCKS)

# Mode and corner of a run named MODE_CORNER
flat_mode   = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

check-flat-timing: $(foreach run,$(FLAT_RUNS),check-flat-timing-$(run))

check-flat-timing-%:
	$(call check_sta,$(FLAT_DIR)/$(FLAT_LEVEL)_$*.log,flat timing $(FLAT_LEVEL) $(flat_mode) $(flat_corner),flat timing:,checks/flat_timing.tcl, \
	  FLAT_TOP=$(FLAT_LEVEL) FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) \
	  FLAT_CHECKS="$(FLAT_CHECKS_$(flat_corner))" FLAT_LIBS="$(CHECK_LIBS_$(flat_corner))" \
	  FLAT_NETLISTS="$(FLAT_NETLISTS_$(FLAT_LEVEL))" FLAT_BLOCKS="$(FLAT_BLOCKS_$(FLAT_LEVEL))" \
	  FLAT_SPEF=$(CHECK_SPEF_$(FLAT_LEVEL)_$(flat_corner)) \
	  FLAT_BLOCK_SPEF=$(CHECK_SPEF_eq_lane_$(flat_corner)) \
	  FLAT_SDC=$(CHECK_SDC_$(FLAT_LEVEL)_$(flat_mode)) FLAT_LANE_SDC=$(CHECK_SDC_eq_lane_$(flat_mode)) \
	  FLAT_BUDGET_OVERRIDE="$(FLAT_BUDGET_OVERRIDE)")

# =====================================================================
# Clock tree and utilization
# =====================================================================
CLOCK_DIR     = $(CHECKS_DIR)/clocks
CLOCK_LEVELS ?= eq_lane capelin
CLOCK_RUNS    = func_slow func_fast shift_slow shift_fast
CLOCK_LIBS_eq_lane_slow = $(CHECK_LIBS_slow)
CLOCK_LIBS_eq_lane_fast = $(CHECK_LIBS_fast)
CLOCK_LIBS_capelin_slow = $(CHECK_LIBS_slow) $(CHECK_BLOCK_LIB_slow)
CLOCK_LIBS_capelin_fast = $(CHECK_LIBS_fast) $(CHECK_BLOCK_LIB_fast)

# Level, mode and corner of a run named LEVEL-MODE_CORNER
clock_level  = $(firstword $(subst -, ,$*))
clock_mode   = $(word 1,$(subst _, ,$(lastword $(subst -, ,$*))))
clock_corner = $(word 2,$(subst _, ,$(lastword $(subst -, ,$*))))

check-clocks: $(foreach level,$(CLOCK_LEVELS),check-clocks-$(level)-start \
                $(foreach run,$(CLOCK_RUNS),check-clocks-$(level)-$(run)))

check-clocks-%-start:
	$(call check_sta,$(CLOCK_DIR)/$*_start.log,clock report $* start,clock report:,checks/clock_report.tcl, \
	  CLOCK_STAGE=start CLOCK_LAYOUT=$(CHECK_START_$*) CLOCK_LEFS="$(CHECK_LEFS_$*)" \
	  CLOCK_START_TARGET=$(CHECK_START_TARGET_$*) CLOCK_START_TOLERANCE=$(CHECK_START_TOLERANCE))

check-clocks-%:
	$(call check_sta,$(CLOCK_DIR)/$*.log,clock report $(clock_level) $(clock_mode) $(clock_corner),clock report:,checks/clock_report.tcl, \
	  CLOCK_STAGE=final CLOCK_LAYOUT=$(CHECK_FINAL_$(clock_level)) CLOCK_LEFS="$(CHECK_LEFS_$(clock_level))" \
	  CLOCK_MODE=$(clock_mode) CLOCK_CORNER=$(clock_corner) \
	  CLOCK_LIBS="$(CLOCK_LIBS_$(clock_level)_$(clock_corner))" \
	  CLOCK_SPEF=$(CHECK_SPEF_$(clock_level)_$(clock_corner)) \
	  CLOCK_SDC=$(CHECK_SDC_$(clock_level)_$(clock_mode)))

# =====================================================================
# SRAM control pins
# =====================================================================
# Setup slack and slew at the enable, write and read pins of every SRAM
# of the top, with the lane as its timing view. PINS_LAYOUT and PINS_SPEF
# take another build's database and parasitics, and PINS_LIMIT_OVERRIDE
# replaces the Liberty's slew limit for a run, in ns.
PINS_DIR            ?= $(CHECKS_DIR)/macro_pins
PINS_MODE           ?= func
PINS_CORNER         ?= slow
PINS_NAMES          ?= A_MEN A_WEN A_REN
PINS_MACRO_COUNT    ?= 18
PINS_LAYOUT         ?= $(CHECK_FINAL_capelin)
PINS_SPEF           ?= $(CHECK_SPEF_capelin_$(PINS_CORNER))
PINS_LIBS           ?= $(CHECK_LIBS_$(PINS_CORNER)) $(CHECK_BLOCK_LIB_$(PINS_CORNER))
PINS_TABLE          ?= $(PINS_DIR)/capelin_$(PINS_MODE)_$(PINS_CORNER).txt
PINS_LIMIT_OVERRIDE ?=

.PHONY: check-macro-pins
check-macro-pins:
	$(call check_sta,$(PINS_DIR)/capelin_$(PINS_MODE)_$(PINS_CORNER).log,macro pins capelin $(PINS_MODE) $(PINS_CORNER),macro pins:,checks/macro_pins.tcl, \
	  PINS_LAYOUT=$(PINS_LAYOUT) PINS_SPEF=$(PINS_SPEF) PINS_LIBS="$(PINS_LIBS)" \
	  PINS_SDC=$(CHECK_SDC_capelin_$(PINS_MODE)) PINS_MODE=$(PINS_MODE) PINS_CORNER=$(PINS_CORNER) \
	  PINS_MASTERS="$(CHECK_SRAMS)" PINS_MACRO_COUNT=$(PINS_MACRO_COUNT) PINS_NAMES="$(PINS_NAMES)" \
	  PINS_TABLE=$(PINS_TABLE) PINS_LIMIT_OVERRIDE="$(PINS_LIMIT_OVERRIDE)")

# Distance of a spare AND2 from its macro pin, from the table of the last
# run and the Liberty and extraction rules of the PDK
PINS_RULES          ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: pin-distance
pin-distance:
	@$(call check_inputs,pin distance,$(PINS_TABLE) $(PINS_SPEF) $(PINS_RULES) $(CHECK_LIBS_$(PINS_CORNER)))
	$(CHECK_PYTHON) checks/pin_distance.py --table $(PINS_TABLE) --spef $(PINS_SPEF) --rules $(PINS_RULES) \
	  --cell-lib $(firstword $(CHECK_LIBS_$(PINS_CORNER))) \
	  $(foreach file,$(wordlist 2,99,$(CHECK_LIBS_$(PINS_CORNER))),--macro-lib $(file)) \
	  > $(PINS_DIR)/distance_$(PINS_CORNER).txt
	@cat $(PINS_DIR)/distance_$(PINS_CORNER).txt
