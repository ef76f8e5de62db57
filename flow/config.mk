# DESIGN
export DESIGN_NAME = geode_rxbb
export DESIGN_NICKNAME = geode_rxbb
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export GEODE_FLOW_SCRIPTS = $(FLOW_SCRIPTS)
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

# The RTL file list is the "files" key of the design description.
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))

# The flow times the main mode with the scan controls free. Each mode is held to its own file at sign-off.
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export GEODE_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export GEODE_SDC_FILE = $(SDC_FILE)

# SRAM MACROS
SRAM_ROOT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_ROOT)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_ROOT)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# CORNERS
# Every stage that repairs timing sees the slow and the fast corner, each with its SRAM views.
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/array_registers.tcl

# Scan replacement and the lockup latches pick these cells themselves.
export DONT_USE_CELLS = sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                        sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dllrq_1

# FLOORPLAN
# The outline was sized once at RTL freeze, from 52% starting utilization at 1.3:1, and is held here so
# that a later synthesis can't move it. The margin of 32.16 by 34.02 um holds the supply ring.
export DIE_AREA = 0 0 2381.28 1848.42
export CORE_AREA = 32.16 34.02 2349.12 1814.40
# Synthesized cell area at RTL freeze in um2, buffers aside, for the floorplan check's starting utilization.
export GEODE_FREEZE_CELL_AREA = 1113737
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_core.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl

# MACRO PLACEMENT AND GRID
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/grid_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Every stage from placement on estimates wires with layer values fitted to this design's own
# extraction. The kit's file gives Metal5 less than half the capacitance that extraction finds there,
# so the repair before routing left long Metal5 nets unbuffered in r13.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
# The placer's routability loop left its congestion estimate where it started (from 487 to 457 in seven
# rounds) at a cost of five minutes, so it is off. Congestion is judged by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Release 1.2 keeps release 1.1's pins. The IO placer runs as before, and every signal pin is placed
# again from the footprint before global placement, which writes the pins into its database. With
# the pins placed ahead of the IO placer, the placer crashed in its matching.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/release_1_1_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_check.tcl
export GEODE_SCAN_CHAINS = 8

# METRICS
# The stock metric reports after each stage take minutes on this design and feed no check.
export SKIP_REPORT_METRICS = 1

# DETAIL PLACEMENT
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/dout_registers.tcl

# CLOCK TREE
# The trunk, taps, gate clones and the tree builder's arguments come from clock_trunk.tcl. The leaves
# are balanced in clock_balance.tcl before the SDC is read again.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export GEODE_TREE_SDC = $(PROJECT_ROOT)/constraints/flow_tree.sdc
export GEODE_CLOCK_TARGET = 2.6
export HOLD_SLACK_MARGIN = 0.03

# Port budgets follow the built tree, so timing is repaired only after the tree's SDC is read.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_eco.tcl

# FILL
# Decap cells are left out of the fill, since they break Metal1 spacing when placed after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_database.tcl
