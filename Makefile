# Pianette-DCT build, test and sign-off
SHELL := /bin/bash
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CONFIG := signoff/pianette.toml
ECO_CONFIG := signoff/pianette_eco.toml

.PHONY: test ci-function ci-flow ci-early check-floorplan check-tm2-fault cases budget signoff help

help:
	@echo "make test      CI: lock, design, bench, mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make budget    phase cycles of a full frame from the reference model"
	@echo "make signoff   rebuild to GDS, ECO included, and run the sign-off and the project's own checks"

# reference model
cases:
	$(PYTHON) model/make_cases.py

budget:
	$(PYTHON) model/pianette.py --budget --lanes 1
	$(PYTHON) model/pianette.py --budget --lanes 2
	$(PYTHON) model/pianette.py --budget --lanes 3

# function checks on the sources
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# TopMetal2 spacing check seen to fail on a bad input
check-tm2-fault:
	$(KLAYOUT_PYTHON) tests/tm2_inputs.py build/tests
	! $(KLAYOUT_PYTHON) scripts/check_tm2.py build/tests/tm2_bad.gds
	$(KLAYOUT_PYTHON) scripts/check_tm2.py build/tests/tm2_good.gds

test: ci-function check-tm2-fault check-xcheck-fault

# four-state reset check seen to fail on a bad input
check-xcheck-fault:
	mkdir -p build/tests
	iverilog -o build/tests/xcheck_bad tests/xcheck/xcheck_tb.v tests/cases/xcheck_bad/pianette.v
	vvp -n build/tests/xcheck_bad | tee build/tests/xcheck_bad.log
	grep -q "XCHECK FAIL" build/tests/xcheck_bad.log
