SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
DESIGN_JSON ?= design.json

# Runs repeat exactly only at a fixed thread count.
NUM_CORES := 8

# PHYSICAL FLOW
FLOW_BUILD := build/flow
FLOW_VARIANT := base
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/geode_rxbb/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/geode_rxbb/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/geode_rxbb/$(FLOW_VARIANT)
STAMPS := $(FLOW_BUILD)/stamps
PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(abspath $(DESIGN_JSON))

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
FLOW_SDC := constraints/flow.sdc constraints/func_hi.sdc
NETLIST_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/array_registers.tcl
SYNTH_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SDC)
FLOORPLAN_INPUTS = $(STAMPS)/synth.sha flow/floorplan_core.tcl flow/make_tracks.tcl flow/fastroute.tcl \
  flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/grid_check.tcl \
  flow/supply_check.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/place_check.tcl \
  flow/supply_check.tcl flow/layer_rc.tcl flow/release_1_1_pins.tcl

# The settings of a stage are the sections of flow/config.mk that it reads.
COMMON_SECTIONS := DESIGN|SRAM MACROS|CORNERS
NETLIST_SECTIONS := $(COMMON_SECTIONS)|SYNTHESIS
FLOORPLAN_SECTIONS := $(COMMON_SECTIONS)|FLOORPLAN|MACRO PLACEMENT AND GRID|ROUTING
PLACE_SECTIONS := $(COMMON_SECTIONS)|PLACEMENT

config_sections = awk -v wanted='$(1)' 'BEGIN { count = split(wanted, names, "|") } \
  /^\# [A-Z][A-Z ]*$$/ { keep = 0; for (i = 1; i <= count; i++) if (substr($$0, 3) == names[i]) keep = 1 } \
  keep' flow/config.mk

# A stage is redone when the content of its inputs changes. Each stamp holds a hash of those
# contents and its settings, and is rewritten only when the hash moves.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ echo "threads $(NUM_CORES) variant $(FLOW_VARIANT)$(3)"; sha256sum $(1); $(call config_sections,$(2)); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Wall time of each stage, kept beside the stamps.
define timed
	@start=$$(date +%s); $(1); echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(STAMPS)/$(2).time
endef

.PHONY: synth floorplan place early check-floorplan check-floorplan-selftest ci-flow place-image final-image FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

$(STAMPS)/netlist.sha: FORCE
	$(call content_stamp,$(NETLIST_INPUTS),$(NETLIST_SECTIONS))

$(STAMPS)/netlist.done: $(STAMPS)/netlist.sha
	$(call timed,$(ORFS) do-yosys-canonicalize do-yosys,netlist)
	touch $@

$(STAMPS)/synth.sha: $(STAMPS)/netlist.done FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(COMMON_SECTIONS))

# The flow SDC enters the database here, so a constraint change skips the logic synthesis.
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call timed,$(ORFS) do-1_synth,synth)
	touch $@

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.done FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SECTIONS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	$(call timed,$(ORFS) do-floorplan,floorplan)
	touch $@

$(STAMPS)/place.sha: $(STAMPS)/floorplan.done FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_SECTIONS))

# Placement stops after global placement, the last stage that CI runs.
$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(call timed,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,place)
	touch $@

# LAYOUT
# Each stage after global placement restarts from the database of the stage before it.
DETAIL_INPUTS = $(STAMPS)/place.sha flow/dout_registers.tcl
CTS_INPUTS = $(STAMPS)/detail.sha flow/clock_trunk.tcl flow/clock_balance.tcl flow/post_cts.tcl \
  constraints/flow_shift.sdc constraints/flow_func.sdc \
  constraints/flow_tree.sdc
ROUTE_INPUTS = $(STAMPS)/cts.sha flow/global_route.tcl flow/net_names.tcl flow/route_eco.tcl \
  flow/eco_parasitics.tcl
FINAL_INPUTS = $(STAMPS)/route.sha flow/final_database.tcl flow/net_names.tcl

DETAIL_SECTIONS := $(COMMON_SECTIONS)|DETAIL PLACEMENT
CTS_SECTIONS := $(COMMON_SECTIONS)|CLOCK TREE
ROUTE_SECTIONS := $(COMMON_SECTIONS)|GLOBAL ROUTING|ROUTING
FINAL_SECTIONS := $(COMMON_SECTIONS)|FILL

.PHONY: detail cts route full-final final gds
detail: $(STAMPS)/detail.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
full-final: $(STAMPS)/final.done

