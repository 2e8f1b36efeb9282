# ---------------------------------------------------------------------
# antenna.mk
# Stricter antenna reading of the top's GDS
# ---------------------------------------------------------------------

# Sign-off judges antennas at the top against the lane's abstract, which
# states no antenna figures, so a net across a lane edge goes unchecked
# there. This run reads the assembled GDS through both levels. The
# deck takes up to an hour on the whole die, hence its own time-out.
ANTENNA_GDS     ?= $(BUILD_DIR)/capelin/final.gds
ANTENNA_DIR     ?= $(CHECKS_DIR)/antenna
ANTENNA_KLAYOUT ?= klayout
ANTENNA_TIMEOUT ?= 5400

.PHONY: check-antenna-capelin

check-antenna-capelin: CHECK_TIMEOUT = $(ANTENNA_TIMEOUT)
check-antenna-capelin:
	@$(call check_inputs,antenna strict capelin,$(ANTENNA_GDS) checks/antenna/strict.sh checks/antenna/markers.py)
	$(call check_run,$(ANTENNA_DIR)/capelin.log,antenna strict capelin,antenna strict:, \
	  env ANTENNA_KLAYOUT=$(ANTENNA_KLAYOUT) ANTENNA_PYTHON=$(CHECK_PYTHON) ANTENNA_THREADS=$(CHECK_THREADS) \
	  bash checks/antenna/strict.sh $(ANTENNA_GDS) capelin $(ANTENNA_DIR)/capelin)
