# ORFS design configuration for Pianette-DCT

# Design
export DESIGN_NAME = pianette
export DESIGN_NICKNAME = pianette
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
JSON_LIST = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))'

export VERILOG_FILES := $(shell $(JSON_LIST) $(DESIGN_JSON) files)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/flow.sdc
export PIANETTE_SDC = $(SDC_FILE)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# SRAM views from the kit
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTERS := $(shell $(JSON_LIST) $(DESIGN_JSON) macros)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/gds/$(m).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire RC of the flow's estimates
# The platform's layer RC (a correlation on small designs) gives the routed
# nets of run 025 0.69 of the capacitance that sign-off extracts at the slow
# corner (0.61 on nets over 1 mm), five times the resistance on Metal2 and
# a tenth of it at each via. The repairs at placement, clock tree and global
# route so judged long nets far lighter than routing made them: -0.043 ns at
# global route, -3.264 ns routed with sign-off's parasitics (runs 025 and
# 028; run 032). The values are fitted to sign-off's extraction of that
# routed database by scripts/layer_rc_fit.py.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Stage reports
# The stock metrics take several minutes a stage at this size, and the
# project's own timing report replaces them.
export SKIP_REPORT_METRICS = 1

# Synthesis
# ABC's area script maps for delay as well and met the clock where the speed
# script missed it by over a nanosecond on this kit.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_registers.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export CORE_UTIL_TARGET = 0.56
export CORE_ASPECT = 1.6
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_setup.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place_skip_io_pre.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
# Cells take about half of the area that the macros leave free, so a target
# just above that keeps them from crowding the channel mouths.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Routing
# Design and timing are repaired again after global route: with that repair
# skipped, run 013 ended with 448 slew and 236 capacitance misses at the slow
# corner on nets that routing lengthened (worst 3.40 ns at an SRAM data
# input), which also cost it 5 ns of setup. The last misses are mended by ECO
# on the routed database with extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_antennas.tcl
# The antenna loop after detailed routing runs in the step's hook, after a
# checkpoint of the router's database (drt_antennas.tcl).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# The fill stage first repairs slew, capacitance, setup and hold on extracted
# parasitics and routes the touched nets again, since nothing after the
# router times the routed wires.
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
# Decap cells are kept out of the fill, which comes after detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
