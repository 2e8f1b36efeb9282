# ---------------------------------------------------------------------
# Makefile
# Capelin-MUD build from RTL to hand-off views
# ---------------------------------------------------------------------

SHELL     := /bin/bash
BUILD_DIR ?= build
NUM_CORES ?= 4
PLATFORM  := ihp-sg13g2

include tools/tools.mk

# The flow's own synthesis is never run, since the netlist is handed over,
# but its makefile still wants the name. Pictures come from the open
# OpenROAD build, which reads DEF.
YOSYS_EXE   ?= yosys
PICTURE_EXE ?= openroad

# =====================================================================
# Kit
# =====================================================================
PLATFORM_DIR     := $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_DIR         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS            := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Synthesis maps to plain reset flops, which the layout swaps for their
# scan twins. Latches and the inferred clock gate cell are never wanted.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                  sg13g2_sdf* sg13g2_dl*

# =====================================================================
# Levels
# =====================================================================
# Each level has its design description, flow constraints, modules kept
# as black boxes, and the macro views that synthesis reads.
eq_lane_JSON  := designs/eq_lane.json
eq_lane_SDC   := constraints/eq_lane.sdc
eq_lane_BOXES :=
eq_lane_LIBS  :=
eq_lane_LEFS  :=

capelin_JSON  := design.json
capelin_SDC   := constraints/capelin_func.sdc
capelin_BOXES := eq_lane
capelin_LIBS  := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                 $(BUILD_DIR)/eq_lane/eq_lane_slow.lib
capelin_LEFS  := $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                 $(BUILD_DIR)/eq_lane/eq_lane.lef

.PHONY: all lane top signoff ci FORCE
all: lane top

lane:
	$(MAKE) LEVEL=eq_lane final views

top: lane
	$(MAKE) LEVEL=capelin final views

lane-%:
	$(MAKE) LEVEL=eq_lane $*

top-%:
	$(MAKE) LEVEL=capelin $*

# Sign-off of the lane, then of the top against the lane's report, then
# the project's own checks on the parasitics that sign-off extracted.
# Every step runs after a failed one, and make fails if any step failed.
# SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv.
# The stricter antenna reading of the top's GDS takes most of an hour on
# one core, so it runs beside the two sign-off runs.
SIGNOFF_FLAGS ?=

signoff: all
	@failed=0; \
	mkdir -p $(ANTENNA_DIR); \
	$(MAKE) --no-print-directory -s check-antenna-capelin > $(ANTENNA_DIR)/step.log 2>&1 & \
	antenna=$$!; \
	signoff run signoff/eq_lane.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) -D build=$(BUILD_DIR) \
	  --out $(BUILD_DIR)/signoff/eq_lane || failed=$$((failed + 1)); \
	signoff run signoff/capelin.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) -D build=$(BUILD_DIR) \
	  -D lane_report=$(BUILD_DIR)/signoff/eq_lane/report.json \
	  --out $(BUILD_DIR)/signoff/capelin || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory checks CHECK_SKIP=check-antenna-capelin || failed=$$((failed + 1)); \
	wait $$antenna || failed=$$((failed + 1)); \
	tail -1 $(ANTENNA_DIR)/step.log; \
	echo "signoff: $$failed of 4 steps failed (eq_lane, capelin, checks, antenna)"; \
	[ $$failed -eq 0 ]

# Hand-off views after make signoff: the assembled GDS with its blocks
# checked, the DEF of both levels with the thread count and commit of
# their layout in BUILD.csv, the netlists, SPEF of every corner as
# sign-off extracted it, the constraints of each mode as the timer
# resolved them and read back, the abstract and timing views of both
# levels, the pin orders and port budgets, the spare report of each
# level, and the flat timing reports, which hold the pin-by-pin budget
# check, and IR drop reports.
# MANIFEST.csv lists every file. A missing file fails the target.
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_RUN     ?=
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SRAM_GDS = $(foreach m,$(SRAMS),--macro $(m)=$(SRAM_DIR)/gds/$(m).gds)

# The commit of the checkout, marked where tracked files differ from it.
# The run table is left out, since a recorded sign-off run rewrites it
# before the hand-off is gathered.
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' || echo +modified)