$(STAMPS)/detail.sha: $(STAMPS)/place.done FORCE
	$(call content_stamp,$(DETAIL_INPUTS),$(DETAIL_SECTIONS))

$(STAMPS)/detail.done: $(STAMPS)/detail.sha
	$(call timed,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,detail)
	touch $@

$(STAMPS)/cts.sha: $(STAMPS)/detail.done FORCE
	$(call content_stamp,$(CTS_INPUTS),$(CTS_SECTIONS))

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(call timed,$(ORFS) do-4_1_cts do-4_cts,cts)
	touch $@

# Routing takes most of the run and little else runs beside it, so it has 14 threads of its own.
ROUTE_CORES := 14

$(STAMPS)/route.sha: $(STAMPS)/cts.done FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(ROUTE_SECTIONS), route threads $(ROUTE_CORES))

$(STAMPS)/route.done: $(STAMPS)/route.sha
	$(call timed,$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	touch $@

$(STAMPS)/final.sha: $(STAMPS)/route.done FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(FINAL_SECTIONS))

$(STAMPS)/final.done: $(STAMPS)/final.sha
	$(call timed,$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,final)
	touch $@

include flow/closing/closing.mk

# RELEASE
# The final database, the GDS and every check after them come from the closing ECO on the full
# flow's final database. Release 1.1's ECO flow and release 1.0's patch stay in flow/eco outside this
# build and CI. They run from commit 92a003b, whose Makefile includes flow/eco/eco.mk for
# `make release-1.0` and the ECO stages. The closing ECO reuses only flow/eco's route stages.

RELEASE_RESULTS := $(CLOSING_RESULTS)
RELEASE_VARIANT := $(CLOSING_VARIANT)
RELEASE_DONE := $(STAMPS)/closing_final.done

final: $(RELEASE_DONE)
gds: final

# WIRE CALIBRATION
# flow/layer_rc.tcl is fitted to the routed database of a run before its closing repair, and
# committed. `make calibrate-rc CALIBRATE_SOURCE="..."` writes it again after a run.
CALIBRATE_DIR := build/calibrate
CALIBRATE_SOURCE ?= the routed database before its closing repair

.PHONY: calibrate-rc
calibrate-rc:
	mkdir -p $(CALIBRATE_DIR)
	CALIBRATE_ODB=$(FLOW_RESULTS)/5_2_route_unrepaired.odb CALIBRATE_SPEF=$(abspath $(CALIBRATE_DIR))/nominal.spef \
	  CALIBRATE_CSV=$(abspath $(CALIBRATE_DIR))/wires.csv FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 4 -exit -no_init -no_splash flow/calibrate_rc.tcl > $(CALIBRATE_DIR)/calibrate.log 2>&1
	$(PYTHON_EXE) flow/calibrate_rc.py $(CALIBRATE_DIR)/wires.csv $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  flow/layer_rc.tcl "$(CALIBRATE_SOURCE)"

# HAND-OFF VIEWS
# One session for each mode and corner writes its Liberty view. The typical func_hi session also writes
# the LEF and the netlist, and each func_hi session its corner's SPEF.
VIEW_DIR := build/views
VIEW_MODES := func_hi func_lo scan_shift
VIEW_CORNERS := slow typ fast
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/geode_rxbb_$(mode)_$(corner).lib))
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))

