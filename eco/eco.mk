# ECO rounds on a routed database, included after flow/flow.mk: targets eco, eco-round-N, eco-signoff, eco-checks, check-eco-fault, eco-design; variables ECO_REVISION, ECO_RESULTS, ECO_PERIOD_NS, ECO_BASE_ODB, ECO_THREADS
#
# Two revisions are built by rounds, chosen by ECO_REVISION:
#  base  the base closure at 8.68 ns: the stamped base's final database
#        (build/base) mended by the rounds eco/base_round_N.tcl, in
#        build/base_eco; its final database is the base revision
#  eco   the 120 MHz revision at 8.333 ns (the default): the base revision's
#        final database mended by eco/round_N.tcl within 5% of its cells,
#        in build/eco

ECO_REVISION ?= eco
BASE_ECO_WORK ?= $(FLOW_ROOT)/build/base_eco
BASE_ECO_RESULTS = $(BASE_ECO_WORK)/results/ihp-sg13g2/pianette/base_eco
ECO_PYTHON ?= python3
ECO_SLOW := slow_1p08V_125C
ECO_FAST := fast_1p32V_m40C
ECO_TYP := typ_1p20V_25C

ifeq ($(ECO_REVISION),base)
# The base closure has no budget of its own, so the touched share is judged
# against all cells (1.0) and only logged. Its rounds read the base's own
# constraints at the base period.
ECO_PERIOD_NS := 8.68
ECO_PERIOD_ENV := env -u CLK_PERIOD_NS
# Eight threads for round 0's copy and every round's figures (sign-off's
# extraction); the edits and the route session have their own counts below.
ECO_THREADS ?= 8
ECO_SHARE := 1.0
ECO_WORK := $(BASE_ECO_WORK)
ECO_VARIANT := base_eco
ECO_ROUND_STEM := base_round
ECO_SDC_DIR := flow/constraints
ECO_BASE_ODB := $(FLOW_RESULTS)/6_final.odb
ECO_BASE_RESULTS := $(FLOW_RESULTS)
ECO_LOG := $(FLOW_ROOT)/runs/base_eco_rounds.csv
ECO_SIGNOFF_CONFIG := signoff/pianette.toml
ECO_DESIGN_JSON := $(FLOW_ROOT)/design.json
else ifeq ($(ECO_REVISION),eco)
ECO_PERIOD_NS := 8.333
ECO_PERIOD_ENV := env CLK_PERIOD_NS=$(ECO_PERIOD_NS)
ECO_THREADS ?= 4
ECO_SHARE := 0.05
ECO_WORK ?= $(FLOW_ROOT)/build/eco
ECO_VARIANT := eco
ECO_ROUND_STEM := round
ECO_SDC_DIR := eco/constraints
# The 120 MHz revision starts from the base revision: the base closure's
# final database.
ECO_BASE_RESULTS ?= $(BASE_ECO_RESULTS)
ECO_BASE_ODB ?= $(ECO_BASE_RESULTS)/6_final.odb
ECO_LOG ?= $(FLOW_ROOT)/runs/eco_rounds.csv
ECO_SIGNOFF_CONFIG := signoff/pianette_eco.toml
# named in signoff/pianette_eco.toml
ECO_DESIGN_JSON := $(FLOW_ROOT)/build/eco/design.json
else
$(error ECO_REVISION must be base or eco, not $(ECO_REVISION))
endif
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/pianette/$(ECO_VARIANT)
ECO_SIGNOFF = $(ECO_WORK)/signoff

# Sign-off's variables for a database of round N ($(1)): the base
# configuration names one results folder, the 120 MHz one the base and the ECO
ifeq ($(ECO_REVISION),base)
eco_signoff_vars = -D results=$(ECO_RESULTS) -D final=$(1)
else
eco_signoff_vars = -D base=$(ECO_BASE_RESULTS) -D eco=$(ECO_RESULTS) -D final=$(1)
endif

# How much longer routing makes the nets a round edits than their Steiner
# estimates: the median of run 029's new nets of 200 um or more
# (eco/open_round.tcl)
ECO_WIRE_STRETCH ?= 1.9

