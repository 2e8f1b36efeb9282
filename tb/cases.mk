# ---------------------------------------------------------------------
# cases.mk
# Testbench cases from the reference model
# ---------------------------------------------------------------------

CASES_PYTHON ?= python3

.PHONY: cases
cases:
	$(CASES_PYTHON) model/cases.py --out tests/cases
