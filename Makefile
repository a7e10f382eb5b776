# Pianette-DCT build, test and sign-off
SHELL := /bin/bash
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CONFIG := signoff/pianette.toml

.PHONY: clock-report check-clock-fault sram-pair-drc check-sram-pair-fault feed-points scan-flush check-scan-fault check-divider views test xcheck ci-function ci-flow ci-early ci-floorplan check-placed-fault check-tm2-fault check-xcheck-fault cases budget signoff help

.DEFAULT_GOAL := help
include flow/flow.mk
PLACED_GP := $(FLOW_RESULTS)/3_3_place_gp.odb
MODE_SDC := flow/constraints/func.sdc flow/constraints/shift.sdc

help:
	@echo "make test      CI: lock, design, bench, coverage, mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make budget    phase cycles of a full frame from the reference model"
	@echo "make signoff   rebuild to GDS and run the sign-off and the project's own checks (no ECO stage exists yet)"

# reference model
cases:
	$(PYTHON) model/make_cases.py

budget:
	$(PYTHON) model/pianette.py --budget --lanes 1
	$(PYTHON) model/pianette.py --budget --lanes 2
	$(PYTHON) model/pianette.py --budget --lanes 3

# function checks on the sources
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# divider checked exhaustively, and seen to fail with one quotient digit wrong
UNIT_BUILD := build/units
check-divider:
	mkdir -p $(UNIT_BUILD)/divider
	verilator --binary -Wno-fatal --top-module tracker_divider_tb -Mdir $(UNIT_BUILD)/divider \
		tests/units/tracker_divider_tb.sv rtl/tracker_divider.sv -o divider_tb
	$(UNIT_BUILD)/divider/divider_tb
	mkdir -p $(UNIT_BUILD)/divider_bad
	sed "s/divide_select = {2'd2, minus_two/divide_select = {2'd1, minus_two/" rtl/tracker_divider.sv > $(UNIT_BUILD)/divider_bad/tracker_divider.sv
	! cmp -s rtl/tracker_divider.sv $(UNIT_BUILD)/divider_bad/tracker_divider.sv
	verilator --binary -Wno-fatal --top-module tracker_divider_tb -Mdir $(UNIT_BUILD)/divider_bad \
		tests/units/tracker_divider_tb.sv $(UNIT_BUILD)/divider_bad/tracker_divider.sv -o divider_tb
	! $(UNIT_BUILD)/divider_bad/divider_tb

# TopMetal2 spacing check seen to fail on a bad input
check-tm2-fault:
	$(KLAYOUT_PYTHON) tests/tm2_inputs.py build/tests
	! $(KLAYOUT_PYTHON) scripts/check_tm2.py build/tests/tm2_bad.gds
	$(KLAYOUT_PYTHON) scripts/check_tm2.py build/tests/tm2_good.gds

# flow through global placement, then its constraints, macros and supplies
ci-flow:
	$(ORFS) $(PLACED_GP)
	ODB=$(PLACED_GP) SDC="$(MODE_SDC)" openroad -exit scripts/ci_placed_check.tcl

ci-early: ci-flow
	signoff run $(CONFIG) --early $(PLACED_GP)

ci-floorplan: ci-flow
	openroad -python -no_init -exit scripts/check_floorplan.py --results $(FLOW_RESULTS) \
		--odb $(PLACED_GP) --config $(FLOW_CONFIG)
	tests/cases/floorplan_bad/run.sh $(FLOW_RESULTS) build/tests/floorplan_bad $(PLACED_GP)

# placed-database check seen to fail on a constraint that matches nothing
check-placed-fault: ci-flow
	! ODB=$(PLACED_GP) SDC="tests/cases/sdc_bad/func_bad.sdc" openroad -exit scripts/ci_placed_check.tcl

