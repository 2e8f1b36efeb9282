# ---------------------------------------------------------------------
# power.mk
# Enable duty run and power split of both levels
# ---------------------------------------------------------------------

POWER_DIR     ?= $(BUILD_DIR)/power
POWER_SIGNOFF ?= $(BUILD_DIR)/signoff
POWER_TIMEOUT ?= 1800
POWER_RUN     := +test=workload +period_ns=8.333
POWER_BENCH   := tb/hist_monitor.sv tb/capelin_tb.sv
POWER_LIBERTY  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach m,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
POWER_MODEL    = $(POWER_DIR)/model
POWER_BASELINE ?= checks/power/duty_baseline.tsv

# The lane's run is the top's, seen at lane 0, as its sign-off takes it
POWER_INSTANCE_capelin := capelin_tb.dut
POWER_INSTANCE_eq_lane := capelin_tb.dut.u_lane0

POWER_MODELS_eq_lane = $(CHECK_CELL_DIR)/sg13g2_stdcell.v
POWER_MODELS_capelin = $(POWER_MODELS_eq_lane) $(foreach m,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/verilog/$(m).v) \
                       $(CHECK_NETLIST_eq_lane)

# =====================================================================
# Enable duty
# =====================================================================
# Each level is flattened from its RTL with a counter on every enable.
# The flattened models must run the workload in the cycles of the RTL.
POWER_COUNT = $(CHECK_PYTHON) checks/power/enable_duty.py count --log $(POWER_DIR)/model.log \
              --reference $(POWER_DIR)/rtl.log \
              --level $(POWER_MODEL)/capelin_groups.json=$(POWER_INSTANCE_capelin) \
              --level $(POWER_MODEL)/eq_lane_groups.json=$(POWER_INSTANCE_eq_lane) \
              --out $(POWER_DIR)/duty.tsv

.PHONY: power-duty
power-duty:
	@mkdir -p $(POWER_MODEL)
	$(CHECK_PYTHON) checks/power/enable_duty.py model --design designs/eq_lane.json \
	  $(foreach file,$(POWER_LIBERTY),--liberty $(file)) --out $(POWER_MODEL)
	$(CHECK_PYTHON) checks/power/enable_duty.py model --design design.json --blackbox eq_lane \
	  $(foreach file,$(POWER_LIBERTY),--liberty $(file)) --out $(POWER_MODEL)
	@timeout $(POWER_TIMEOUT) $(CHECK_SIM) sim $(LATENCY_MODELS) $(LATENCY_RTL) $(POWER_BENCH) \
	  --top capelin_tb --seed 1 $(POWER_RUN) > $(POWER_DIR)/rtl.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/rtl.log; echo "enable duty: FAIL: RTL run, see $(POWER_DIR)/rtl.log"; exit 1; }
	@timeout $(POWER_TIMEOUT) $(CHECK_SIM) sim $(LATENCY_MODELS) $(POWER_MODEL)/capelin.sv $(POWER_MODEL)/eq_lane.sv \
	  $(POWER_BENCH) --top capelin_tb --seed 1 $(POWER_RUN) > $(POWER_DIR)/model.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/model.log; echo "enable duty: FAIL: model run, see $(POWER_DIR)/model.log"; exit 1; }
	@$(POWER_COUNT) --baseline $(POWER_BASELINE) > $(POWER_DIR)/duty.txt; \
	  status=$$?; grep "^enable duty:" $(POWER_DIR)/duty.txt | tail -5; exit $$status

# The gate and SRAM enabled cycles of the last duty run become the
# baseline, after a change that is meant to move them
.PHONY: power-duty-baseline
power-duty-baseline:
	$(POWER_COUNT) --write-baseline $(POWER_BASELINE)

# =====================================================================
# Power split
# =====================================================================
# Per-instance power of sign-off's workload run, by kind, unit and clock
# sub-tree, with the gating estimate from the duty table
.PHONY: power-split
power-split: power-split-eq_lane power-split-capelin

power-split-%:
	@mkdir -p $(POWER_DIR)
	@$(CHECK_PYTHON) checks/power/power_split.py --power $(POWER_SIGNOFF)/$*/power/instances.tsv \
	  --netlist $(CHECK_NETLIST_$*) $(foreach file,$(POWER_MODELS_$*),--model $(file)) \
	  --duty $(POWER_DIR)/duty.tsv --instance $(POWER_INSTANCE_$*) > $(POWER_DIR)/split_$*.txt; \
	  status=$$?; tail -1 $(POWER_DIR)/split_$*.txt; exit $$status
