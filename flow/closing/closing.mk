# CLOSING ECO
# The start is the full flow's final database. The edits mend the misses that its sign-off and its
# clock tree check read, and the route stages of flow/eco route only the nets that they touch. The ECO
# has a flow variant of its own and a pinned thread count, and runs alone after the full flow.
CLOSING_VARIANT := closing
CLOSING_CORES := 12
CLOSING_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/geode_rxbb/$(CLOSING_VARIANT)
CLOSING_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/geode_rxbb/$(CLOSING_VARIANT)
CLOSING_START := $(FLOW_RESULTS)/6_final.odb
CLOSING_ORFS = $(ORFS) FLOW_VARIANT=$(CLOSING_VARIANT) NUM_CORES=$(CLOSING_CORES) \
  ECO_START_ODB=$(abspath $(CLOSING_START)) ECO_SCRIPTS=$(CURDIR)/flow/eco

CLOSING_SECTIONS := $(COMMON_SECTIONS)|GLOBAL ROUTING|ROUTING|FILL
CLOSING_COMMON = flow/eco/route_common.tcl flow/global_route.tcl flow/net_names.tcl flow/eco_parasitics.tcl \
  constraints/flow_func.sdc constraints/flow_shift.sdc constraints/func_hi.sdc constraints/scan_shift.sdc

define closing_stamp
	@mkdir -p $(STAMPS)
	@{ echo "threads $(CLOSING_CORES) variant $(CLOSING_VARIANT)"; sha256sum $(1); $(call config_sections,$(2)); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: closing-edits closing-global-route closing-detail-route closing-fill closing-final

# STAGE 1: EDITS
closing-edits: $(STAMPS)/closing_edits.done

$(STAMPS)/closing_edits.sha: $(STAMPS)/final.done FORCE
	$(call closing_stamp,$(CLOSING_START) $(FLOW_RESULTS)/6_final.sdc flow/closing/edits.tcl \
	  flow/closing/diodes.tcl,DESIGN)

$(STAMPS)/closing_edits.done: $(STAMPS)/closing_edits.sha
	mkdir -p $(CLOSING_RESULTS) $(CLOSING_REPORTS)
	rm -f $(CLOSING_RESULTS)/5_0_insert.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(CLOSING_RESULTS)/5_0_insert.sdc
	$(call timed,$(CLOSING_ORFS) ECO_OUT_ODB=$(abspath $(CLOSING_RESULTS))/5_0_insert.odb \
	  run RUN_SCRIPT=$(CURDIR)/flow/closing/edits.tcl RUN_LOG_NAME_STEM=5_0_insert,closing_edits)
	test -s $(CLOSING_RESULTS)/5_0_insert.odb
	touch $@

# STAGE 2: GLOBAL ROUTE OF THE EDITS
# The stage repairs the touched nets on placement estimates before it routes them.
closing-global-route: $(STAMPS)/closing_grt.done

$(STAMPS)/closing_grt.sha: $(STAMPS)/closing_edits.done FORCE
	$(call closing_stamp,$(CLOSING_RESULTS)/5_0_insert.odb flow/eco/route_global.tcl $(CLOSING_COMMON),$(CLOSING_SECTIONS))

$(STAMPS)/closing_grt.done: $(STAMPS)/closing_grt.sha
	rm -f $(CLOSING_RESULTS)/5_1_grt.odb
	$(call timed,$(CLOSING_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_global.tcl RUN_LOG_NAME_STEM=5_1_grt,closing_grt)
	test -s $(CLOSING_RESULTS)/5_1_grt.odb
	touch $@

# STAGE 3: DETAILED ROUTE
closing-detail-route: $(STAMPS)/closing_route.done

$(STAMPS)/closing_route.sha: $(STAMPS)/closing_grt.done FORCE
	$(call closing_stamp,$(CLOSING_RESULTS)/5_1_grt.odb flow/eco/route_detail.tcl $(CLOSING_COMMON),$(CLOSING_SECTIONS))

$(STAMPS)/closing_route.done: $(STAMPS)/closing_route.sha
	rm -f $(CLOSING_RESULTS)/5_2_route_unrepaired.odb
	$(call timed,$(CLOSING_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_detail.tcl RUN_LOG_NAME_STEM=5_2_route,closing_route)
	test -s $(CLOSING_RESULTS)/5_2_route_unrepaired.odb
	touch $@

# STAGE 4: FILL
# The edits are few and were repaired before routing, so the stage runs no closing repair. Sign-off
# judges what is left.
closing-fill: $(STAMPS)/closing_fill.done

$(STAMPS)/closing_fill.sha: $(STAMPS)/closing_route.done FORCE
	$(call closing_stamp,$(CLOSING_RESULTS)/5_2_route_unrepaired.odb flow/closing/fill.tcl flow/closing/diodes.tcl,$(COMMON_SECTIONS)|FILL)

$(STAMPS)/closing_fill.done: $(STAMPS)/closing_fill.sha
	rm -f $(CLOSING_RESULTS)/5_route.odb
	$(call timed,$(CLOSING_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/closing/fill.tcl RUN_LOG_NAME_STEM=5_3_fill,closing_fill)
	test -s $(CLOSING_RESULTS)/5_route.odb
	test -s $(CLOSING_RESULTS)/5_route.sdc
	touch $@

# STAGE 5: FINAL DATABASE, PARASITICS AND GDS
# The stock final stages, as the full flow runs them.
closing-final: $(STAMPS)/closing_final.done

$(STAMPS)/closing_final.sha: $(STAMPS)/closing_fill.done FORCE
	$(call closing_stamp,$(CLOSING_RESULTS)/5_route.odb $(CLOSING_RESULTS)/5_route.sdc flow/final_database.tcl \
	  flow/net_names.tcl,$(COMMON_SECTIONS)|FILL)

$(STAMPS)/closing_final.done: $(STAMPS)/closing_final.sha
	$(call timed,$(CLOSING_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,closing_final)
	touch $@
