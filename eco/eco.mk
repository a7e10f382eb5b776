# 120 MHz ECO, included after flow/flow.mk: targets eco, eco-round-N, eco-signoff, eco-checks, check-eco-fault, eco-design; variables ECO_RESULTS, ECO_PERIOD_NS, ECO_BASE_ODB, ECO_THREADS

ECO_PERIOD_NS := 8.333
ECO_SHARE := 0.05
ECO_THREADS ?= 4
ECO_WORK ?= $(FLOW_ROOT)/build/eco
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/pianette/eco
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_BASE_ODB ?= $(ECO_BASE_RESULTS)/6_final.odb
ECO_LOG ?= $(FLOW_ROOT)/runs/eco_rounds.csv
# named in signoff/pianette_eco.toml
ECO_DESIGN_JSON := $(FLOW_ROOT)/build/eco/design.json
ECO_SIGNOFF = $(ECO_WORK)/signoff
ECO_PYTHON ?= python3

# Rounds in order, one script each
ECO_ROUNDS := $(shell ls $(FLOW_ROOT)/eco/round_*.tcl 2>/dev/null | sed 's/.*round_\([0-9]*\)\.tcl/\1/' | sort -n)
ECO_LAST := $(lastword $(ECO_ROUNDS))

ORFS_ECO = CLK_PERIOD_NS=$(ECO_PERIOD_NS) $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	DESIGN_JSON=$(FLOW_DESIGN_JSON) \
	PROJECT_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(ECO_WORK) \
	FLOW_VARIANT=eco \
	NUM_CORES=$(ECO_THREADS) \
	SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL)

# Sign-off's parasitics of round N, slow corner with maximum RC and fast with minimum
eco_spef = $(ECO_RESULTS)/round_$(1)_parasitics/parasitics/$(2).spef
ECO_SLOW := slow_1p08V_125C
ECO_FAST := fast_1p32V_m40C

.PHONY: eco eco-finish eco-signoff eco-checks check-eco-fault eco-design $(foreach n,$(ECO_ROUNDS),eco-round-$(n))

# Parasitics, timing in both modes, touched instances and the log row of round $(1)
define eco-round-figures
	cd $(FLOW_ROOT) && signoff run signoff/pianette_eco.toml --only parasitics -D base=$(ECO_BASE_RESULTS) \
	  -D eco=$(ECO_RESULTS) -D final=round_$(1) -j $(ECO_THREADS) --out $(ECO_RESULTS)/round_$(1)_parasitics
	cd $(FLOW_ROOT) && for mode in func shift; do \
	  ECO_REPORT_ODB=$(ECO_RESULTS)/round_$(1).odb ECO_REPORT_MODE=$$mode ECO_REPORT_OUT=$(ECO_RESULTS)/round_$(1)_$$mode \
	  ECO_REPORT_SPEF_SLOW=$(call eco_spef,$(1),$(ECO_SLOW)) ECO_REPORT_SPEF_FAST=$(call eco_spef,$(1),$(ECO_FAST)) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/eco/report.tcl RUN_LOG_NAME_STEM=round_$(1)_$$mode || exit 1; \
	done
	cd $(FLOW_ROOT) && openroad -python -no_init -exit eco/touched.py $(ECO_BASE_ODB) $(ECO_RESULTS)/round_$(1).odb \
	  --share $(ECO_SHARE) --json $(ECO_RESULTS)/round_$(1)_touched.json; echo $$? > $(ECO_RESULTS)/round_$(1)_touched.status
	cd $(FLOW_ROOT) && $(ECO_PYTHON) eco/rounds_log.py round $(ECO_LOG) $(1) --func $(ECO_RESULTS)/round_$(1)_func.json \
	  --shift $(ECO_RESULTS)/round_$(1)_shift.json --touched $(ECO_RESULTS)/round_$(1)_touched.json
	test "$$(cat $(ECO_RESULTS)/round_$(1)_touched.status)" = 0
	touch $(ECO_RESULTS)/round_$(1).done
endef