# Rounds in order, one script each
ECO_ROUNDS := $(shell ls $(FLOW_ROOT)/eco/$(ECO_ROUND_STEM)_*.tcl 2>/dev/null | sed 's/.*$(ECO_ROUND_STEM)_\([0-9]*\)\.tcl/\1/' | sort -n)
ECO_LAST := $(lastword $(ECO_ROUNDS))

ORFS_ECO = $(ECO_PERIOD_ENV) ECO_PERIOD_NS=$(ECO_PERIOD_NS) ECO_SDC_DIR=$(ECO_SDC_DIR) ECO_WIRE_STRETCH=$(ECO_WIRE_STRETCH) \
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	DESIGN_JSON=$(FLOW_DESIGN_JSON) \
	PROJECT_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(ECO_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(ECO_SESSION_THREADS) \
	SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL)
ECO_SESSION_THREADS = $(ECO_THREADS)

# Sign-off's parasitics of round N, slow corner with maximum RC and fast with minimum
eco_spef = $(ECO_RESULTS)/round_$(1)_parasitics/parasitics/$(2).spef

# Content stamps (eco/round_stamp.py): each stage of a round depends on a
# stamp file that is rewritten only when the content of the stage's inputs
# changes, never on the dates of checked-out files, which a new checkout lays
# anew. The stamp recipes also run under make -n (+), since they only compare.
ECO_STAMP = +cd $(FLOW_ROOT) && $(ECO_PYTHON) eco/round_stamp.py --root $(FLOW_ROOT)
# make eco-adopt, by hand and once: stamps for stages built before stamps
# existed, dated before each stage's finished marker ($(1))
eco_adopt = $(if $(ECO_ADOPT),--adopt $(1))
ECO_SDC_FILES = $(FLOW_ROOT)/$(ECO_SDC_DIR)/func.sdc $(FLOW_ROOT)/$(ECO_SDC_DIR)/shift.sdc
# The figures of a round: sign-off's parasitics, timing in both modes at the
# slow and fast corners, touched instances and the log row
ECO_FIGURE_INPUTS = $(FLOW_ROOT)/$(ECO_SIGNOFF_CONFIG) $(ECO_SDC_FILES) $(FLOW_ROOT)/eco/report.tcl \
	$(FLOW_ROOT)/eco/touched.py $(FLOW_ROOT)/eco/rounds_log.py
ECO_FIGURE_VALUES = --value ECO_REVISION=$(ECO_REVISION) --value ECO_PERIOD_NS=$(ECO_PERIOD_NS) \
	--value ECO_THREADS=$(ECO_THREADS) --value ECO_SHARE=$(ECO_SHARE)

.PHONY: eco eco-adopt eco-finish eco-signoff eco-checks check-eco-fault eco-design $(foreach n,$(ECO_ROUNDS),eco-round-$(n))
FORCE:

# Parasitics, timing in both modes, touched instances and the log row of round $(1)
define eco-round-figures
	cd $(FLOW_ROOT) && $(ECO_PERIOD_ENV) signoff run $(ECO_SIGNOFF_CONFIG) --only parasitics \
	  $(call eco_signoff_vars,round_$(1)) -j $(ECO_THREADS) --out $(ECO_RESULTS)/round_$(1)_parasitics
	cd $(FLOW_ROOT) && for mode in func shift; do \
	  ECO_REPORT_ODB=$(ECO_RESULTS)/round_$(1).odb ECO_REPORT_MODE=$$mode ECO_REPORT_OUT=$(ECO_RESULTS)/round_$(1)_$$mode \
	  ECO_REPORT_SPEF_SLOW=$(call eco_spef,$(1),$(ECO_SLOW)) ECO_REPORT_SPEF_FAST=$(call eco_spef,$(1),$(ECO_FAST)) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/eco/report.tcl RUN_LOG_NAME_STEM=round_$(1)_$$mode || exit 1; \
	done
	cd $(FLOW_ROOT) && openroad -python -no_init -exit eco/touched.py $(ECO_BASE_ODB) $(ECO_RESULTS)/round_$(1).odb \
	  --share $(ECO_SHARE) --json $(ECO_RESULTS)/round_$(1)_touched.json; echo $$? > $(ECO_RESULTS)/round_$(1)_touched.status
	cd $(FLOW_ROOT) && $(ECO_PYTHON) eco/rounds_log.py round $(ECO_LOG) $(1) --period $(ECO_PERIOD_NS) --func $(ECO_RESULTS)/round_$(1)_func.json \
	  --shift $(ECO_RESULTS)/round_$(1)_shift.json --touched $(ECO_RESULTS)/round_$(1)_touched.json
	test "$$(cat $(ECO_RESULTS)/round_$(1)_touched.status)" = 0
