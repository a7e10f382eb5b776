# Implementation flow targets, included by the project Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CONFIG ?= $(FLOW_ROOT)/flow/config.mk
FLOW_DESIGN_JSON ?= $(FLOW_ROOT)/design.json

# The SDC takes its port-budget procedures from the sign-off installation.
SIGNOFF_SDC_TCL ?= $(dir $(realpath $(shell command -v signoff)))../sdc.tcl
export SIGNOFF_SDC_TCL

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	DESIGN_JSON=$(FLOW_DESIGN_JSON) \
	PROJECT_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=base \
	SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL)

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pianette/base

.PHONY: synth floorplan place cts route final gds timing-placed ir-placed check-floorplan check-floorplan-fault

synth:
	cd $(FLOW_ROOT) && $(ORFS) synth

floorplan:
	cd $(FLOW_ROOT) && $(ORFS) floorplan

place:
	cd $(FLOW_ROOT) && $(ORFS) place

cts:
	cd $(FLOW_ROOT) && $(ORFS) cts

route:
	cd $(FLOW_ROOT) && $(ORFS) route

final gds:
	cd $(FLOW_ROOT) && $(ORFS) finish

# Placed timing in func mode at the slow corner, at the base period and the next revision's
timing-placed:
	cd $(FLOW_ROOT) && $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/timing_report.tcl \
		TIMING_ODB=3_place.odb RUN_LOG_NAME_STEM=timing_placed
	cd $(FLOW_ROOT) && CLK_PERIOD_NS=8.333 $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/timing_report.tcl \
		TIMING_ODB=3_place.odb RUN_LOG_NAME_STEM=timing_placed_8p333

# Static drop of the placed database
ir-placed:
	cd $(FLOW_ROOT) && $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/ir_drop.tcl \
		IR_ODB=3_place.odb IR_CORNER=slow RUN_LOG_NAME_STEM=ir_placed

# Floorplan check, and its rejection of a database with one macro turned
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	openroad -python -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
		--results $(FLOW_RESULTS) --odb $(FLOORPLAN_ODB) --config $(FLOW_CONFIG)

check-floorplan-fault:
	$(FLOW_ROOT)/tests/cases/floorplan_bad/run.sh $(FLOW_RESULTS) $(FLOW_WORK)/tests/floorplan_bad
