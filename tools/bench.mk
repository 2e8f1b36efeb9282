# ---------------------------------------------------------------------
# bench.mk
# Simulator runs of the history latency monitor
# ---------------------------------------------------------------------

# The monitor is bound to the lanes' history ports, which lie inside the
# design and out of the sign-off bench's reach, so these runs are built
# apart from it.
LATENCY_DIR   ?= $(BUILD_DIR)/latency
LATENCY_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LATENCY_MODELS = -DFUNCTIONAL \
                 $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 -v $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -nospecify
LATENCY_RTL    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LATENCY_BENCH := tb/hist_monitor.sv tb/hist_bind.sv tb/capelin_tb.sv

# Every lane reads every bank uncontended within the bound, on RTL
.PHONY: latency
latency:
	mkdir -p $(LATENCY_DIR)
	poppy sim $(LATENCY_MODELS) $(LATENCY_RTL) $(LATENCY_BENCH) \
	  --top capelin_tb --seed 1 +test=latency +period_ns=8.333 \
	  > $(LATENCY_DIR)/rtl.log 2>&1 || (tail -20 $(LATENCY_DIR)/rtl.log; false)
	grep "^FIGURE hist_latency" $(LATENCY_DIR)/rtl.log
	tail -1 $(LATENCY_DIR)/rtl.log | grep -q "^BENCH PASS"

# The same run on the assembled final netlists, top and lane, with the
# kit's cell models and no delays
LATENCY_NETLISTS ?= $(BUILD_DIR)/capelin/final.v $(BUILD_DIR)/eq_lane/final.v

.PHONY: latency-netlist
latency-netlist:
	mkdir -p $(LATENCY_DIR)
	for file in $(LATENCY_NETLISTS); do \
	  [ -r $$file ] || { echo "FAIL: missing netlist $$file"; exit 1; }; \
	done
	poppy sim $(LATENCY_MODELS) $(LATENCY_NETLISTS) $(LATENCY_BENCH) \
	  --top capelin_tb --seed 1 +test=latency +period_ns=8.333 \
	  > $(LATENCY_DIR)/netlist.log 2>&1 || (tail -20 $(LATENCY_DIR)/netlist.log; false)
	grep "^FIGURE hist_latency" $(LATENCY_DIR)/netlist.log
	tail -1 $(LATENCY_DIR)/netlist.log | grep -q "^BENCH PASS"
