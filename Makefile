# Pianette-DCT build, test and sign-off
SHELL := /bin/bash
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CONFIG := signoff/pianette.toml

.PHONY: clock-report check-clock-fault sram-pair-drc check-sram-pair-fault feed-points scan-flush check-scan-fault check-divider views test xcheck ci-function ci-flow ci-early ci-floorplan check-placed-fault check-tm2-fault check-xcheck-fault check-markers-fault check-round-stamp-fault cases budget signoff help

.DEFAULT_GOAL := help
include flow/flow.mk
PLACED_GP := $(FLOW_RESULTS)/3_3_place_gp.odb
MODE_SDC := flow/constraints/func.sdc flow/constraints/shift.sdc

# The ECO fragment stays out of make test, which CI runs on a clean checkout.
ifeq ($(filter test,$(MAKECMDGOALS)),)
-include eco/eco.mk
endif

help:
	@echo "make test        CI: lock, design, bench, coverage, mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make budget      phase cycles of a full frame from the reference model"
	@echo "make signoff     rebuild the base to GDS by content stamps, run the ECO to the 120 MHz revision, write the"
	@echo "                 views of both, then run the sign-off and the project's own checks on both and fail if any fails"
	@echo "make views       hand-off views of both revisions in build/views/base and build/views/eco"
	@echo "make base-status which stages of the sign-off build (build/base) are up to date, and why not"
	@echo "make base-STAGE  sign-off build through one stage: synth floorplan place cts grt route finish gds"
	@echo "make base-route-resume"
	@echo "                 after a stop during the route stage's antenna loop: go on from the router's checkpoint"
	@echo "                 (5_2_route_drt.odb) over a stamped global route, and stamp the route stage as resumed"
	@echo "make adopt-base ADOPT=build/flow_NAME"
	@echo "                 once, by hand: copy a run made from the committed inputs before stamps existed into"
	@echo "                 build/base and stamp the stages it holds"
	@echo "Thread counts: BUILD_THREADS=$(BUILD_THREADS) to global route, ROUTE_THREADS=$(ROUTE_THREADS) for the router, FINISH_THREADS=$(FINISH_THREADS) after it"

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

# $(1) netlist, $(2) folder
define xcheck_netlist
	mkdir -p $(2)
	iverilog -g2012 -DFUNCTIONAL -o $(2)/xcheck tests/xcheck/xcheck_tb.v $(1) $(CELL_MODELS) $(SRAM_MODELS)
	vvp -n $(2)/xcheck | tee $(2)/xcheck.log
	grep -q "XCHECK PASS" $(2)/xcheck.log
endef

xcheck: ci-flow
	$(call xcheck_netlist,$(XCHECK_NETLIST),build/tests)

test: ci-function check-divider check-tm2-fault check-xcheck-fault check-resume-fault check-markers-fault check-round-stamp-fault ci-flow xcheck ci-early ci-floorplan check-placed-fault

# the ECO rounds' content stamp seen to refuse a missing input and a
# malformed setting
check-round-stamp-fault:
	sh tests/cases/round_stamp/run.sh build/tests/round_stamp

# the ECO route session's marker reader seen to refuse a bad and a missing report
check-markers-fault:
	openroad -no_init -exit tests/cases/markers_bad/run.tcl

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

# Sign-off of both revisions
# The base revision is the stamped build in build/base to GDS, closed by the
# base rounds of the ECO fragment (ECO_REVISION=base, build/base_eco,
# BASE_ECO_RESULTS). The 120 MHz revision comes from the same fragment's
# default rounds, which name their results folder (ECO_RESULTS) and start
# from the base revision's final database. Both are called with FLOW_WORK
# pointing at build/base, so that FLOW_RESULTS is the stamped base there too.
REVISIONS := base eco
FINAL_FILES := 6_final.odb 6_final.sdc 6_final.v 6_final.gds
ECO_TARGET ?= eco
ECO_CLK_PERIOD_NS ?= 8.333
relative = $(patsubst $(FLOW_ROOT)/%,%,$(abspath $(1)))

RESULTS_base = $(BASE_ECO_RESULTS)
RESULTS_eco = $(ECO_RESULTS)
SDC_base := flow/constraints
SDC_eco := eco/constraints
SIGNOFF_CONFIG_base := signoff/pianette.toml
SIGNOFF_CONFIG_eco := signoff/pianette_eco.toml
SIGNOFF_OUT_base := build/signoff/pianette
SIGNOFF_OUT_eco := build/signoff/pianette_eco
SIGNOFF_VARS_base = results=$(call relative,$(BASE_ECO_RESULTS))
SIGNOFF_VARS_eco = base=$(call relative,$(BASE_ECO_RESULTS)) eco=$(call relative,$(ECO_RESULTS))

# The shared SDC takes CLK_PERIOD_NS in place of the base period, so the base
# is always read without it. Each sign-off configuration sets its own.
period_base := -u CLK_PERIOD_NS
period_eco = CLK_PERIOD_NS=$(ECO_CLK_PERIOD_NS)