.PHONY: handoff
handoff:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff: FAIL: HANDOFF_RUN is not set (for example HANDOFF_RUN=capelin-18)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/capelin $(HANDOFF_DIR)/eq_lane $(HANDOFF_DIR)/reports

	@commit='$(HANDOFF_COMMIT)'; \
	for level in capelin eq_lane; do \
	  cores=$$(cat $(BUILD_DIR)/$$level/final.cores 2>/dev/null); \
	  [[ "$$cores" =~ ^[0-9]+$$ ]] || \
	    { echo "handoff: FAIL: layout thread count of $$level is '$${cores:-missing}'"; exit 1; }; \
	done; \
	cores=$$(cat $(BUILD_DIR)/capelin/final.cores); \
	lane_cores=$$(cat $(BUILD_DIR)/eq_lane/final.cores); \
	[ $$cores = $$lane_cores ] || \
	  { echo "handoff: FAIL: capelin was laid out at $$cores threads and eq_lane at $$lane_cores"; exit 1; }; \
	{ \
	  echo "level,cores,commit"; \
	  echo "capelin,$$cores,$$commit"; \
	  echo "eq_lane,$$lane_cores,$$commit"; \
	} > $(HANDOFF_DIR)/BUILD.csv; \
	echo "handoff: both levels laid out at $$cores threads"

	cp $(BUILD_DIR)/capelin/final.gds $(HANDOFF_DIR)/capelin/capelin.gds
	cp $(BUILD_DIR)/capelin/final.def $(HANDOFF_DIR)/capelin/capelin.def
	cp $(BUILD_DIR)/eq_lane/final.gds $(HANDOFF_DIR)/eq_lane/eq_lane.gds
	cp $(BUILD_DIR)/eq_lane/final.def $(HANDOFF_DIR)/eq_lane/eq_lane.def
	for level in capelin eq_lane; do \
	  cp $(BUILD_DIR)/signoff/$$level/layout/final.v $(HANDOFF_DIR)/$$level/$$level.v || exit 1; \
	  cp $(BUILD_DIR)/$$level/$$level.lef flow/$$level/pin_order.txt $(HANDOFF_DIR)/$$level/ || exit 1; \
	  cp $(BUILD_DIR)/$$level/spares.tsv $(HANDOFF_DIR)/$$level/$${level}_spares.tsv || exit 1; \
	  for view in slow typ fast; do \
	    cp $(BUILD_DIR)/$$level/$${level}_$$view.lib $(HANDOFF_DIR)/$$level/ || exit 1; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD_DIR)/signoff/$$level/parasitics/$$corner.spef \
	      $(HANDOFF_DIR)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp $(BUILD_DIR)/signoff/$$level/report.json $(HANDOFF_DIR)/reports/signoff_$$level.json || exit 1; \
	  for rail in VDD VSS; do \
	    cp $(BUILD_DIR)/signoff/$$level/ir/$$rail.log $(HANDOFF_DIR)/reports/ir_$${level}_$$rail.log || exit 1; \
	  done; \
	done
	for run in $(FLAT_RUNS); do \
	  cp $(FLAT_DIR)/$(FLAT_LEVEL)_$$run.log $(HANDOFF_DIR)/reports/flat_timing_$(FLAT_LEVEL)_$$run.log || exit 1; \
	done
	$(HANDOFF_PYTHON) checks/handoff_gds.py --gds $(HANDOFF_DIR)/capelin/capelin.gds --top capelin \
	  --netlist $(HANDOFF_DIR)/capelin/capelin.v --macro eq_lane=$(HANDOFF_DIR)/eq_lane/eq_lane.gds \
	  $(HANDOFF_SRAM_GDS) --threads $(NUM_CORES) > $(HANDOFF_DIR)/reports/handoff_gds.log 2>&1 || \
	  { tail -15 $(HANDOFF_DIR)/reports/handoff_gds.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/reports/handoff_gds.log
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-read
	@commit='$(HANDOFF_COMMIT)'; \
	[ -n "$${commit%+modified}" ] || { echo "handoff: FAIL: no commit for the manifest"; exit 1; }; \
	cd $(HANDOFF_DIR) && { \
	  echo "file,bytes,sha256,run,commit"; \
	  find . -type f ! -name MANIFEST.csv -printf '%P\n' | LC_ALL=C sort | while read -r file; do \
	    echo "$$file,$$(stat -c %s $$file),$$(sha256sum < $$file | cut -d ' ' -f 1),$(HANDOFF_RUN),$$commit"; \
	  done; \
	} > MANIFEST.csv
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_DIR)/MANIFEST.csv) - 1)) files of run $(HANDOFF_RUN) in $(HANDOFF_DIR)"