endef

# Hold slack at the typical corner of round $(1), in a session of its own
# for each mode, from sign-off's typical-corner parasitics, into the log
define eco-round-typical
$(ECO_RESULTS)/round_$(1).typ.stamp: FORCE
	$(ECO_STAMP) $(call eco_adopt,$(ECO_RESULTS)/round_$(1).typ.done) $$@ $(ECO_FIGURE_VALUES) -- $(ECO_FIGURE_INPUTS)

$(ECO_RESULTS)/round_$(1).typ.done: $(ECO_RESULTS)/round_$(1).fig.done $(ECO_RESULTS)/round_$(1).typ.stamp
	rm -f $$@
	cd $(FLOW_ROOT) && for mode in func shift; do \
	  ECO_REPORT_ODB=$(ECO_RESULTS)/round_$(1).odb ECO_REPORT_MODE=$$$$mode ECO_REPORT_OUT=$(ECO_RESULTS)/round_$(1)_$$$${mode}_typ \
	  ECO_REPORT_CORNERS=typ ECO_REPORT_SPEF_TYP=$(call eco_spef,$(1),$(ECO_TYP)) \
	  $$(ORFS_ECO) CORNERS=typ run RUN_SCRIPT=$(FLOW_ROOT)/eco/report.tcl RUN_LOG_NAME_STEM=round_$(1)_$$$${mode}_typ || exit 1; \
	done
	cd $(FLOW_ROOT) && $(ECO_PYTHON) eco/rounds_log.py typical $(ECO_LOG) $(1) --period $(ECO_PERIOD_NS) \
	  --func $(ECO_RESULTS)/round_$(1)_func_typ.json --shift $(ECO_RESULTS)/round_$(1)_shift_typ.json
	touch $$@
endef
$(foreach n,0 $(ECO_ROUNDS),$(eval $(call eco-round-typical,$(n))))

# Round 0 is the routed base database at the ECO period. The base closure's
# results folder also takes the synthesized netlist, which the base's
# sign-off configuration reads from the same folder as the final database.
ECO_BASE_COPIES := $(if $(filter base,$(ECO_REVISION)),1_2_yosys.v)
$(ECO_RESULTS)/round_0.fig.stamp: FORCE
	$(ECO_STAMP) $(call eco_adopt,$(ECO_RESULTS)/round_0.fig.done) $@ $(ECO_FIGURE_VALUES) -- $(ECO_FIGURE_INPUTS) $(FLOW_ROOT)/design.json

$(ECO_RESULTS)/round_0.fig.done: $(ECO_BASE_ODB) $(ECO_DESIGN_JSON) $(ECO_RESULTS)/round_0.fig.stamp
	mkdir -p $(ECO_RESULTS)
	rm -f $@ $(ECO_RESULTS)/round_0.done
	cp $(ECO_BASE_ODB) $(ECO_RESULTS)/round_0.odb
	$(foreach file,$(ECO_BASE_COPIES),cp $(ECO_BASE_RESULTS)/$(file) $(ECO_RESULTS)/$(file) &&) true
	$(call eco-round-figures,0)
	touch $@

$(ECO_RESULTS)/round_0.done: $(ECO_RESULTS)/round_0.fig.done
	touch $@

