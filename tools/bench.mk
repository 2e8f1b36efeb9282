# ---------------------------------------------------------------------
# bench.mk
# Simulator runs of the latency and rate monitors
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

# A run passes on the bench's own pass line and on a worst uncontended
# read within LATENCY_BOUND cycles. The bench holds the specification's
# six cycles itself, and the bound here can only be set tighter.
LATENCY_BOUND ?= 6

# $(call latency_run,LOG,LABEL,DESIGN FILES)
define latency_run
	@mkdir -p $(LATENCY_DIR)
	@for file in $(3); do \
	  [ -r $$file ] || { echo "$(2): FAIL: missing input $$file"; exit 1; }; \
	done
	@timeout $(LATENCY_TIMEOUT) poppy sim $(LATENCY_MODELS) $(3) $(LATENCY_BENCH) \
	  --top capelin_tb --seed 1 +test=latency +period_ns=8.333 > $(1) 2>&1; status=$$?; \
	  worst=$$(sed -n 's/^FIGURE hist_latency \([0-9]*\)$$/\1/p' $(1)); \
	  contended=$$(sed -n 's/^history reads [0-9]*, worst uncontended [0-9]* cycles, worst contended \([0-9]*\) cycles,.*/\1/p' $(1)); \
	  lanes=$$(grep -ac '^lane [0-9] uncontended reads by bank:' $(1)); \
	  pairs=$$(grep -a '^lane [0-9] uncontended reads by bank:' $(1) \
	           | cut -d: -f2 | tr ' ' '\n' | grep -c '^[1-9]'); \
	  if [ $$status -ne 0 ] || [ -z "$$worst" ] || [ -z "$$contended" ] || [ "$$lanes" != 4 ] \
	     || ! tail -1 $(1) | grep -q '^BENCH PASS'; then \
	    tail -15 $(1); \
	    echo "$(2): FAIL: exit $$status, worst read $${worst:-not measured}, worst contended read $${contended:-not measured}, $$lanes of 4 lanes listed, see $(1)"; exit 1; \
	  fi; \
	  if [ $$worst -gt $(LATENCY_BOUND) ]; then \
	    echo "$(2): FAIL: worst uncontended read $$worst cycles, over the bound of $(LATENCY_BOUND), see $(1)"; exit 1; \
	  fi; \
	  echo "$(2): worst uncontended read $$worst cycles, bound $(LATENCY_BOUND), worst contended read $$contended cycles, $$pairs of 32 lane and bank pairs read, PASS"
endef

LATENCY_TIMEOUT ?= 1800

# Every lane reads every bank uncontended within the bound, on RTL
.PHONY: latency
latency:
	$(call latency_run,$(LATENCY_DIR)/rtl.log,latency rtl,$(LATENCY_RTL))

# The same run on the assembled final netlists, top and lane, with the
# kit's cell models and no delays
LATENCY_NETLISTS ?= $(BUILD_DIR)/capelin/final.v $(BUILD_DIR)/eq_lane/final.v

.PHONY: latency-netlist
latency-netlist:
	$(call latency_run,$(LATENCY_DIR)/netlist.log,latency netlist,$(LATENCY_NETLISTS))

# ---------------------------------------------------------------------
# Sustained rate
# ---------------------------------------------------------------------

# The bench's workload case runs with the rate monitor bound to the top
# level. The bench itself fails below the 6.9 M needed, and the floor here
# is the specification's budget for four lanes. THROUGHPUT_RTL can name
# another file list, such as one with an earlier version of a unit.
THROUGHPUT_DIR     ?= $(BUILD_DIR)/throughput
THROUGHPUT_RTL     ?= $(LATENCY_RTL)
THROUGHPUT_BENCH   := tb/hist_monitor.sv tb/rate_monitor.sv tb/rate_bind.sv tb/capelin_tb.sv
THROUGHPUT_FLOOR   ?= 12.0
THROUGHPUT_TIMEOUT ?= 1800

.PHONY: throughput
throughput:
	@mkdir -p $(THROUGHPUT_DIR)
	@for file in $(THROUGHPUT_RTL) $(THROUGHPUT_BENCH); do \
	  [ -r $$file ] || { echo "throughput rtl: FAIL: missing input $$file"; exit 1; }; \
	done
	@log=$(THROUGHPUT_DIR)/rtl.log; \
	timeout $(THROUGHPUT_TIMEOUT) poppy sim $(LATENCY_MODELS) $(THROUGHPUT_RTL) $(THROUGHPUT_BENCH) \
	  --top capelin_tb --seed 1 +test=workload +period_ns=8.333 > $$log 2>&1; status=$$?; \
	rate=$$(sed -n 's/^FIGURE mre_per_s \([0-9][0-9.]*\)$$/\1/p' $$log); \
	unit=$$(sed -n 's/^limiting unit \([a-z0-9]*\), busy [0-9.]* %$$/\1/p' $$log); \
	busy=$$(sed -n 's/^limiting unit [a-z0-9]*, busy \([0-9.]*\) %$$/\1/p' $$log); \
	if [ $$status -ne 0 ] || [ -z "$$rate" ] || [ -z "$$unit" ] || [ -z "$$busy" ] \
	   || ! grep -qx 'BENCH PASS' $$log || grep -qx 'BENCH FAIL' $$log; then \
	  tail -15 $$log; \
	  echo "throughput rtl: FAIL: exit $$status, rate $${rate:-not measured}, limiting unit $${unit:-not found}, see $$log"; exit 1; \
	fi; \
	if ! awk -v rate="$$rate" -v floor="$(THROUGHPUT_FLOOR)" 'BEGIN { exit !(rate + 0 >= floor + 0) }'; then \
	  echo "throughput rtl: $$rate M/s, floor $(THROUGHPUT_FLOOR), limiting unit $$unit (busy $$busy%), FAIL"; exit 1; \
	fi; \
	echo "throughput rtl: $$rate M/s, floor $(THROUGHPUT_FLOOR), limiting unit $$unit (busy $$busy%), PASS"