# Landing checks: sign-off's checks of the function at both levels, the
# unit testbenches, the workload's rate and enable duty, the lane through
# global placement with its stage and floorplan checks, equivalence of
# that netlist and its early checks, then the top's early checks on its
# synthesized netlist with the lane's views. Each step counts once.
CI_STEPS := ci-function ci-lane-function ci-units ci-throughput ci-power-duty ci-lane ci-lane-views ci-top-early
.PHONY: $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/capelin.toml --only lock,design,bench,coverage,mutants

ci-lane-function:
	signoff run signoff/eq_lane.toml --only lock,design,bench,coverage,mutants

ci-units:
	$(MAKE) --no-print-directory units

ci-throughput:
	$(MAKE) --no-print-directory throughput

ci-power-duty:
	$(MAKE) --no-print-directory power-duty

ci-lane:
	$(MAKE) LEVEL=eq_lane place-check floorplan-check early equiv

ci-lane-views:
	$(MAKE) LEVEL=eq_lane final views

ci-top-early:
	$(MAKE) LEVEL=capelin synth
	signoff run signoff/capelin.toml -D build=$(BUILD_DIR) --early $(BUILD_DIR)/capelin/synth.v

ifneq ($(LEVEL),)

# =====================================================================
# Folders of one level
# =====================================================================
VARIANT := base

OUT     := $(BUILD_DIR)/$(LEVEL)
WORK    := $(abspath $(OUT))/orfs
RESULTS := $(WORK)/results/$(PLATFORM)/$(LEVEL)/$(VARIANT)
REPORTS := $(WORK)/reports/$(PLATFORM)/$(LEVEL)/$(VARIANT)
LOGS    := $(WORK)/logs/$(PLATFORM)/$(LEVEL)/$(VARIANT)
JSON    := $($(LEVEL)_JSON)
SDC     := $($(LEVEL)_SDC)
SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(JSON) 2>/dev/null)