# The router's passes in the first call of an ECO round's route session, and
# the legs after it that give the nets it left in violation new global routes
# and route them again, with their passes (eco/route_round.tcl). In run 028's
# trial the router came down to 35 markers by its 14th pass, to 13 by its 35th
# and kept them to its 60th, at up to 18 minutes a pass on this design; a leg
# costs about 20 minutes before its first pass ends.
# In run 029 the leg made things worse (183 markers on 63 nets before it, 420
# on 84 after its ninth pass), so a round has none unless asked for.
ECO_ROUTE_END_ITERATION ?= 12
ECO_ROUTE_LEGS ?= 0
ECO_LEG_END_ITERATION ?= 8
# The route session runs alone, so it takes twelve of the fifteen cores: the
# router's first passes kept about seven of eight threads busy (run 028), its
# later passes two or three.
ECO_ROUTE_THREADS ?= 12
# The edit session runs on as many: the route's thread count reached it as a
# prerequisite in runs 029 and 030, and a round repeats exactly only at the
# thread count it was made with. Both are private to their targets now, so
# that neither reaches another stage unseen.
ECO_EDIT_THREADS ?= $(ECO_ROUTE_THREADS)

# Round N starts from round N-1, in two sessions, each with its database:
# the edits and the global route (round_N.grt.odb), then the detailed route,
# antenna repair and fill (round_N.odb). A changed route session starts
# again from the first one's database.
# $(1) round number, $(2) the round before
define eco-round
$(ECO_RESULTS)/round_$(1).grt.stamp: FORCE
	$$(ECO_STAMP) $$(call eco_adopt,$(ECO_RESULTS)/round_$(1).grt.done) $$@ --value ECO_REVISION=$(ECO_REVISION) --value ECO_PERIOD_NS=$(ECO_PERIOD_NS) \
	  --value ECO_EDIT_THREADS=$(ECO_EDIT_THREADS) --value ECO_WIRE_STRETCH=$(ECO_WIRE_STRETCH) -- \
	  $(FLOW_ROOT)/eco/$(ECO_ROUND_STEM)_$(1).tcl $(FLOW_ROOT)/eco/open_round.tcl $(FLOW_ROOT)/eco/close_round.tcl \
	  $(FLOW_ROOT)/eco/size_paths.tcl \
	  $(FLOW_ROOT)/flow/scripts/route_layers.tcl $(FLOW_ROOT)/flow/scripts/layer_rc.tcl $(ECO_SDC_FILES)

$(ECO_RESULTS)/round_$(1).grt.done: private ECO_SESSION_THREADS = $(ECO_EDIT_THREADS)
$(ECO_RESULTS)/round_$(1).grt.done: $(ECO_RESULTS)/round_$(2).done $(ECO_RESULTS)/round_$(1).grt.stamp
	rm -f $$@ $(ECO_RESULTS)/round_$(1).grt.odb
	cd $(FLOW_ROOT) && ECO_INPUT=$(ECO_RESULTS)/round_$(2).odb ECO_OUTPUT=$(ECO_RESULTS)/round_$(1) \
	  ECO_INPUT_SPEF_SLOW=$(call eco_spef,$(2),$(ECO_SLOW)) ECO_INPUT_SPEF_FAST=$(call eco_spef,$(2),$(ECO_FAST)) \
	  $$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/eco/$(ECO_ROUND_STEM)_$(1).tcl RUN_LOG_NAME_STEM=round_$(1)
	touch $$@

$(ECO_RESULTS)/round_$(1).route.stamp: FORCE
	$$(ECO_STAMP) $$(call eco_adopt,$(ECO_RESULTS)/round_$(1).route.done) $$@ --value ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) --value ECO_ROUTE_LEGS=$(ECO_ROUTE_LEGS) \
	  --value ECO_LEG_END_ITERATION=$(ECO_LEG_END_ITERATION) --value ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) -- \
	  $(FLOW_ROOT)/eco/route_round.tcl $(FLOW_ROOT)/eco/markers.tcl $(FLOW_ROOT)/flow/scripts/route_layers.tcl \
	  $(FLOW_ROOT)/flow/scripts/layer_rc.tcl