# four-state reset check on a netlist (the synthesized one in CI, the final one at sign-off)
XCHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
SRAM_MODELS := $(foreach size,256x64 512x64 512x16 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/*.v)

xcheck: ci-flow
	mkdir -p build/tests
	iverilog -g2012 -DFUNCTIONAL -o build/tests/xcheck tests/xcheck/xcheck_tb.v $(XCHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS)
	vvp -n build/tests/xcheck | tee build/tests/xcheck.log
	grep -q "XCHECK PASS" build/tests/xcheck.log

test: ci-function check-divider check-tm2-fault check-xcheck-fault ci-flow xcheck ci-early ci-floorplan check-placed-fault

# four-state reset check seen to fail on a bad input
check-xcheck-fault:
	mkdir -p build/tests
	iverilog -o build/tests/xcheck_bad tests/xcheck/xcheck_tb.v tests/cases/xcheck_bad/pianette.v
	vvp -n build/tests/xcheck_bad | tee build/tests/xcheck_bad.log
	grep -q "XCHECK FAIL" build/tests/xcheck_bad.log

# scan flush on the netlist of a database, the final one unless SCAN_ODB names another
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
scan-flush:
	$(PYTHON) scripts/scan_flush.py $(SCAN_ODB) --work build/scan

# scan flush seen to fail on a netlist with two chains broken
check-scan-fault:
	PYTHON=$(PYTHON) tests/cases/scan_bad/run.sh build/tests/scan_bad $(SCAN_ODB)

# clock arrivals after the tree, one corner a run
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_CORNER ?= slow
CLOCK_SPEF ?=
clock-report:
	mkdir -p build/clock
	set -o pipefail; CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_SPEF=$(CLOCK_SPEF) openroad -threads 4 -no_init -exit \
		scripts/clock_report.tcl | tee build/clock/clock_$(CLOCK_CORNER).log

# clock report seen to fail before the tree and with SRAMs clocked late
check-clock-fault:
	tests/cases/clock_bad/run.sh $(FLOW_RESULTS) build/clock/clock_bad

# back-to-back SRAM pair against one macro, kit DRC main rule set
sram-pair-drc:
	mkdir -p build/drc
	set -o pipefail; $(KLAYOUT_PYTHON) scripts/sram_pair_drc.py --gap 1.8 --out build/drc | tee build/drc/sram_pair.log

# pair DRC seen to fail on an abutting pair
check-sram-pair-fault:
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/cases/sram_pair_bad/run.sh build/drc/sram_pair_bad

# feed points of the IR-drop analysis, from the routed database
feed-points:
	openroad -python -no_init -exit scripts/feed_points.py $(FLOW_RESULTS)/6_final.odb signoff/feed_points.toml

# hand-off views of the base revision: GDS, LEF, Liberty per corner, netlist,
# SPEF and SDC, in build/views. Each Liberty view is written in a session of
# its own corner, because with several corners loaded the fast view takes the
# slow clock-to-output.
VIEWS := build/views
views:
	$(ORFS) finish
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
		$(ORFS) do-generate_abstract CORNERS=$$corner && \
		cp $(FLOW_RESULTS)/pianette_$$corner.lib $(VIEWS)/ || exit 1; \
	done
	cp $(FLOW_RESULTS)/pianette.lef $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v \
		$(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(VIEWS)/

# whole rebuild to GDS, then the sign-off and the project's own checks
signoff: views
	mkdir -p build
	signoff run $(CONFIG); echo $$? > build/signoff.status
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(FLOW_RESULTS)/6_final.gds
	openroad -python -no_init -exit scripts/check_floorplan.py --results $(FLOW_RESULTS) \
		--odb $(FLOW_RESULTS)/6_final.odb --config $(FLOW_CONFIG)
	$(MAKE) scan-flush check-scan-fault
	$(MAKE) clock-report CLOCK_CORNER=slow CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb \
		CLOCK_SPEF=build/signoff/pianette/parasitics/slow_1p08V_125C.spef
	$(MAKE) clock-report CLOCK_CORNER=fast CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb \
		CLOCK_SPEF=build/signoff/pianette/parasitics/fast_1p32V_m40C.spef
	$(MAKE) check-clock-fault sram-pair-drc check-sram-pair-fault
	test "$$(cat build/signoff.status)" = 0
