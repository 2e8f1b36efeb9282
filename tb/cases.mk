# ---------------------------------------------------------------------
# cases.mk
# Testbench cases from the reference model
# ---------------------------------------------------------------------

CASES_PYTHON ?= python3

.PHONY: cases
cases:
	$(CASES_PYTHON) model/cases.py --out tests/cases
	$(CASES_PYTHON) tests/unit/lane/gen_vectors.py 1 8 tests/cases/lane_unit
	$(CASES_PYTHON) tests/unit/lane/gen_vectors.py 2 12 tests/cases/lane_ports
	$(CASES_PYTHON) tests/unit/lane/gen_extremes.py
