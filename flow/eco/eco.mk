# RELEASE 1.0
# The start of the ECO is release 1.0's final database, built by that commit's own Makefile from its
# own sources in a folder of its own, so that later changes to this flow never move it. The stamp
# holds the content of the database, and the rebuild finds its own stages current when it is.
BASE_COMMIT := f909fd5
BASE_SOURCE := build/release_1_0/source
BASE_RESULTS := $(BASE_SOURCE)/build/flow/results/ihp-sg13g2/geode_rxbb/base
BASE_ODB := $(BASE_RESULTS)/6_final.odb
BASE_ARCHIVE := build/release_1_0_archive

# ECO FLOW
# The ECO has its own flow variant beside the full flow's, and its own pinned thread count. The ECO
# runs alone once release 1.0 is built, so it takes 12 threads and leaves three for the checks.
ECO_VARIANT := lqi
ECO_CORES := 12
ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/geode_rxbb/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/geode_rxbb/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/geode_rxbb/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) \
  ECO_START_ODB=$(abspath $(BASE_ODB)) ECO_SCRIPTS=$(CURDIR)/flow/eco

# The settings of the ECO's stages are the sections of flow/config.mk that the routing and fill read.
ECO_SECTIONS := $(COMMON_SECTIONS)|GLOBAL ROUTING|ROUTING|FILL