$(VIEW_DIR)/geode_rxbb_%.lib: $(RELEASE_DONE) flow/views.tcl
	mkdir -p $(VIEW_DIR)
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) NUM_CORES=2 CORNERS=$(call view_corner,$*) VIEW_MODE=$(call view_mode,$*) VIEW_DIR=$(abspath $(VIEW_DIR)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* > $(VIEW_DIR)/$*.log 2>&1
	test -s $@

.PHONY: views
views: $(VIEW_LIBS)
	cp $(RELEASE_RESULTS)/6_final.gds $(VIEW_DIR)/geode_rxbb.gds
	test -s $(VIEW_DIR)/geode_rxbb.lef
	test -s $(VIEW_DIR)/geode_rxbb.v
	for corner in $(VIEW_CORNERS); do test -s $(VIEW_DIR)/geode_rxbb_$$corner.spef; done
	for mode in $(VIEW_MODES); do test -s $(VIEW_DIR)/geode_rxbb_$$mode.sdc; done

# FOOTPRINT
# Release 1.2 keeps release 1.1's die, rows, pins and SRAM places, which sign-off compares under
# [frozen] with flow/release_1_1_footprint.def. The file is written from 1.1's final database, so the
# target runs in a build of commit 92a003b.
FOOTPRINT_ODB ?= $(FLOW_BUILD)/results/ihp-sg13g2/geode_rxbb/lqi/6_final.odb
FOOTPRINT_SOURCE ?= release 1.1's final database (commit 92a003b, run r21)

footprint:
	mkdir -p build/footprint
	FOOTPRINT_ODB=$(FOOTPRINT_ODB) FOOTPRINT_DIR=build/footprint FOOTPRINT_DEF=flow/release_1_1_footprint.def \
	  FOOTPRINT_PINS=flow/release_1_1_pins.tcl \
	  FOOTPRINT_SOURCE="$(FOOTPRINT_SOURCE)" openroad -threads 2 -exit -no_init -no_splash flow/footprint.tcl \
	  > build/footprint/footprint.log 2>&1
	grep -q "FLW-0971" build/footprint/footprint.log

.PHONY: footprint

# CHECKS ON THE PLACED DESIGN
early: place
	signoff run signoff/geode_rxbb.toml --early $(PLACED_ODB) --out $(FLOW_BUILD)/early -j $(NUM_CORES)

FLOORPLAN_CHECK = openroad -exit -no_splash -no_init -python scripts/check_floorplan.py \
  --synth-odb $(FLOW_RESULTS)/1_synth.odb --config flow/config.mk

check-floorplan: place
	$(FLOORPLAN_CHECK) --odb $(PLACED_ODB) --report $(FLOW_BUILD)/check_floorplan.txt

# The checker must reject the placed design with fft_bank0 turned by 90 degrees.
SELFTEST := $(FLOW_BUILD)/selftest
check-floorplan-selftest: place
	mkdir -p $(SELFTEST)
	printf '%s\n' "read_db $(PLACED_ODB)" \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match {*fft_bank0?/memory} [$$inst getName]]} {' \
	  '    $$inst setPlacementStatus PLACED; $$inst setOrient R90; $$inst setPlacementStatus LOCKED' \
	  '  }' \
	  '}' \
	  "write_db $(SELFTEST)/rotated.odb" | openroad -exit -no_splash -no_init
	if $(FLOORPLAN_CHECK) --odb $(SELFTEST)/rotated.odb --report $(SELFTEST)/check_floorplan.txt; then \
	  echo "check_floorplan.py passed a macro turned by 90 degrees"; exit 1; fi
	grep "^FAIL orientation .*fft_bank0" $(SELFTEST)/check_floorplan.txt

# Every endpoint is constrained, every SDC name matches, every supply pin is connected and the
# macros are legal, or CI fails.
ci-flow: synth floorplan place early check-floorplan
	! grep -E "\[WARNING STA-[0-9]+\].*(not found|matched nothing|no valid objects)" \
	  $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_1_floorplan.log $(FLOW_LOGS)/3_3_place_gp.log
	grep -q "^unconstrained endpoints 0$$" $(FLOW_REPORTS)/3_3_check_setup.rpt
	grep -q "^unconnected supply pins 0$$" $(FLOW_REPORTS)/supply.rpt