# Round 0 is the routed base database at the ECO period
$(ECO_RESULTS)/round_0.done: $(ECO_BASE_ODB) $(ECO_DESIGN_JSON)
	mkdir -p $(ECO_RESULTS)
	rm -f $@
	cp $(ECO_BASE_ODB) $(ECO_RESULTS)/round_0.odb
	$(call eco-round-figures,0)

# Round N starts from round N-1
# $(1) round number, $(2) the round before
define eco-round
$(ECO_RESULTS)/round_$(1).done: $(ECO_RESULTS)/round_$(2).done $(FLOW_ROOT)/eco/round_$(1).tcl \
		$(FLOW_ROOT)/eco/open_round.tcl $(FLOW_ROOT)/eco/close_round.tcl
	rm -f $$@ $(ECO_RESULTS)/round_$(1).odb
	cd $(FLOW_ROOT) && ECO_INPUT=$(ECO_RESULTS)/round_$(2).odb ECO_OUTPUT=$(ECO_RESULTS)/round_$(1) \
	  ECO_INPUT_SPEF_SLOW=$(call eco_spef,$(2),$(ECO_SLOW)) ECO_INPUT_SPEF_FAST=$(call eco_spef,$(2),$(ECO_FAST)) \
	  $$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/eco/round_$(1).tcl RUN_LOG_NAME_STEM=round_$(1)
	$$(call eco-round-figures,$(1))

eco-round-$(1): $(ECO_RESULTS)/round_$(1).done
endef
$(foreach n,$(ECO_ROUNDS),$(eval $(call eco-round,$(n),$(shell expr $(n) - 1))))

# Final database, netlist, SPEF, SDC and GDS of the last round, by the flow's own finishing steps
eco-finish: $(ECO_RESULTS)/round_$(ECO_LAST).done
	cp $(ECO_RESULTS)/round_$(ECO_LAST).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/round_$(ECO_LAST).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/round_$(ECO_LAST).sdc $(ECO_RESULTS)/5_route.sdc
	cd $(FLOW_ROOT) && $(ORFS_ECO) do-6_report do-6_final.sdc do-gds

eco: eco-finish

# Design description with clk at the ECO period, so that power and drop are judged at 120 MHz
eco-design: $(ECO_DESIGN_JSON)

$(ECO_DESIGN_JSON): $(FLOW_ROOT)/design.json $(FLOW_ROOT)/eco/eco_design.py
	mkdir -p $(dir $@)
	$(ECO_PYTHON) $(FLOW_ROOT)/eco/eco_design.py $(FLOW_ROOT)/design.json $@ $(ECO_PERIOD_NS)

# Sign-off of the ECO's final database; the verdict goes into the last round's row
eco-signoff: eco-design
	cd $(FLOW_ROOT) && signoff run signoff/pianette_eco.toml -D base=$(ECO_BASE_RESULTS) -D eco=$(ECO_RESULTS) \
	  --out $(ECO_SIGNOFF); echo $$? > $(ECO_WORK)/signoff.status
	cd $(FLOW_ROOT) && $(ECO_PYTHON) eco/rounds_log.py verdict $(ECO_LOG) $(ECO_LAST) $(ECO_SIGNOFF)/report.json
	test "$$(cat $(ECO_WORK)/signoff.status)" = 0

# The ECO's own checks on its final database
eco-checks:
	cd $(FLOW_ROOT) && openroad -python -no_init -exit eco/grid_check.py $(ECO_BASE_ODB) $(ECO_RESULTS)/6_final.odb
	cd $(FLOW_ROOT) && openroad -python -no_init -exit eco/touched.py $(ECO_BASE_ODB) $(ECO_RESULTS)/6_final.odb \
	  --share $(ECO_SHARE)

# The same checks seen to fail on altered copies of the base database
check-eco-fault:
	cd $(FLOW_ROOT) && tests/cases/eco_grid_bad/run.sh $(ECO_BASE_ODB) $(ECO_WORK)/tests/eco_grid_bad
	cd $(FLOW_ROOT) && tests/cases/eco_budget_bad/run.sh $(ECO_BASE_ODB) $(ECO_WORK)/tests/eco_budget_bad