define eco_stamp
	@mkdir -p $(STAMPS)
	@{ echo "threads $(ECO_CORES) variant $(ECO_VARIANT)"; sha256sum $(1); $(call config_sections,$(2)); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: release-1.0 eco-patch eco-insert eco-global-route eco-detail-route eco-closing-repair eco-final

# STAGE 1: RELEASE 1.0 DATABASE
# A folder that holds sources already must equal the commit's archive. The make that rebuilds it gets
# none of this make's settings, so it runs exactly as the release's own.
# The archive gets one change, flow/eco/release_1_0.patch. Release 1.0's closing repair names its
# congestion report by a temporary string, which the router reads after the string is freed. One
# rebuild of f909fd5 stopped on it in the second round (ODB-0269), on a name that held a path
# separator. The change keeps the name in a variable, and touches the report's name only.
release-1.0: $(STAMPS)/eco_base.sha

$(STAMPS)/eco_base.sha: FORCE
	mkdir -p $(STAMPS)
	rm -rf $(BASE_ARCHIVE)
	mkdir -p $(BASE_ARCHIVE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_ARCHIVE)
	patch -s -d $(BASE_ARCHIVE) -p1 < flow/eco/release_1_0.patch
	if [ -d $(BASE_SOURCE) ]; then \
	  diff -r -q -x build $(BASE_ARCHIVE) $(BASE_SOURCE); \
	else \
	  mkdir -p $(BASE_SOURCE) && cp -a $(BASE_ARCHIVE)/. $(BASE_SOURCE)/; \
	fi
	$(call timed,env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
	  $(MAKE) --no-print-directory -C $(BASE_SOURCE) final,eco_base)
	$(call eco_stamp,$(BASE_ODB) $(BASE_RESULTS)/6_final.sdc,DESIGN)

# STAGE 2: SYNTHESIS OF THE CURRENT RTL
# The full flow's netlist and synthesis stages, variant base, give the netlist that the ECO result is
# proved equal to. `make synth` builds it.

# STAGE 3: PATCH SYNTHESIS
# The new logic alone, synthesized by the stock synthesis targets from a configuration of its own.
PATCH_CONFIG := flow/eco/config.mk
PATCH_HOME := build/eco_patch
PATCH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(PATCH_CONFIG) \
  WORK_HOME=$(CURDIR)/$(PATCH_HOME) NUM_CORES=$(ECO_CORES) DESIGN_JSON=$(abspath $(DESIGN_JSON))
PATCH_RESULTS = $(shell $(PATCH_ORFS) print-RESULTS_DIR 2>/dev/null | sed -n 's/^RESULTS_DIR: //p')
PATCH_ODB = $(PATCH_RESULTS)/1_synth.odb
PATCH_INPUTS = $(PATCH_CONFIG) $(wildcard flow/eco/patch*) $(RTL_FILES) flow/array_registers.tcl

eco-patch: $(STAMPS)/eco_patch.done

$(STAMPS)/eco_patch.sha: FORCE
	$(call eco_stamp,$(PATCH_INPUTS),)

$(STAMPS)/eco_patch.done: $(STAMPS)/eco_patch.sha
	$(call timed,$(PATCH_ORFS) do-yosys-canonicalize do-yosys do-1_synth,eco_patch)
	test -s $(PATCH_ODB)
	touch $@

# STAGE 4: INSERTION
# The insertion script puts the patch into release 1.0's final database. A stand-in script and no
# patch may be given on the command line while the patch is under way.
ECO_INSERT ?= flow/eco/insert.tcl
ECO_PATCH_DONE ?= $(STAMPS)/eco_patch.done
INSERT_ODB := $(ECO_RESULTS)/5_0_insert.odb
INSERT_INPUTS = $(ECO_INSERT) $(wildcard flow/eco/connections.tcl) flow/layer_rc.tcl $(wildcard constraints/*.sdc)

eco-insert: $(STAMPS)/eco_insert.done

$(STAMPS)/eco_insert.sha: $(STAMPS)/eco_base.sha $(ECO_PATCH_DONE) FORCE
	$(call eco_stamp,$(INSERT_INPUTS) $(if $(ECO_PATCH_DONE),$(PATCH_ODB)),DESIGN)

$(STAMPS)/eco_insert.done: $(STAMPS)/eco_insert.sha
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)/insert
	rm -f $(INSERT_ODB)
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_insert.sdc
	$(call timed,$(ECO_ORFS) ECO_PATCH_ODB=$(if $(ECO_PATCH_DONE),$(abspath $(PATCH_ODB))) \
	  ECO_OUT_ODB=$(abspath $(INSERT_ODB)) ECO_REPORT_DIR=$(abspath $(ECO_REPORTS))/insert \
	  run RUN_SCRIPT=$(abspath $(ECO_INSERT)) RUN_LOG_NAME_STEM=5_0_insert,eco_insert)
	test -s $(INSERT_ODB)
	touch $@

# STAGE 5: GLOBAL ROUTE OF THE CHANGE
eco-global-route: $(STAMPS)/eco_grt.done

$(STAMPS)/eco_grt.sha: $(STAMPS)/eco_insert.done FORCE
	$(call eco_stamp,$(INSERT_ODB) flow/eco/route_global.tcl $(ECO_COMMON),$(ECO_SECTIONS))

$(STAMPS)/eco_grt.done: $(STAMPS)/eco_grt.sha
	rm -f $(ECO_RESULTS)/5_1_grt.odb
	$(call timed,$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_global.tcl RUN_LOG_NAME_STEM=5_1_grt,eco_grt)
	test -s $(ECO_RESULTS)/5_1_grt.odb
	touch $@

# STAGE 6: DETAILED ROUTE
ECO_COMMON = flow/eco/route_common.tcl flow/global_route.tcl flow/net_names.tcl flow/eco_parasitics.tcl \
  constraints/flow_func.sdc constraints/flow_shift.sdc constraints/func_hi.sdc constraints/scan_shift.sdc

eco-detail-route: $(STAMPS)/eco_route.done

$(STAMPS)/eco_route.sha: $(STAMPS)/eco_grt.done FORCE
	$(call eco_stamp,$(ECO_RESULTS)/5_1_grt.odb flow/eco/route_detail.tcl $(ECO_COMMON),$(ECO_SECTIONS))

$(STAMPS)/eco_route.done: $(STAMPS)/eco_route.sha
	rm -f $(ECO_RESULTS)/5_2_route_unrepaired.odb
	$(call timed,$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_detail.tcl RUN_LOG_NAME_STEM=5_2_route,eco_route)
	test -s $(ECO_RESULTS)/5_2_route_unrepaired.odb
	touch $@

# STAGE 7: CLOSING REPAIR AND FILL
eco-closing-repair: $(STAMPS)/eco_repair.done

$(STAMPS)/eco_repair.sha: $(STAMPS)/eco_route.done FORCE
	$(call eco_stamp,$(ECO_RESULTS)/5_2_route_unrepaired.odb flow/eco/route_repair.tcl $(ECO_COMMON),$(ECO_SECTIONS))

$(STAMPS)/eco_repair.done: $(STAMPS)/eco_repair.sha
	rm -f $(ECO_RESULTS)/5_route.odb
	$(call timed,$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_repair.tcl RUN_LOG_NAME_STEM=5_3_repair,eco_repair)
	test -s $(ECO_RESULTS)/5_route.odb
	test -s $(ECO_RESULTS)/5_route.sdc
	touch $@

# STAGE 8: FINAL DATABASE, PARASITICS AND GDS
# The stock final stages, as the full flow runs them, on the ECO's routed database.
eco-final: $(STAMPS)/eco_final.done

$(STAMPS)/eco_final.sha: $(STAMPS)/eco_repair.done FORCE
	$(call eco_stamp,$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc flow/final_database.tcl \
	  flow/net_names.tcl,$(COMMON_SECTIONS)|FILL)

$(STAMPS)/eco_final.done: $(STAMPS)/eco_final.sha
	$(call timed,$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,eco_final)
	touch $@