build-base:
	@$(STARTED)
	$(MAKE) base-gds
	@test -f eco/eco.mk || { echo "BASE FAILED: eco/eco.mk is missing, so the base cannot be closed"; exit 1; }
	$(MAKE) $(ECO_TARGET) ECO_REVISION=base
	@for file in $(FINAL_FILES); do \
		test -f $(BASE_ECO_RESULTS)/$$file || { echo "BASE FAILED: $(BASE_ECO_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@$(PASSED)

# A folder is named eco, so the ECO target must be phony or it never runs.
.PHONY: $(ECO_TARGET)

build-eco: build-base
	@$(STARTED)
	@test -f eco/eco.mk || { echo "ECO FAILED: eco/eco.mk is missing, so the 120 MHz revision cannot be built"; exit 1; }
	@test -n "$(ECO_RESULTS)" || { echo "ECO FAILED: eco/eco.mk names no ECO_RESULTS folder"; exit 1; }
	$(MAKE) $(ECO_TARGET)
	@for file in $(FINAL_FILES); do \
		test -f $(ECO_RESULTS)/$$file || { echo "ECO FAILED: $(ECO_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@$(PASSED)

# Hand-off views
# Each Liberty view is written in a session of its own corner, because with
# several corners loaded the fast view takes the slow clock-to-output and
# hides hold misses. Each reads the SPEF of its corner. The views are written
# from the final SDC without its port driving cells, which the model would
# otherwise count into every arc from the clock pins; sign-off keeps them.
# The ORFS calls name plain make, so that make -n only prints them.
VIEWS := build/views
VIEW_WORK := $(FLOW_ROOT)/build/views/work
VIEW_CORNER_NAMES := slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C
VIEW_ORFS = make $(call orfs_arguments,$(VIEW_WORK)/$*) NUM_CORES=$(FINISH_THREADS)
VIEW_RESULTS = $(call results_of,$(VIEW_WORK)/$*)

views:
	+$(MAKE) -j1 $(addprefix views-,$(REVISIONS)) FLOW_WORK=$(BASE_WORK)

$(addprefix views-,$(REVISIONS)): views-%: build-%
	@$(STARTED)
	rm -rf $(VIEWS)/$* $(VIEW_WORK)/$*
	mkdir -p $(VIEWS)/$* $(VIEW_RESULTS)
	cp $(RESULTS_$*)/6_final.odb $(VIEW_RESULTS)/
	grep -q '^[[:space:]]*set_driving_cell' $(RESULTS_$*)/6_final.sdc
	grep -v '^[[:space:]]*set_driving_cell' $(RESULTS_$*)/6_final.sdc > $(VIEW_RESULTS)/6_final.sdc
	env $(period_$*) $(VIEW_ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/scripts/extract_spef.tcl RUN_LOG_NAME_STEM=extract_spef \
		VIEW_DIR=$(abspath $(VIEWS)/$*) VIEW_CORNER_NAMES="$(VIEW_CORNER_NAMES)"
	set -- $(VIEW_CORNER_NAMES); while [ $$# -gt 0 ]; do \
		cp $(VIEWS)/$*/pianette_$$2.spef $(VIEW_RESULTS)/6_final.spef && \
		env $(period_$*) $(VIEW_ORFS) CORNERS=$$1 do-generate_abstract && \
		cp $(VIEW_RESULTS)/pianette_$$1.lib $(VIEWS)/$*/pianette_$$2.lib || exit 1; \
		shift 2; \
	done
	cp $(VIEW_RESULTS)/pianette.lef $(VIEWS)/$*/pianette.lef
	cp $(RESULTS_$*)/6_final.gds $(VIEWS)/$*/pianette.gds
	cp $(RESULTS_$*)/6_final.v $(VIEWS)/$*/pianette.v
	for mode in func shift; do \
		env $(period_$*) $(VIEW_ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/scripts/write_mode_sdc.tcl \
			RUN_LOG_NAME_STEM=sdc_$$mode VIEW_SDC=$(SDC_$*)/$$mode.sdc \
			VIEW_SPEF=$(abspath $(VIEWS)/$*)/pianette_slow_1p08V_125C.spef \
			VIEW_OUT=$(abspath $(VIEWS)/$*)/pianette_$$mode.sdc || exit 1; \
	done
	ls -l $(VIEWS)/$*
	@$(PASSED)

# Sign-off steps
# make -k runs every step that its build allows, and each step leaves a mark
# when it starts and when it passes, so that the summary tells a failed step
# from one that never ran.
STEP_STATUS := build/signoff_steps
STARTED = mkdir -p $(STEP_STATUS) && rm -f $(STEP_STATUS)/$@.passed && touch $(STEP_STATUS)/$@.started
PASSED = touch $(STEP_STATUS)/$@.passed
CHECKS_PER_REVISION := run xcheck tm2 floorplan scan scan-fault clock-slow clock-typ clock-fast
SIGNOFF_STEPS := $(addprefix build-,$(REVISIONS)) $(addprefix views-,$(REVISIONS)) \
	$(foreach check,$(CHECKS_PER_REVISION),$(addprefix signoff-$(check)-,$(REVISIONS))) \
	signoff-clock-fault signoff-sram-pair signoff-sram-pair-fault

$(addprefix signoff-run-,$(REVISIONS)): signoff-run-%: build-%
	@$(STARTED)
	env -u CLK_PERIOD_NS signoff run $(SIGNOFF_CONFIG_$*) $(addprefix -D ,$(SIGNOFF_VARS_$*)) \
		-j $(FINISH_THREADS) --out $(SIGNOFF_OUT_$*)
	@$(PASSED)

$(addprefix signoff-xcheck-,$(REVISIONS)): signoff-xcheck-%: build-%
	@$(STARTED)
	$(call xcheck_netlist,$(RESULTS_$*)/6_final.v,build/tests/xcheck_$*)
	@$(PASSED)

$(addprefix signoff-tm2-,$(REVISIONS)): signoff-tm2-%: build-%
	@$(STARTED)
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(RESULTS_$*)/6_final.gds
	@$(PASSED)

$(addprefix signoff-floorplan-,$(REVISIONS)): signoff-floorplan-%: build-%
	@$(STARTED)
	openroad -python -no_init -exit scripts/check_floorplan.py --results $(RESULTS_$*) \
		--odb $(RESULTS_$*)/6_final.odb --synth $(BASE_RESULTS)/1_synth.odb --config $(FLOW_CONFIG)
	@$(PASSED)

$(addprefix signoff-scan-,$(REVISIONS)): signoff-scan-%: build-%
	@$(STARTED)
	$(PYTHON) scripts/scan_flush.py $(RESULTS_$*)/6_final.odb --work build/scan/$*
	@$(PASSED)

$(addprefix signoff-scan-fault-,$(REVISIONS)): signoff-scan-fault-%: build-%
	@$(STARTED)
	PYTHON=$(PYTHON) tests/cases/scan_bad/run.sh build/tests/scan_bad_$* $(RESULTS_$*)/6_final.odb
	@$(PASSED)

# The clock reports read the parasitics of their revision's sign-off run, so
# they come after it in SIGNOFF_STEPS, whatever its verdict. The typical
# corner holds every clock pin's slew to 150 ps.
CLOCK_SPEF_slow := slow_1p08V_125C
CLOCK_SPEF_typ := typ_1p20V_25C
CLOCK_SPEF_fast := fast_1p32V_m40C
.SECONDEXPANSION:
$(foreach corner,slow typ fast,$(addprefix signoff-clock-$(corner)-,$(REVISIONS))): signoff-clock-%: build-$$(lastword $$(subst -, ,$$*))
	@$(STARTED)
	mkdir -p build/clock/$(lastword $(subst -, ,$*))
	set -o pipefail; env $(period_$(lastword $(subst -, ,$*))) CLOCK_ODB=$(RESULTS_$(lastword $(subst -, ,$*)))/6_final.odb \
		CLOCK_CORNER=$(firstword $(subst -, ,$*)) CLOCK_SDC=$(SDC_$(lastword $(subst -, ,$*)))/func.sdc \
		CLOCK_SPEF=$(SIGNOFF_OUT_$(lastword $(subst -, ,$*)))/parasitics/$(CLOCK_SPEF_$(firstword $(subst -, ,$*))).spef \
		openroad -threads $(FINISH_THREADS) -no_init -exit scripts/clock_report.tcl \
		| tee build/clock/$(lastword $(subst -, ,$*))/clock_$(firstword $(subst -, ,$*)).log
	@$(PASSED)

signoff-clock-fault: build-base
	@$(STARTED)
	tests/cases/clock_bad/run.sh $(BASE_RESULTS) build/clock/clock_bad
	@$(PASSED)

signoff-sram-pair:
	@$(STARTED)
	$(MAKE) sram-pair-drc
	@$(PASSED)

signoff-sram-pair-fault:
	@$(STARTED)
	$(MAKE) check-sram-pair-fault
	@$(PASSED)

.PHONY: build-base build-eco $(addprefix views-,$(REVISIONS)) $(SIGNOFF_STEPS)

# whole rebuild of both revisions, then every step, then the summary
signoff:
	rm -rf $(STEP_STATUS)
	-$(MAKE) -k -j1 $(SIGNOFF_STEPS) FLOW_WORK=$(BASE_WORK)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		if [ -f $(STEP_STATUS)/$$step.passed ]; then result=pass; \
		elif [ -f $(STEP_STATUS)/$$step.started ]; then result=FAILED; failed=1; \
		else result="NOT RUN"; failed=1; fi; \
		printf '%-30s %s\n' $$step "$$result"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "make signoff: FAILED"; exit 1; fi; \
	echo "make signoff: every step passed"
