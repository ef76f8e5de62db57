.PHONY: views-readback views-readback-sessions views-readback-selftest

# VIEWS READ BACK
# Each view is read once in a fresh session of the tool that an integration team would use. A session
# keeps its exit status in its log, so that a crash or a time-out shows in the report.
READBACK_VIEWS ?= $(VIEW_DIR)
READBACK_DIR ?= build/views_readback
READBACK_MODELS ?= $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
# Each SDC view meets the SPEF view of one corner, so that every file is read once in OpenSTA.
READBACK_NETLISTS ?= func_hi_slow func_lo_typ scan_shift_fast
READBACK_GDS ?= yes
READBACK_SDC_MODES ?= $(VIEW_MODES)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
READBACK_SRAMS := 512x64 256x32 256x64 64x64
cell_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
sram_liberty = $(foreach macro,$(READBACK_SRAMS),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_$(1).lib)
liberty_corner = $(patsubst slow,slow_1p08V_125C,$(patsubst typ,typ_1p20V_25C,$(patsubst fast,fast_1p32V_m40C,$(1))))
sram_corner = $(patsubst slow,slow_1p08V_125C,$(patsubst typ,typ_1p20V_25C,$(patsubst fast,fast_1p32V_m55C,$(1))))

$(READBACK_DIR)/harness.v: FORCE
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/readback_harness.py --netlist $(READBACK_VIEWS)/geode_rxbb.v --harness $@

$(READBACK_DIR)/model_%.log: $(READBACK_DIR)/harness.v FORCE
	status=0; \
	READBACK_WORK=$(READBACK_DIR) \
	READBACK_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef READBACK_CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	READBACK_LEF=$(READBACK_VIEWS)/geode_rxbb.lef READBACK_LIB=$(READBACK_VIEWS)/geode_rxbb_$*.lib \
	READBACK_CELL_LIB=$(call cell_liberty,$(call liberty_corner,$(call view_corner,$*))) \
	READBACK_HARNESS=$(READBACK_DIR)/harness.v READBACK_SDC=$(READBACK_VIEWS)/geode_rxbb_$(call view_mode,$*).sdc \
	  timeout 300 openroad -threads 1 -exit -no_init -no_splash scripts/readback_model.tcl > $@ 2>&1 || status=$$?; \
	echo "exit status $$status" >> $@

$(READBACK_DIR)/netlist_%.log: FORCE
	mkdir -p $(@D)
	status=0; \
	READBACK_CELL_LIB=$(call cell_liberty,$(call liberty_corner,$(call view_corner,$*))) \
	READBACK_SRAM_LIBS="$(call sram_liberty,$(call sram_corner,$(call view_corner,$*)))" \
	READBACK_NETLIST=$(READBACK_VIEWS)/geode_rxbb.v READBACK_SDC=$(READBACK_VIEWS)/geode_rxbb_$(call view_mode,$*).sdc \
	READBACK_SPEF=$(READBACK_VIEWS)/geode_rxbb_$(call view_corner,$*).spef \
	  timeout 900 sta -no_splash -threads 1 -exit scripts/readback_netlist.tcl > $@ 2>&1 || status=$$?; \
	echo "exit status $$status" >> $@

$(READBACK_DIR)/gds.log: FORCE
	mkdir -p $(@D)
	status=0; \
	timeout 600 $(PYTHON_EXE) scripts/readback_gds.py --gds $(READBACK_VIEWS)/geode_rxbb.gds \
	  --lef $(READBACK_VIEWS)/geode_rxbb.lef --netlist $(READBACK_VIEWS)/geode_rxbb.v \
	  --sram-gds $(foreach macro,$(READBACK_SRAMS),$(SRAM_DIR)/gds/RM_IHPSG13_1P_$(macro)_c2_bm_bist.gds) \
	  > $@ 2>&1 || status=$$?; \
	echo "exit status $$status" >> $@

READBACK_LOGS = $(foreach session,$(READBACK_MODELS),$(READBACK_DIR)/model_$(session).log) \
  $(foreach session,$(READBACK_NETLISTS),$(READBACK_DIR)/netlist_$(session).log) \
  $(if $(filter yes,$(READBACK_GDS)),$(READBACK_DIR)/gds.log)

