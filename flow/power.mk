# POWER REPORT
# The power table by group, unit and clock tree segment. It reads sign-off's own power run, or the
# folder given as POWER_DIR, and the netlist of POWER_ODB, which is the configuration's database
# unless given.
POWER_REPORT_BUILD := build/power
POWER_REPORT_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
power_setting = $(shell sed -n 's/^$(1) = "\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG))
POWER_ODB ?= $(subst $$variant,$(call power_setting,variant),$(call power_setting,odb))
POWER_REPORT_INPUT = $(if $(POWER_DIR),$(POWER_DIR),$(POWER_REPORT_BUILD)/signoff)
POWER_REPORT_NETLIST := $(POWER_REPORT_BUILD)/netlist.tsv

define power_netlist
	test -f $(POWER_ODB) || { echo "power-report: no database at $(POWER_ODB)"; exit 1; }
	mkdir -p $(POWER_REPORT_BUILD)
	POWER_TREE_ODB=$(POWER_ODB) POWER_TREE_LIBERTY=$(POWER_REPORT_LIBERTY) POWER_TREE_OUT=$(POWER_REPORT_NETLIST) \
	  openroad -threads 1 -exit -no_init -no_splash scripts/power_tree.tcl > $(POWER_REPORT_BUILD)/netlist.log 2>&1
	grep -q "FLW-0996" $(POWER_REPORT_BUILD)/netlist.log
endef

power_script = $(PYTHON_EXE) scripts/power_report.py --netlist $(POWER_REPORT_NETLIST) --odb $(POWER_ODB)

.PHONY: power-report power-report-selftest

power-report:
	$(power_netlist)
	$(if $(POWER_DIR),,signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_REPORT_BUILD)/signoff -j 3)
	$(power_script) --power $(POWER_REPORT_INPUT) --out $(POWER_REPORT_BUILD) | tee $(POWER_REPORT_BUILD)/report.log

# SELF TEST
# Each case is the sign-off run with one file broken, and the others linked. The script must stop on
# each with its own message.
POWER_SELFTEST := $(POWER_REPORT_BUILD)/selftest

define power_case
	mkdir -p $(POWER_SELFTEST)/$(1)/power $(POWER_SELFTEST)/$(1)/activity
	ln -s $(abspath $(POWER_REPORT_INPUT))/power/instances.tsv $(POWER_SELFTEST)/$(1)/power/instances.tsv
	ln -s $(abspath $(POWER_REPORT_INPUT))/power/clocks.log $(POWER_SELFTEST)/$(1)/power/clocks.log
	ln -s $(abspath $(POWER_REPORT_INPUT))/activity/activity.tcl $(POWER_SELFTEST)/$(1)/activity/activity.tcl
	ln -s $(abspath $(POWER_REPORT_INPUT))/report.json $(POWER_SELFTEST)/$(1)/report.json
endef

define power_expect_failure
	if $(power_script) --power $(POWER_SELFTEST)/$(1) --out $(POWER_SELFTEST)/$(1)/out \
	  > $(POWER_SELFTEST)/$(1).log 2>&1; then echo "power_report.py passed $(2)"; exit 1; fi
	grep -F "$(3)" $(POWER_SELFTEST)/$(1).log || { echo "power_report.py stopped on $(2) without naming it:"; \
	  cat $(POWER_SELFTEST)/$(1).log; exit 1; }
endef

power-report-selftest:
	test -f $(POWER_REPORT_INPUT)/power/instances.tsv || \
	  { echo "power-report-selftest: no sign-off power run in $(POWER_REPORT_INPUT)"; exit 1; }
	$(power_netlist)
	rm -rf $(POWER_SELFTEST)
	$(call power_case,truncated)
	$(call power_case,unparsed)
	$(call power_case,silent)
	$(call power_case,figure)

	rm $(POWER_SELFTEST)/truncated/power/instances.tsv
	head -n 100000 $(POWER_REPORT_INPUT)/power/instances.tsv > $(POWER_SELFTEST)/truncated/power/instances.tsv
	$(call power_expect_failure,truncated,a truncated instances.tsv,has no row for)

	rm $(POWER_SELFTEST)/unparsed/activity/activity.tcl
	sed '10s/{/(/' $(POWER_REPORT_INPUT)/activity/activity.tcl > $(POWER_SELFTEST)/unparsed/activity/activity.tcl
	$(call power_expect_failure,unparsed,an activity line that does not parse,activity.tcl:10: unparsed line)

	rm $(POWER_SELFTEST)/silent/activity/activity.tcl
	grep -v -F '::so::activity(u_test_mux.merge.Y)' $(POWER_REPORT_INPUT)/activity/activity.tcl \
	  > $(POWER_SELFTEST)/silent/activity/activity.tcl
	$(call power_expect_failure,silent,a clock cell without activity,no activity on u_test_mux/merge/Y)

	rm $(POWER_SELFTEST)/figure/report.json
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["clock_power_mw"] *= 1.01; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_REPORT_INPUT)/report.json $(POWER_SELFTEST)/figure/report.json
	$(call power_expect_failure,figure,a sign-off figure 1% off,clock_power_mw is)

	echo "power-report-selftest: all four broken inputs stopped the script"
