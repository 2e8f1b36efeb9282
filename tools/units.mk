# ---------------------------------------------------------------------
# units.mk
# Simulator runs of the unit testbenches
# ---------------------------------------------------------------------

UNITS_DIR     ?= $(BUILD_DIR)/units
UNITS_SIM     ?= poppy
UNITS_THREADS ?= 4
UNITS_TIMEOUT ?= 300
UNITS_PYTHON  ?= python3
UNITS_SEEDS   ?= 1 2 3 4 5

UNITS_ROOT     = $(abspath $(UNITS_DIR))
UNITS_VECTORS  = $(UNITS_ROOT)/vectors
UNITS_LOGS     = $(UNITS_ROOT)/logs

# =====================================================================
# Design files
# =====================================================================
UNITS_KIT   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNITS_CELLS = -DFUNCTIONAL $(UNITS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              -v $(UNITS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNITS_SRAMS = -DFUNCTIONAL \
              $(UNITS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(UNITS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(UNITS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

UNITS_LANE_RTL = $(shell $(UNITS_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/eq_lane.json)
UNITS_TOP_RTL  = $(shell $(UNITS_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
UNITS_BACK_RTL = $(addprefix $(CURDIR)/rtl/,cap_clock_gate.sv cap_gated_words.sv cap_sram_512x64.sv \
                   cap_sram_256x32.sv cap_collect.sv cap_idft.sv cap_combine.sv cap_acc_bank.sv \
                   cap_egress.sv)

# The lane and the top of release 1.0, read from its commit, with every
# module of their files renamed with the prefix release_
UNITS_RELEASE      = 6ca1a8d
UNITS_RELEASE_LANE = $(UNITS_ROOT)/release/release_lane.sv
UNITS_RELEASE_TOP  = $(UNITS_ROOT)/release/release_capelin.sv

# Packages and an include shared by several benches
UNITS_COMMON        = $(CURDIR)/tests/unit/common
UNITS_BENCH_PACKAGE = $(UNITS_COMMON)/unit_bench.sv
UNITS_LANE_PACKAGES = $(UNITS_BENCH_PACKAGE) $(UNITS_COMMON)/lane_bench.sv
UNITS_COMPARE       = $(UNITS_COMMON)/output_compare.sv
UNITS_INCLUDE       = +incdir+$(UNITS_COMMON)

# =====================================================================
# Benches
# =====================================================================
# Each bench gives its files, modes, pass line and figure line, and, as
# functions of the seed, the folder it runs in, the vectors it reads and
# its own plusargs. The output side benches read their vectors by bare
# file name, so they run in the vector folder.
UNITS_BENCHES = lane_tb lane_response_tb lane_port_tb lane_gating_tb capelin_gating_tb front_tb xbar_tb back_tb idft_tb

# lane_tb
UNIT_FILES_lane_tb          = $(UNITS_CELLS) $(UNITS_LANE_RTL) $(UNITS_LANE_PACKAGES) $(UNITS_INCLUDE) \
                              tests/unit/lane/lane_tb.sv
UNIT_FOLDER_lane_tb         = $(CURDIR)
UNIT_VECTORS_lane_tb        = $(addprefix $(UNITS_VECTORS)/lane/$(1)/,lane_beats.hex lane_memory.hex lane_results.hex)
UNIT_ARGS_lane_tb           = +vectors=$(UNITS_VECTORS)/lane/$(1)
UNIT_MODES_lane_tb          = default steady slow
UNIT_MODE_lane_tb_default   =
UNIT_MODE_lane_tb_steady    = +stall=0 +ready=100 +hready=100 +contention=0
UNIT_MODE_lane_tb_slow      = +stall=60 +ready=15 +hready=30 +contention=3
UNIT_PASS_lane_tb           = ^BENCH PASS$$
UNIT_FIGURE_lane_tb         = s/^\([0-9]* beats, [0-9]* results, [0-9]* cycles\)$$/\1/p

# The response bench sets the lane's slot count through its parameter and
# checks it against +slots, so a lost parameter fails the run.
UNIT_FILES_lane_response_tb  = $(UNITS_CELLS) $(UNITS_LANE_RTL) $(UNITS_LANE_PACKAGES) $(UNITS_INCLUDE) \
                               tests/unit/lane/lane_response_tb.sv
UNIT_FOLDER_lane_response_tb = $(CURDIR)
UNIT_VECTORS_lane_response_tb = $(addprefix $(UNITS_VECTORS)/lane_response/$(1)/,lane_beats.hex lane_memory.hex \
                                  lane_results.hex)
UNIT_ARGS_lane_response_tb   = +vectors=$(UNITS_VECTORS)/lane_response/$(1)
UNIT_MODES_lane_response_tb  = between3 waiting3 between6 waiting6
$(foreach slots,3 6,$(foreach case,between waiting,\
  $(eval UNIT_MODE_lane_response_tb_$(case)$(slots) = -G RE_SLOTS=$(slots) +slots=$(slots) +case=$(case))))
UNIT_PASS_lane_response_tb   = ^BENCH PASS$$
UNIT_FIGURE_lane_response_tb = s/^RE_SLOTS [0-9]*, \(.* cycles\)$$/\1/p

# The port bench keeps its vectors in the cases folder and steps through
# its own phases, so it has one mode.
UNITS_LANE_CASES           ?= $(CURDIR)/tests/cases
UNIT_FILES_lane_port_tb     = $(UNITS_CELLS) $(UNITS_LANE_RTL) tests/unit/lane/lane_port_tb.sv
UNIT_FOLDER_lane_port_tb    = $(CURDIR)
UNIT_VECTORS_lane_port_tb   = $(foreach set,lane_ports lane_extremes,\
                                $(addprefix $(UNITS_LANE_CASES)/$(set)/,lane_beats.hex lane_memory.hex lane_results.hex))
UNIT_ARGS_lane_port_tb      = +cases=$(UNITS_LANE_CASES) +seed=$(1)
UNIT_MODES_lane_port_tb     = phases
UNIT_MODE_lane_port_tb_phases =
UNIT_PASS_lane_port_tb      = ^BENCH PASS$$
UNIT_FIGURE_lane_port_tb    = s/^\([0-9]* errors in [0-9]* cycles\)$$/\1/p

# The gating bench compares every output of the lane with release 1.0's
# in every cycle, on the lane's three case sets and a set of its own.
UNIT_FILES_lane_gating_tb   = $(UNITS_CELLS) $(UNITS_LANE_RTL) $(UNITS_RELEASE_LANE) \
                              $(UNITS_LANE_PACKAGES) $(UNITS_COMPARE) $(UNITS_INCLUDE) tests/unit/lane/lane_gating_tb.sv
UNIT_FOLDER_lane_gating_tb  = $(CURDIR)
UNIT_VECTORS_lane_gating_tb = $(UNITS_RELEASE_LANE) $(foreach set,lane_unit lane_ports lane_extremes,\
                                $(addprefix $(UNITS_LANE_CASES)/$(set)/,lane_beats.hex lane_memory.hex))
UNIT_ARGS_lane_gating_tb    = +cases=$(UNITS_LANE_CASES) +seed=$(1)
UNIT_MODES_lane_gating_tb   = compare
UNIT_MODE_lane_gating_tb_compare =
UNIT_PASS_lane_gating_tb    = ^BENCH PASS$$
UNIT_FIGURE_lane_gating_tb  = s/^\([0-9]* cycles compared\), .*, \([0-9]* differ\)$$/\1, \2/p

# The top's gating bench replays one case of the top's testbench a mode,
# about 50 s for all twelve, so it runs with one seed.
UNITS_TOP_CASES              = workload latency reset config users sizes repeat backpressure cut \
                               resets extremes wrap
UNIT_SEEDS_capelin_gating_tb = 1
UNIT_FILES_capelin_gating_tb = $(UNITS_CELLS) $(UNITS_SRAMS) $(UNITS_TOP_RTL) $(UNITS_RELEASE_TOP) \
                               $(UNITS_BENCH_PACKAGE) $(UNITS_COMPARE) tests/unit/top/capelin_gating_tb.sv
UNIT_FOLDER_capelin_gating_tb  = $(CURDIR)
UNITS_TOP_CASE_DIR           = $(CURDIR)/tests/cases
UNIT_VECTORS_capelin_gating_tb = $(UNITS_RELEASE_TOP) $(foreach case,$(UNITS_TOP_CASES),$(UNITS_TOP_CASE_DIR)/$(case)/in.hex)
UNIT_ARGS_capelin_gating_tb  = +cases=$(UNITS_TOP_CASE_DIR) +seed=$(1)
UNIT_MODES_capelin_gating_tb = $(UNITS_TOP_CASES)
$(foreach case,$(UNITS_TOP_CASES),$(eval UNIT_MODE_capelin_gating_tb_$(case) = +case=$(case)))
UNIT_PASS_capelin_gating_tb  = ^BENCH PASS$$
UNIT_FIGURE_capelin_gating_tb = s/^case [a-z]*: \([0-9]* cycles compared\), .*, \([0-9]* differ\)$$/\1, \2/p

# front_tb
UNIT_FILES_front_tb         = -f tests/unit/front/front.f
UNIT_FOLDER_front_tb        = $(CURDIR)
UNIT_VECTORS_front_tb       =
UNIT_ARGS_front_tb          =
UNIT_MODES_front_tb         = default
UNIT_MODE_front_tb_default  =
UNIT_PASS_front_tb          = ^front_tb: 1 passed, 0 failed$$
UNIT_FIGURE_front_tb        = s/^model: //p

# xbar_tb
UNIT_FILES_xbar_tb          = -f tests/unit/front/xbar.f
UNIT_FOLDER_xbar_tb         = $(CURDIR)
UNIT_VECTORS_xbar_tb        =
UNIT_ARGS_xbar_tb           =
UNIT_MODES_xbar_tb          = default
UNIT_MODE_xbar_tb_default   =
UNIT_PASS_xbar_tb           = ^xbar_tb: 1 passed, 0 failed$$
UNIT_FIGURE_xbar_tb         = s/^\(reads checked .*\)$$/\1/p

# The generator prints the line and beat counts that the bench takes as
# plusargs, and they are kept beside the vectors.
UNIT_FILES_back_tb          = $(UNITS_CELLS) $(UNITS_SRAMS) $(UNITS_BACK_RTL) $(UNITS_INCLUDE) \
                              $(CURDIR)/tests/unit/back/back_tb.sv
UNIT_FOLDER_back_tb         = $(UNITS_VECTORS)/back/$(1)
UNIT_VECTORS_back_tb        = $(addprefix $(UNITS_VECTORS)/back/$(1)/,back_lines.hex back_beats.hex plusargs)
UNIT_ARGS_back_tb           = +seed=$(1) $$(cat $(UNITS_VECTORS)/back/$(1)/plusargs)
UNIT_MODES_back_tb          = default backpressure open
UNIT_MODE_back_tb_default   =
UNIT_MODE_back_tb_backpressure = +ready=2
UNIT_MODE_back_tb_open      = +ready=8
UNIT_PASS_back_tb           = ^PASS back_tb
UNIT_FIGURE_back_tb         = s/^PASS back_tb //p

# idft_tb
UNIT_FILES_idft_tb          = $(UNITS_CELLS) $(addprefix $(CURDIR)/rtl/,cap_clock_gate.sv cap_gated_words.sv \
                              cap_idft.sv) $(UNITS_INCLUDE) $(CURDIR)/tests/unit/back/idft_tb.sv
UNIT_FOLDER_idft_tb         = $(UNITS_VECTORS)/idft/$(1)
UNIT_VECTORS_idft_tb        = $(UNITS_VECTORS)/idft/$(1)/idft_vectors.hex
UNIT_ARGS_idft_tb           =
UNIT_MODES_idft_tb          = plain stall reset reset_stall
UNIT_MODE_idft_tb_plain     =
UNIT_MODE_idft_tb_stall     = +stall=40
UNIT_MODE_idft_tb_reset     = +reset
UNIT_MODE_idft_tb_reset_stall = +reset +stall=40
UNIT_PASS_idft_tb           = ^PASS idft_tb 30 jobs$$
UNIT_FIGURE_idft_tb         = s/^PASS idft_tb //p

# =====================================================================
# Vectors
# =====================================================================
# One folder for each generator and seed. A set is written again only
# when its generator or the model changes.
UNITS_MODEL            = $(wildcard model/*.py)
UNITS_LANE_SUBCARRIERS = 12

# $(call unit_generate,LABEL,COMMAND)
define unit_generate
	@mkdir -p $(@D)
	@PYTHONDONTWRITEBYTECODE=1 $(2) > $(@D)/generate.log 2>&1 || \
	  { status=$$?; tail -5 $(@D)/generate.log; \
	    echo "$(1): FAIL: generator exit $$status, see $(@D)/generate.log"; exit 1; }
endef

$(UNITS_VECTORS)/lane/%/lane_beats.hex $(UNITS_VECTORS)/lane/%/lane_memory.hex \
$(UNITS_VECTORS)/lane/%/lane_results.hex: tests/unit/lane/gen_vectors.py $(UNITS_MODEL)
	$(call unit_generate,lane vectors seed $*,$(UNITS_PYTHON) tests/unit/lane/gen_vectors.py $* $(UNITS_LANE_SUBCARRIERS) $(@D))

# six subcarriers of DMRS symbols 3 and 10 and two data symbols
UNITS_RESPONSE_SUBCARRIERS = 136,223,90,346,404,31

$(UNITS_VECTORS)/lane_response/%/lane_beats.hex $(UNITS_VECTORS)/lane_response/%/lane_memory.hex \
$(UNITS_VECTORS)/lane_response/%/lane_results.hex: tests/unit/lane/gen_vectors.py $(UNITS_MODEL)
	$(call unit_generate,lane response vectors seed $*,$(UNITS_PYTHON) tests/unit/lane/gen_vectors.py $* 6 $(@D) \
	  --subcarriers $(UNITS_RESPONSE_SUBCARRIERS) --rounds 1)

$(UNITS_VECTORS)/back/%/back_lines.hex $(UNITS_VECTORS)/back/%/back_beats.hex \
$(UNITS_VECTORS)/back/%/plusargs: tests/unit/back/back_vectors.py $(UNITS_MODEL)
	$(call unit_generate,back vectors seed $*,$(UNITS_PYTHON) tests/unit/back/back_vectors.py --out $(@D) --seed $*)
	@tail -1 $(@D)/generate.log > $(@D)/plusargs

$(UNITS_VECTORS)/idft/%/idft_vectors.hex: tests/unit/back/idft_vectors.py $(UNITS_MODEL)
	$(call unit_generate,idft vectors seed $*,$(UNITS_PYTHON) tests/unit/back/idft_vectors.py --out $@ --seed $*)

# $(call unit_release,DESIGN_FILE)
# A checkout without the release's commit cannot make the file, and the
# bench then fails.
define unit_release
	@mkdir -p $(@D)
	@files=$$(git show $(UNITS_RELEASE):$(1) | \
	    $(UNITS_PYTHON) -c 'import json,sys; print(" ".join(json.load(sys.stdin)["files"]))') && \
	  for file in $$files; do git show $(UNITS_RELEASE):$$file || exit 1; done > $@.original && \
	  modules=$$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $@.original | paste -sd '|') && \
	  sed -E "s/\<($$modules)\>/release_\1/g" $@.original > $@.renamed && \
	  mv $@.renamed $@ && rm $@.original || \
	  { echo "$(notdir $@): FAIL: cannot read the RTL of commit $(UNITS_RELEASE)"; exit 1; }
endef

$(UNITS_RELEASE_LANE):
	$(call unit_release,designs/eq_lane.json)

$(UNITS_RELEASE_TOP):
	$(call unit_release,design.json)

# =====================================================================
# Runs
# =====================================================================
# $(call unit_run,BENCH,MODE,SEED)
# A run passes only on exit 0 with its pass line in the log, so a crash,
# a time-out or a cut log fails too. The first error line of a failed run
# is shown with its verdict.
define unit_run
	@mkdir -p $(UNITS_LOGS)
	@log=$(UNITS_LOGS)/$(1)-$(2)-$(3).log; label="$(1) $(2) seed $(3)"; \
	  cd $(call UNIT_FOLDER_$(1),$(3)) && \
	  timeout $(UNITS_TIMEOUT) $(UNITS_SIM) sim --threads $(UNITS_THREADS) --build-threads $(UNITS_THREADS) \
	    $(UNIT_FILES_$(1)) --top $(1) --seed $(3) $(call UNIT_ARGS_$(1),$(3)) $(UNIT_MODE_$(1)_$(2)) \
	    > $$log 2>&1; status=$$?; \
	  figure=$$(sed -n '$(UNIT_FIGURE_$(1))' $$log | tail -1); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$label: FAIL: timed out after $(UNITS_TIMEOUT) s, see $$log"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -aq '$(UNIT_PASS_$(1))' $$log; then \
	    first=$$(grep -av 'warning:' $$log | grep -a -m1 -i 'error' || grep -a -m1 'FAIL' $$log); \
	    reason="exit $$status"; \
	    [ $$status -eq 0 ] && reason="no pass line"; \
	    echo "$$label: FAIL: $$reason$${first:+, $$first}, see $$log"; exit 1; \
	  fi; \
	  echo "$$label: $${figure:+$$figure, }PASS"
endef

# $(call unit_seeds,BENCH): the bench's own seeds, else UNITS_SEEDS
unit_seeds = $(or $(UNIT_SEEDS_$(1)),$(UNITS_SEEDS))

UNITS_RUNS = $(foreach bench,$(UNITS_BENCHES),$(foreach mode,$(UNIT_MODES_$(bench)),\
               $(foreach seed,$(call unit_seeds,$(bench)),$(bench)-$(mode)-$(seed))))

# $(call unit_target,BENCH,MODE,SEED)
define unit_target
.PHONY: unit-$(1)-$(2)-$(3)
unit-$(1)-$(2)-$(3): $(call UNIT_VECTORS_$(1),$(3))
	$$(call unit_run,$(1),$(2),$(3))
endef

$(foreach bench,$(UNITS_BENCHES),$(foreach mode,$(UNIT_MODES_$(bench)),\
  $(foreach seed,$(call unit_seeds,$(bench)),$(eval $(call unit_target,$(bench),$(mode),$(seed))))))

# =====================================================================
# Every run
# =====================================================================
# Each run prints one summary line. All runs go ahead after a failure, and
# the count at the end decides.
.PHONY: units
units:
	@passed=0; failed=0; missed=""; \
	for run in $(UNITS_RUNS); do \
	  if $(MAKE) --no-print-directory -s unit-$$run; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$run"; \
	  fi; \
	done; \
	echo "units: $$passed passed, $$failed failed$${missed:+ ($${missed# })}"; \
	[ $$failed -eq 0 ]