views-readback-sessions: $(READBACK_LOGS)

READBACK_REPORT = $(PYTHON_EXE) scripts/readback_report.py --views $(READBACK_VIEWS) --work $(READBACK_DIR) \
  --models $(READBACK_MODELS) --netlists $(READBACK_NETLISTS) $(if $(filter yes,$(READBACK_GDS)),--gds) \
  --sdc-modes $(READBACK_SDC_MODES) --report $(READBACK_DIR)/report.txt

# The views come from make views, which this target does not rerun.
views-readback:
	$(MAKE) --no-print-directory -j 2 views-readback-sessions
	$(READBACK_REPORT)

# SELF TEST
# A copy of the views with four faults: a LEF pin and a Liberty pin renamed, an SDC view that names a
# port the netlist lacks and sources a file, and a GDS without its 64x64 SRAM. One session of each
# kind reads them, and each fault must be reported.
READBACK_SELFTEST := $(READBACK_DIR)/selftest
SELFTEST_VIEWS := $(READBACK_SELFTEST)/views

views-readback-selftest:
	rm -rf $(READBACK_SELFTEST)
	mkdir -p $(SELFTEST_VIEWS)
	for view in $(READBACK_VIEWS)/geode_rxbb*; do ln -s $(abspath $$view) $(SELFTEST_VIEWS)/; done
	rm $(SELFTEST_VIEWS)/geode_rxbb.lef $(SELFTEST_VIEWS)/geode_rxbb_func_hi_typ.lib $(SELFTEST_VIEWS)/geode_rxbb_func_lo.sdc \
	  $(SELFTEST_VIEWS)/geode_rxbb.gds
	sed 's/\bmac_ready\b/mac_ready_renamed/' $(READBACK_VIEWS)/geode_rxbb.lef > $(SELFTEST_VIEWS)/geode_rxbb.lef
	sed 's/pin("host_irq")/pin("host_irq_renamed")/' $(READBACK_VIEWS)/geode_rxbb_func_hi_typ.lib \
	  > $(SELFTEST_VIEWS)/geode_rxbb_func_hi_typ.lib
	{ echo "source /opt/signoff/sdc.tcl"; sed 's/{host_we}/{host_write}/' $(READBACK_VIEWS)/geode_rxbb_func_lo.sdc; } \
	  > $(SELFTEST_VIEWS)/geode_rxbb_func_lo.sdc
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell(sys.argv[3]).delete(); layout.write(sys.argv[2])' \
	  $(READBACK_VIEWS)/geode_rxbb.gds $(SELFTEST_VIEWS)/geode_rxbb.gds RM_IHPSG13_1P_64x64_c2_bm_bist
	if $(MAKE) --no-print-directory views-readback READBACK_VIEWS=$(SELFTEST_VIEWS) READBACK_DIR=$(READBACK_SELFTEST) \
	  READBACK_MODELS=func_hi_typ READBACK_NETLISTS=func_lo_typ READBACK_SDC_MODES=func_lo; then \
	  echo "views-readback passed the broken views"; exit 1; fi
	grep -q "UNMATCHED netlist port mac_ready has no LEF pin" $(READBACK_SELFTEST)/model_func_hi_typ.log
	grep -q "UNMATCHED netlist port host_irq has no Liberty pin" $(READBACK_SELFTEST)/model_func_hi_typ.log
	grep -q "^FAIL netlist func_lo_typ" $(READBACK_SELFTEST)/report.txt
	grep -q "port 'host_write' not found" $(READBACK_SELFTEST)/netlist_func_lo_typ.log
	grep -q "^  fault: line 1 names a file: source /opt/signoff/sdc.tcl" $(READBACK_SELFTEST)/report.txt
	grep -q "MISSING SRAM layout RM_IHPSG13_1P_64x64_c2_bm_bist" $(READBACK_SELFTEST)/gds.log
	echo "views-readback-selftest: every fault was reported"