# LAYOUT PICTURE
SRAM_LEFS = $(foreach macro,512x64 256x32 256x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

place-image: place
	IMAGE_ODB=$(PLACED_ODB) IMAGE_DEF=$(FLOW_BUILD)/geode_rxbb_placed.def \
	  openroad -exit -no_splash -no_init flow/write_def.tcl
	IMAGE_LEFS="$(PICTURE_LEFS)" IMAGE_DEF=$(FLOW_BUILD)/geode_rxbb_placed.def \
	  IMAGE_LAYERS=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp IMAGE_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  IMAGE_PNG=$(FLOW_BUILD)/geode_rxbb_placed.png $(PYTHON_EXE) flow/save_image.py

# The routed picture is drawn from the final DEF, with the same layers shown.
final-image: final
	IMAGE_LEFS="$(PICTURE_LEFS)" IMAGE_DEF=$(RELEASE_RESULTS)/6_final.def \
	  IMAGE_LAYERS=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp IMAGE_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  IMAGE_PNG=$(FLOW_BUILD)/geode_rxbb_routed.png $(PYTHON_EXE) flow/save_image.py

# MODEL CASES
cases:
	$(PYTHON_EXE) model/make_cases.py

vectors:
	$(PYTHON_EXE) model/make_vectors.py

# DATAPATH AGAINST THE MODEL
# The whole RTL runs each case alone on channel 0, and a trace of its tone values, soft values,
# phases, estimate writes, released bits and frames is compared with the model.
DATAPATH_BUILD := build/unit_datapath
DATAPATH_CASES = $(patsubst tests/cases/%.expect.hex,%,$(wildcard tests/cases/*.expect.hex))
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,512x64 256x32 256x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v)
DATAPATH_BENCH = tb/geode_tb_pkg.sv tb/geode_tb_channelizer.sv tb/geode_tb_host.sv tb/geode_tb_mac.sv \
  tests/unit/datapath_tb.sv

$(DATAPATH_BUILD)/obj/datapath_tb: $(RTL_FILES) $(DATAPATH_BENCH)
	mkdir -p $(DATAPATH_BUILD)
	verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -O1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP --x-initial unique --Mdir $(DATAPATH_BUILD)/obj -j 2 \
	  --top-module datapath_tb -o datapath_tb $(KIT_MODELS) $(RTL_FILES) $(DATAPATH_BENCH) \
	  > $(DATAPATH_BUILD)/build.log

datapath-traces: $(DATAPATH_BUILD)/obj/datapath_tb
	rm -f $(DATAPATH_BUILD)/*.trace
	for name in $(DATAPATH_CASES); do $(DATAPATH_BUILD)/obj/datapath_tb +case=$$name; done

datapath: datapath-traces
	$(PYTHON_EXE) model/compare_datapath.py $(DATAPATH_BUILD)/*.trace | tee $(DATAPATH_BUILD)/compare.log

# One changed value in each section of every trace, and two broken estimate updates in the model,
# must each be reported.
datapath-selftest: datapath-traces
	$(PYTHON_EXE) model/compare_datapath.py --self-test $(DATAPATH_BUILD)/*.trace \
	  | tee $(DATAPATH_BUILD)/selftest.log

# FUNCTION
# The function checks use 6 threads, so that they run beside an 8-thread flow.
SIGNOFF_CONFIG := signoff/geode_rxbb.toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 6 --out build/signoff/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# CONTINUOUS INTEGRATION
# Each step's result is counted, and the last line gives the totals.

ci:
	mkdir -p build/ci
	passed=0; failed=0; \
	$(MAKE) --no-print-directory ci-function > build/ci/ci-function.log 2>&1 & function_job=$$!; \
	for step in ci-flow check-floorplan-selftest check-rate-switch-rtl check-rate-switch-rtl-selftest \
	  check-antenna-gds-selftest; do \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; tail -20 build/ci/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if wait $$function_job; then \
	  echo "PASS ci-function"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL ci-function"; failed=$$((failed + 1)); \
	fi; \
	tail -30 build/ci/ci-function.log; \
	grep -h "SIGNOFF" build/ci/ci-flow.log || true; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# The command judges the routed design while the project's own checks cover the targets it does not
# measure, side by side, since the command's decks take most of the run. Every step runs, and the last
# line counts the failures. The command writes its figures to runs/signoff.csv for the run record.
OWN_CHECKS := check-antenna-gds check-antenna-gds-selftest check-rate-switch check-rate-switch-selftest check-rate-switch-rtl check-rate-switch-rtl-selftest \
  check-clock-tree check-clock-tree-selftest check-clock-tree-placed \
  check-topmetal2 check-topmetal2-selftest check-floorplan-final check-scan-flush \
  check-scan-flush-selftest check-four-state check-four-state-selftest

signoff: final
	mkdir -p build/signoff
	failed=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(NUM_CORES) > build/signoff/run.log 2>&1 & signoff_job=$$!; \
	for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	wait $$signoff_job || failed=$$((failed + 1)); \
	tail -1 build/signoff/run.log; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# DRC EXTRA RULES
# The command leaves the deck's extra rules out of a design over 10,000 cells, so they run once on each
# release's GDS from a copy of the configuration with them turned on. The copy also raises patience
# from 3 to 8, since the extra rules take about an hour and a time-out would end them undecided.
DRC_EXTRA_CONFIG := build/signoff/drc_extra.toml

drc-extra: final
	mkdir -p build/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = 3$$/patience = 8/' \
	  $(SIGNOFF_CONFIG) > $(DRC_EXTRA_CONFIG)
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_CONFIG)
	grep -q '^patience = 8$$' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) --only drc --out build/signoff/drc_extra

.PHONY: cases vectors datapath-traces datapath datapath-selftest bench ci-function ci signoff drc-extra

include flow/checks.mk

include flow/views_readback.mk

include flow/sim_checks.mk

include flow/power.mk

include flow/power/power.mk

include tests/power/listen.mk