$(ECO_RESULTS)/round_$(1).route.done: private ECO_SESSION_THREADS = $(ECO_ROUTE_THREADS)
$(ECO_RESULTS)/round_$(1).route.done: $(ECO_RESULTS)/round_$(1).grt.done $(ECO_RESULTS)/round_$(1).route.stamp
	rm -f $$@ $(ECO_RESULTS)/round_$(1).odb $(ECO_RESULTS)/round_$(1).route.txt
	cd $(FLOW_ROOT) && ECO_OUTPUT=$(ECO_RESULTS)/round_$(1) \
	  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_ROUTE_LEGS=$(ECO_ROUTE_LEGS) \
	  ECO_LEG_END_ITERATION=$(ECO_LEG_END_ITERATION) \
	  $$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/eco/route_round.tcl RUN_LOG_NAME_STEM=round_$(1)_route
	touch $$@

$(ECO_RESULTS)/round_$(1).fig.stamp: FORCE
	$$(ECO_STAMP) $$(call eco_adopt,$(ECO_RESULTS)/round_$(1).fig.done) $$@ $(ECO_FIGURE_VALUES) -- $(ECO_FIGURE_INPUTS)

$(ECO_RESULTS)/round_$(1).fig.done: $(ECO_RESULTS)/round_$(1).route.done $(ECO_RESULTS)/round_$(1).fig.stamp
	rm -f $$@
	$$(call eco-round-figures,$(1))
	touch $$@

# A round whose router left markers has its figures logged but is not done.
$(ECO_RESULTS)/round_$(1).done: $(ECO_RESULTS)/round_$(1).fig.done
	rm -f $$@
	test "$$$$(sed -n 's/^router_markers //p' $(ECO_RESULTS)/round_$(1).route.txt)" = 0 || \
	  { echo "ECO: round $(1) left router markers; its figures are logged"; exit 1; }
	touch $$@

eco-round-$(1): $(ECO_RESULTS)/round_$(1).done
endef
$(foreach n,$(ECO_ROUNDS),$(eval $(call eco-round,$(n),$(shell expr $(n) - 1))))

# Final database, netlist, SPEF, SDC and GDS of the last round, by the flow's own finishing steps
eco-finish: $(ECO_RESULTS)/round_$(ECO_LAST).done $(foreach n,0 $(ECO_ROUNDS),$(ECO_RESULTS)/round_$(n).typ.done)
	cp $(ECO_RESULTS)/round_$(ECO_LAST).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/round_$(ECO_LAST).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/round_$(ECO_LAST).sdc $(ECO_RESULTS)/5_route.sdc
	cd $(FLOW_ROOT) && $(ORFS_ECO) do-6_report do-6_final.sdc do-gds

eco: eco-finish

# By hand, once, on a build made before the rounds had content stamps: each
# stage whose finished marker exists is declared built from the present inputs
eco-adopt:
	$(MAKE) -n eco ECO_ADOPT=1 ECO_REVISION=$(ECO_REVISION) > /dev/null

# Design description with clk at the ECO period, so that power and drop are
# judged at 120 MHz; the base closure reads design.json itself.
eco-design: $(ECO_DESIGN_JSON)

ifeq ($(ECO_REVISION),eco)
$(ECO_DESIGN_JSON).stamp: FORCE
	$(ECO_STAMP) $(call eco_adopt,$(ECO_DESIGN_JSON)) $@ --value ECO_PERIOD_NS=$(ECO_PERIOD_NS) -- $(FLOW_ROOT)/design.json $(FLOW_ROOT)/eco/eco_design.py

$(ECO_DESIGN_JSON): $(ECO_DESIGN_JSON).stamp
	mkdir -p $(dir $@)
	$(ECO_PYTHON) $(FLOW_ROOT)/eco/eco_design.py $(FLOW_ROOT)/design.json $@ $(ECO_PERIOD_NS)
endif

# Sign-off of the ECO's final database; the verdict goes into the last round's row
eco-signoff: eco-design
	cd $(FLOW_ROOT) && $(ECO_PERIOD_ENV) signoff run $(ECO_SIGNOFF_CONFIG) $(call eco_signoff_vars,6_final) \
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
