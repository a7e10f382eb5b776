# Implementation flow targets, included by the project Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CONFIG ?= $(FLOW_ROOT)/flow/config.mk
FLOW_DESIGN_JSON ?= $(FLOW_ROOT)/design.json

# The SDC takes its port-budget procedures from the sign-off installation.
SIGNOFF_SDC_TCL ?= $(dir $(realpath $(shell command -v signoff)))../sdc.tcl
export SIGNOFF_SDC_TCL

# ORFS make arguments for a work folder
orfs_arguments = -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	DESIGN_JSON=$(FLOW_DESIGN_JSON) \
	PROJECT_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(1) \
	FLOW_VARIANT=base \
	SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL)

ORFS = $(MAKE) $(call orfs_arguments,$(FLOW_WORK))

results_of = $(1)/results/ihp-sg13g2/pianette/base
FLOW_RESULTS = $(call results_of,$(FLOW_WORK))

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

# Flow scripts that only report, and so are no input of any stage
TIMING_SCRIPT := timing_report.tcl
IR_SCRIPT := ir_drop.tcl
REPORT_SCRIPTS := $(TIMING_SCRIPT) $(IR_SCRIPT)

# Placed timing in func mode at the slow corner, at the base period and the next revision's
timing-placed:
	cd $(FLOW_ROOT) && $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(TIMING_SCRIPT) \
		TIMING_ODB=3_place.odb RUN_LOG_NAME_STEM=timing_placed
	cd $(FLOW_ROOT) && CLK_PERIOD_NS=8.333 $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(TIMING_SCRIPT) \
		TIMING_ODB=3_place.odb RUN_LOG_NAME_STEM=timing_placed_8p333

# Static drop of the placed database
ir-placed:
	cd $(FLOW_ROOT) && $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(IR_SCRIPT) \
		IR_ODB=3_place.odb IR_CORNER=slow RUN_LOG_NAME_STEM=ir_placed

# Floorplan check, and its rejection of a database with one macro turned
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	openroad -python -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
		--results $(FLOW_RESULTS) --odb $(FLOORPLAN_ODB) --config $(FLOW_CONFIG)

check-floorplan-fault:
	$(FLOW_ROOT)/tests/cases/floorplan_bad/run.sh $(FLOW_RESULTS) $(FLOW_WORK)/tests/floorplan_bad

# Sign-off build
# The sign-off build has a work folder of its own, apart from the one that
# make test and the stage targets above drive by file dates. Each stage is
# run through the ORFS do- targets and skipped while its content stamp holds,
# because file dates mean nothing in a checkout that is laid anew each session.
BASE_WORK ?= $(FLOW_ROOT)/build/base
BASE_RESULTS = $(call results_of,$(BASE_WORK))
BASE_STAGES := $(addprefix base-,synth floorplan place cts grt route finish gds)
.PHONY: $(BASE_STAGES) base-status adopt-base

# Thread counts
# Every stamp holds its stage's thread count, since a run repeats exactly only
# at the thread count it was made with. Synthesis through global route takes
# four, as the base database of runs 018 and 021 was made. The detailed router
# takes twelve, because it runs alone and its first three passes took over
# half an hour each on eight. The stages after it take eight, since the fill
# stage repairs timing on the routed database and routes the touched nets
# again.
BUILD_THREADS ?= 4
ROUTE_THREADS ?= 12
FINISH_THREADS ?= 8
STAGE_THREADS = synth=$(BUILD_THREADS),floorplan=$(BUILD_THREADS),place=$(BUILD_THREADS),cts=$(BUILD_THREADS),grt=$(BUILD_THREADS),route=$(ROUTE_THREADS),finish=$(FINISH_THREADS),gds=$(FINISH_THREADS)

PYTHON ?= python3
STAGE_STAMP = cd $(FLOW_ROOT) && $(PYTHON) scripts/stage_stamp.py --root $(FLOW_ROOT) \
	--work $(BASE_WORK) --results $(BASE_RESULTS) --config $(FLOW_CONFIG) --design $(FLOW_DESIGN_JSON) \
	--sdc-tcl $(SIGNOFF_SDC_TCL) --threads $(STAGE_THREADS) --report-scripts "$(REPORT_SCRIPTS)"

# The stamp check also runs under make -n, and then only prints what it would do.
dry_run = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

$(BASE_STAGES): base-%:
	+$(STAGE_STAMP) build $* $(dry_run) -- $(MAKE) $(call orfs_arguments,$(BASE_WORK))

base-status:
	$(STAGE_STAMP) status

# The route stage resumed from the router's checkpoint (5_2_route_drt.odb)
# after a stop during its antenna loop; refused unless every earlier stage's
# stamp holds. A later make base-route sees the stamp and goes on.
.PHONY: base-route-resume check-resume-fault
base-route-resume:
	+$(STAGE_STAMP) resume -- $(MAKE) $(call orfs_arguments,$(BASE_WORK))

# The resume seen to refuse an empty build, whose earlier stages hold no stamp
check-resume-fault:
	cd $(FLOW_ROOT) && PYTHON=$(PYTHON) tests/cases/resume_bad/run.sh build/tests/resume_bad \
		$(FLOW_CONFIG) $(FLOW_DESIGN_JSON) $(SIGNOFF_SDC_TCL) $(STAGE_THREADS)

# Stamps for a run made before stamps existed, once and by hand:
# make adopt-base ADOPT=build/flow_NAME copies that run into BASE_WORK.
adopt-base:
	@test -n "$(ADOPT)" || { echo "adopt-base: name the run folder, ADOPT=build/flow_NAME"; exit 1; }
	$(STAGE_STAMP) adopt $(abspath $(ADOPT))
