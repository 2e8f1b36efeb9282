# ---------------------------------------------------------------------
# tools.mk
# Commands and options of the synthesis, layout and check tools
# ---------------------------------------------------------------------

# =====================================================================
# Executables
# =====================================================================
SYNTH_EXE    ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE    ?= eqcheck

# =====================================================================
# Synthesis
# =====================================================================
SYNTH_EFFORT    ?= medium
SIGNOFF_SDC_DIR ?= /opt/signoff

# $(call synthesize,TOP,RESULTS,FILELIST,SDC,BLACKBOXES,MACRO_LIBS,MACRO_LEFS)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_RESULTS='$(2)' SYNTH_FILE_LIST='$(3)' \
	SYNTH_SDC='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' \
	SYNTH_LIBS='$(STDCELL_SLOW_LIB)' SYNTH_TECH_LEF='$(TECH_LEF)' \
	SYNTH_CELL_LEFS='$(STDCELL_LEF) $(7)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) --run-record $(2)/synth.run.json tools/synth.tcl \
	  > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(2)/synth.log || true
endef

# =====================================================================
# Layout
# =====================================================================
# Variables that the layout flow passes to the tool for every stage
PNR_FLOW_VARS = OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) \
                PNR_TOOL=laypnr $(PNR_LEVEL_VARS_$(LEVEL))

# The top aims every repair at sign-off's reading of timing, and repairs
# the last setup misses on the routed database with extracted wires.
# The tree builder spent 1.35 ns of skew on timing at the top, which
# sign-off then read 0.24 ns worse on the IDFT's multipliers (capelin-08),
# so the skew is bounded. Under a bound of 0.3 ns the gated netlist's
# registers came out 0.325 ns apart once routed, and under 0.2 ns 0.250 ns
# (run record gating-01). The routed repair's margins cover the worst 1%
# of the amount by which the flow's extraction reads an endpoint better
# than sign-off does, among endpoints near failing: 0.301 ns of setup
# and 0.046 ns of hold at the fast corner (run record margin-01).
PNR_LEVEL_VARS_capelin = PNR_AIM=1 \
                         CTS_ARGS="-sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.2" \
                         POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_eco.tcl \
                         ROUTE_ECO_SETUP_MARGIN=0.31 ROUTE_ECO_HOLD_MARGIN=0.05

# Hook scripts whose content reruns detailed routing and the stages after it
PNR_ROUTE_INPUTS_capelin = tools/route_eco.tcl flow/common/routed_buffers.tcl

# =====================================================================
# Equivalence
# =====================================================================
# $(call equivalence,TOP,WORK,FILELIST,NETLIST,BLACKBOXES,MACRO_LIBS,STAGES)
# The checker refuses inputs in its own folder and paths through links,
# so the job runs in the real folder with its inputs one level below. The
# scan outputs leave both designs, and the shift enable is held at 0.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(4) $(2)/in/net.v
	cp -r $(7) $(2)/in/stages
	$(SYNTH_EXE) ref --top $(1) --lib $(STDCELL_SLOW_LIB) \
	  $(foreach lib,$(6),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	  --remove-port scan_out -o $(2)/in/ref.v -f $(3) > $(2)/ref.log 2>&1
	sed -i -e '0,/scan_out, */s///' -e 's/^\( *\)output\( .*scan_out;\)/\1wire\2/' $(2)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: ['$(STDCELL_SLOW_LIB)'$(foreach lib,$(6),, '$(lib)')]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 2" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 1200" > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -3 equiv.log; exit $$status
endef