# The layout flow's makefile, entered after synthesis. Its first two files
# are taken as given, so stages rerun only where the stamps below say so.
# BUILD_HOME lets a level's config.mk find the views of the levels below.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk WORK_HOME=$(WORK) \
       BUILD_HOME=$(abspath $(BUILD_DIR)) \
       FLOW_VARIANT=$(VARIANT) SDC_FILE=$(abspath $(SDC)) \
       SYNTH_NETLIST_FILES=$(abspath $(OUT)/synth.v) \
       NUM_CORES=$(NUM_CORES) $(PNR_FLOW_VARS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A script of flow/common on a saved stage, in the layout flow's settings
# $(call stage_script,SCRIPT,LOG,VARIABLES)
stage_script = $(3) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/$(1) \
               RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan place cts grt route final views correlate \
        place-check floorplan-check early picture layout-picture clock-picture spare-picture spares equiv netlist

# =====================================================================
# Content stamps
# =====================================================================
# A stamp is rewritten only when the content of its inputs changes. A
# changed stage drops the flow's results of that stage and all later ones.
STAMPS := $(OUT)/stamps

# $(call refresh,NAME,FILES,RESULT_PREFIXES)
define refresh
	@mkdir -p $(STAMPS) $(RESULTS)
	@cat $(2) /dev/null | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then \
	  rm $(STAMPS)/$(1).new; \
	else \
	  echo "$(1) inputs changed: dropping stages $(3)"; \
	  for prefix in $(3); do rm -f $(RESULTS)/$${prefix}*; done; \
	  mv $(STAMPS)/$(1).new $(STAMPS)/$(1); \
	fi
endef

FLOORPLAN_INPUTS := $(wildcard flow/$(LEVEL)/*) flow/common/scan_cells.tcl \
                    flow/common/scan_swap.tcl flow/common/tie_share.tcl \
                    flow/common/post_floorplan.tcl flow/common/tracks.tcl \
                    flow/common/route_layers.tcl
FLOORPLAN_INPUTS += $(STAMPS)/flow_vars
PLACE_INPUTS     := flow/common/scan_stitch.tcl flow/common/spare_cells.tcl
CTS_INPUTS       := flow/common/cts_repair.tcl
ROUTE_INPUTS     := $(PNR_ROUTE_INPUTS_$(LEVEL))

$(STAMPS)/synth: FORCE
	@mkdir -p $(@D)
	@cat $(SOURCES) $(JSON) $(SDC) tools/synth.tcl $($(LEVEL)_LIBS) \
	  | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# =====================================================================
# Synthesis
# =====================================================================
$(OUT)/synth.f: $(STAMPS)/synth
	printf '%s\n' $(SOURCES) > $@

$(OUT)/synth.v: $(STAMPS)/synth $(OUT)/synth.f
	$(call synthesize,$(LEVEL),$(OUT)/synth,$(OUT)/synth.f,$(SDC),$($(LEVEL)_BOXES),$($(LEVEL)_LIBS),$($(LEVEL)_LEFS))
	cp $(OUT)/synth/synth.v $@

synth: $(OUT)/synth.v

# The netlist and the flow constraints enter the layout flow by content.
netlist: $(OUT)/synth.v
	@mkdir -p $(RESULTS)
	@if ! cmp -s $(OUT)/synth.v $(RESULTS)/1_2_yosys.v || \
	    ! cmp -s $(SDC) $(RESULTS)/1_2_yosys.sdc; then \
	  echo "netlist or constraints changed: dropping every stage"; \
	  rm -f $(RESULTS)/[1-6]_*; \
	  cp $(OUT)/synth.v $(RESULTS)/1_2_yosys.v; \
	  cp $(SDC) $(RESULTS)/1_2_yosys.sdc; \
	fi
	@mkdir -p $(STAMPS)
	@echo '$(PNR_FLOW_VARS)' > $(STAMPS)/flow_vars
	$(call refresh,floorplan,$(FLOORPLAN_INPUTS),1_synth 2_ 3_ 4_ 5_ 6_)
	$(call refresh,place,$(PLACE_INPUTS),3_ 4_ 5_ 6_)
	$(call refresh,cts,$(CTS_INPUTS),4_ 5_ 6_)
	$(call refresh,route,$(ROUTE_INPUTS),5_2 5_3 5_route 6_)

# =====================================================================
# Layout stages
# =====================================================================
floorplan: netlist
	$(ORFS) floorplan

place: netlist
	$(ORFS) place
	$(call stage_script,write_def.tcl,write_placed,STAGE_DB=$(RESULTS)/3_place.odb STAGE_DEF=$(abspath $(OUT))/placed.def) > /dev/null
	$(call stage_script,report_stage.tcl,report_placed,STAGE_DB=$(RESULTS)/3_place.odb STAGE_SDC=$(abspath $(SDC))) > $(OUT)/placed_timing.txt
	grep -E '^(setup|hold|area)' $(OUT)/placed_timing.txt

cts: netlist
	$(ORFS) cts

grt: netlist
	$(ORFS) grt

route: netlist
	$(ORFS) route

# Thread count of the layout, for the hand-off and a later rebuild. A call
# that rebuilds no stage keeps the record, and one that rebuilds some
# stages at another count than the rest records mixed.
final: netlist
	@touch $(OUT)/final.start
	$(ORFS) finish
	cp $(RESULTS)/6_final.gds $(OUT)/final.gds
	cp $(RESULTS)/6_final.v $(OUT)/final.v
	cp $(RESULTS)/6_final.sdc $(OUT)/final.sdc
	cp $(RESULTS)/6_final.spef $(OUT)/final.spef
	$(call stage_script,write_def.tcl,write_final,STAGE_DB=$(RESULTS)/6_final.odb STAGE_DEF=$(abspath $(OUT))/final.def) > /dev/null
	$(call stage_script,report_stage.tcl,report_final,STAGE_DB=$(RESULTS)/6_final.odb STAGE_SDC=$(abspath $(SDC)) STAGE_CLOCKED=1 STAGE_SPEF=$(RESULTS)/6_final.spef) > $(OUT)/final_timing.txt
	grep -E '^(setup|hold|area)' $(OUT)/final_timing.txt
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) spares
	@cores=$(OUT)/final.cores; \
	if [ ! $(RESULTS)/6_final.odb -nt $(OUT)/final.start ]; then \
	  [ -f $$cores ] || echo unknown > $$cores; \
	elif [ -z "$$(find $(RESULTS) -name '[1-6]_*.odb' ! -newer $(OUT)/final.start)" ]; then \
	  echo $(NUM_CORES) > $$cores; \
	elif [ -f $$cores ] && [ "$$(cat $$cores)" = $(NUM_CORES) ]; then \
	  echo $(NUM_CORES) > $$cores; \
	else \
	  echo mixed > $$cores; \
	fi; \
	echo "layout threads: $$(cat $$cores)"

# Spare report of the final layout. At the top every macro needs two free
# AND2 gates within SPARE_PIN_REACH um of its A_MEN pin (specification,
# section 8.5), or the target fails, so that a metal-only change can gate
# its control pins.
SPARE_PIN_REACH = 130
ifeq ($(LEVEL),capelin)
SPARE_REPORT_VARS = SPARE_PIN_REACH=$(SPARE_PIN_REACH)
endif

spares:
	$(call stage_script,spare_report.tcl,report_spares,STAGE_DB=$(RESULTS)/6_final.odb SPARE_TABLE=$(abspath $(OUT))/spares.tsv $(SPARE_REPORT_VARS)) > $(OUT)/spares.log
	@grep -E '^spare (report|pins)' $(OUT)/spares.log
	@! grep -q '^spare pins: .*FAIL$$' $(OUT)/spares.log

# =====================================================================
# Hand-off views
# =====================================================================
# Each corner's timing view is written in a session of its own, from the
# constraints without the driving cell, so no view takes another's delays.
VIEW_CORNERS := slow typ fast

views: $(foreach corner,$(VIEW_CORNERS),$(OUT)/$(LEVEL)_$(corner).lib) $(OUT)/$(LEVEL).lef

$(OUT)/$(LEVEL)_%.lib: $(RESULTS)/6_final.odb
	$(call stage_script,write_views.tcl,views_$*,STAGE_DB=$< STAGE_SPEF=$(RESULTS)/6_final.spef STAGE_SDC=$(abspath $(SDC)) STAGE_CLOCKED=1 VIEW_CORNER=$* VIEW_LIB=$(abspath $@)) > /dev/null

$(OUT)/$(LEVEL).lef: $(RESULTS)/6_final.odb
	$(call stage_script,write_views.tcl,views_lef,STAGE_DB=$< VIEW_LEF=$(abspath $@)) > /dev/null

# =====================================================================
# Timing against sign-off
# =====================================================================
# Slack of every sign-off endpoint in the flow's own parasitics, one
# corner a session, for the repair margins of config.mk. CORRELATE_DB
# and CORRELATE_SIGNOFF can name another build, whose top then needs
# LANE_VIEW at that build's lane.
CORRELATE_DB      ?= $(RESULTS)/6_final.odb
CORRELATE_SPEF    ?= $(dir $(CORRELATE_DB))6_final.spef
CORRELATE_SIGNOFF ?= $(BUILD_DIR)/signoff/$(LEVEL)/timing/func
CORRELATE_DIR     ?= $(OUT)/correlation
CORRELATE_VIEWS   ?= placement global_route extracted
CORRELATE_WINDOWS ?= max 1.0 min 0.3

CORRELATE_FOLDER_slow := slow_1p08V_125C
CORRELATE_FOLDER_fast := fast_1p32V_m40C
CORRELATE_SIDES_slow  := max min
CORRELATE_SIDES_fast  := min

# $(call correlate_run,VIEW,CORNER)
define correlate_run
	$(call stage_script,correlate_timing.tcl,correlate_$(1)_$(2),STAGE_DB=$(abspath $(CORRELATE_DB)) \
	  STAGE_SPEF=$(abspath $(CORRELATE_SPEF)) STAGE_CORNER=$(2) CORRELATE_VIEW=$(1) \
	  CORRELATE_SIDES="$(CORRELATE_SIDES_$(2))" CORRELATE_WINDOWS="$(CORRELATE_WINDOWS)" \
	  CORRELATE_SDC=$(abspath $(SDC)) \
	  CORRELATE_FACTS=$(abspath $(CORRELATE_SIGNOFF))/$(CORRELATE_FOLDER_$(2))/sta.tsv \
	  CORRELATE_TABLE=$(abspath $(CORRELATE_DIR))/$(1)_$(2).tsv) \
	  > $(CORRELATE_DIR)/$(1)_$(2).log || { tail -5 $(CORRELATE_DIR)/$(1)_$(2).log; exit 1; }
	@grep -E '^(repair cells|correlation|  [+-])' $(CORRELATE_DIR)/$(1)_$(2).log

endef

correlate:
	@mkdir -p $(CORRELATE_DIR)
	$(foreach view,$(CORRELATE_VIEWS),$(foreach corner,slow fast,$(call correlate_run,$(view),$(corner))))

# =====================================================================
# Checks
# =====================================================================
# Through global placement, with the checks that a landing must pass
place-check: netlist
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(call stage_script,write_def.tcl,write_gp,STAGE_DB=$(RESULTS)/3_3_place_gp.odb STAGE_DEF=$(abspath $(OUT))/gp.def STAGE_VERILOG=$(abspath $(OUT))/gp.v) > /dev/null
	$(call stage_script,check_stage.tcl,place_check,STAGE_DB=$(RESULTS)/3_3_place_gp.odb STAGE_SDC=$(abspath $(SDC)))

# Placed design against the floorplan and scan targets
floorplan-check: netlist
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(call stage_script,check_floorplan.tcl,floorplan_check,CHECK_STAGE=floorplan STAGE_DB=$(RESULTS)/2_floorplan.odb TARGETS=$(CURDIR)/flow/$(LEVEL)/targets.tcl); \
	  outline=$$?; \
	  $(call stage_script,check_floorplan.tcl,placed_check,CHECK_STAGE=placed STAGE_DB=$(RESULTS)/3_3_place_gp.odb TARGETS=$(CURDIR)/flow/$(LEVEL)/targets.tcl); \
	  placed=$$?; \
	  exit $$((outline || placed))

# Sign-off's early checks on the globally placed DEF
early: place-check
	signoff run signoff/$(LEVEL).toml $(if $(filter eq_lane,$(LEVEL)),-D build=$(BUILD_DIR)) \
	  --early $(OUT)/gp.def

$(OUT)/placed.def:
	$(MAKE) LEVEL=$(LEVEL) place

picture: $(OUT)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(OUT)/placed.def) \
	  PICTURE_PNG=$(abspath $(OUT)/placed.png) TECH_LEF=$(TECH_LEF) \
	  STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$($(LEVEL)_LEFS)" \
	  $(PICTURE_EXE) -no_init -exit flow/common/picture.tcl > $(OUT)/picture.log 2>&1

# Picture of the final layout for the documents, 800 pixels wide, from the
# DEF that the final stage writes
layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(OUT)/final.def) \
	  PICTURE_PNG=$(CURDIR)/doc/$(LEVEL)_layout.png PICTURE_PIXELS=800 \
	  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$($(LEVEL)_LEFS)" \
	  $(PICTURE_EXE) -no_init -exit flow/common/picture.tcl > $(OUT)/layout_picture.log 2>&1

# Spare clusters of the final layout over the macros, free ones blue and
# those with a used cell red, from the layout's spare report
SPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)

spare-picture:
	$(SPARE_PYTHON) flow/common/spare_picture.py --table $(OUT)/spares.tsv \
	  --png $(CURDIR)/doc/$(LEVEL)_spares.png --pixels 800

# Clock tree picture of the final layout, clock nets alone
clock-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(OUT)/final.def) \
	  PICTURE_PNG=$(CURDIR)/doc/$(LEVEL)_clock_tree.png PICTURE_PIXELS=800 PICTURE_CLOCK=1 \
	  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$($(LEVEL)_LEFS)" \
	  $(PICTURE_EXE) -no_init -exit flow/common/picture.tcl > $(OUT)/clock_picture.log 2>&1

# The last netlist of the landing flow against the RTL
equiv: place-check
	$(call equivalence,$(LEVEL),$(abspath $(OUT))/equiv,$(abspath $(OUT)/synth.f),$(abspath $(OUT)/gp.v),$($(LEVEL)_BOXES),$($(LEVEL)_LIBS),$(abspath $(OUT))/synth/stages)

endif

FORCE:

# =====================================================================
# Cases and the project's own checks
# =====================================================================
include tb/cases.mk
include tools/bench.mk
include tools/checks.mk
include tools/handoff.mk
include checks/antenna.mk
include tools/units.mk
include tools/power.mk
