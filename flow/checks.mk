CHECKS_BUILD := build/checks
FINAL_ODB := $(RELEASE_RESULTS)/6_final.odb
FINAL_GDS := $(RELEASE_RESULTS)/6_final.gds

.PHONY: check-clock-tree check-clock-tree-selftest check-clock-tree-placed clock-tree-sessions \
  check-topmetal2 check-topmetal2-selftest check-floorplan-final scan-table \
  check-antenna-gds check-antenna-gds-selftest

# CLOCK TREE
CLOCK_TREE_SESSIONS := func_hi.slow func_hi.fast func_lo.slow func_lo.fast scan_shift.slow scan_shift.fast
CLOCK_TREE_ODB ?= $(FINAL_ODB)
CLOCK_TREE_PARASITICS ?= extract
CLOCK_TREE_DIR ?= $(CHECKS_BUILD)/clock_tree

# Each mode and corner gets a session of its own, since two corners in one session mix their
# latencies. The exit status is kept in the log, so that a crash or a time-out shows in the report.
$(CLOCK_TREE_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	status=0; \
	CLOCK_TREE_MODE=$(basename $*) CLOCK_TREE_CORNER=$(patsubst .%,%,$(suffix $*)) \
	CLOCK_TREE_SDC=constraints/$(basename $*).sdc CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) \
	CLOCK_TREE_PARASITICS=$(CLOCK_TREE_PARASITICS) CLOCK_TREE_SPEF=$(CLOCK_TREE_DIR)/$*.spef \
	FLOW_HOME=$(FLOW_HOME) timeout 600 openroad -threads 1 -exit -no_init -no_splash \
	  scripts/check_clock_tree.tcl > $@ 2>&1 || status=$$?; \
	echo "openroad exit status $$status" >> $@

clock-tree-sessions: $(foreach session,$(CLOCK_TREE_SESSIONS),$(CLOCK_TREE_DIR)/$(session).log)

# A session counts only with its result line and the exit status that goes with it.
define clock_tree_report
	for session in $(CLOCK_TREE_SESSIONS); do \
	  log=$(1)/$$session.log; \
	  label="$${session%.*} $${session#*.}"; \
	  line=$$(grep -E "^(PASS|FAIL) $$label: " $$log | tail -1 || true); \
	  status=$$(sed -n 's/^openroad exit status //p' $$log); \
	  if [[ -z "$$line" || ( $$line == PASS* && $$status != 0 ) || ( $$line == FAIL* && $$status != 1 ) ]]; then \
	    line="FAIL $$label: no result, openroad exit status $$status, $$(grep -m1 -E '^(Error|\[ERROR)' $$log || true)"; \
	  fi; \
	  echo "$$line"; \
	done > $(2)
	failed=$$(grep -c "^FAIL" $(2) || true); \
	echo "CLOCK TREE CHECK $$(if [ $$failed -eq 0 ]; then echo PASS; else echo FAIL; fi):" \
	  "$(words $(CLOCK_TREE_SESSIONS)) sessions, $$failed failed" >> $(2)
	cat $(2)
endef

check-clock-tree:
	$(MAKE) --no-print-directory -j 3 clock-tree-sessions
	$(call clock_tree_report,$(CLOCK_TREE_DIR),$(FLOW_BUILD)/check_clock_tree.txt)
	grep -q "^CLOCK TREE CHECK PASS" $(FLOW_BUILD)/check_clock_tree.txt

# The same check on the database of the clock tree stage, before routing, so with placement
# parasitics.
CLOCK_TREE_PLACED := $(CHECKS_BUILD)/clock_tree_placed
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb

check-clock-tree-placed:
	$(MAKE) --no-print-directory -j 3 clock-tree-sessions CLOCK_TREE_DIR=$(CLOCK_TREE_PLACED) \
	  CLOCK_TREE_ODB=$(CTS_ODB) CLOCK_TREE_PARASITICS=placement
	$(call clock_tree_report,$(CLOCK_TREE_PLACED),$(FLOW_BUILD)/check_clock_tree_placed.txt)
	grep -q "^CLOCK TREE CHECK PASS" $(FLOW_BUILD)/check_clock_tree_placed.txt

# The selftest delays one SRAM's clock by a chain of eight delay cells, well over the skew limit at
# either corner, on a copy of the clock tree stage's database. Placement parasitics serve here, since
# that database has no routes.
CLOCK_TREE_SELFTEST := $(CHECKS_BUILD)/clock_tree_selftest
CLOCK_TREE_SELFTEST_ODB ?= $(CTS_ODB)

check-clock-tree-selftest:
	mkdir -p $(CLOCK_TREE_SELFTEST)
	printf '%s\n' "read_db $(CLOCK_TREE_SELFTEST_ODB)" \
	  'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] { if {[[$$inst getMaster] isBlock]} { set sram $$inst; break } }' \
	  'set clock_pin [$$sram findITerm A_CLK]' \
	  'set net [$$clock_pin getNet]' \
	  '$$clock_pin disconnect' \
	  'set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]' \
	  'for {set i 0} {$$i < 8} {incr i} {' \
	  '  set delay [odb::dbInst_create $$block $$delay_cell selftest_delay$$i]' \
	  '  $$delay setLocation {*}[$$sram getLocation]' \
	  '  $$delay setPlacementStatus PLACED' \
	  '  [$$delay findITerm A] connect $$net' \
	  '  set net [odb::dbNet_create $$block selftest_delay_net$$i]' \
	  '  [$$delay findITerm X] connect $$net' \
	  '}' \
	  '$$clock_pin connect $$net' \
	  'puts "delayed the clock of [$$sram getName]"' \
	  "write_db $(CLOCK_TREE_SELFTEST)/late_sram.odb" | timeout 600 openroad -exit -no_splash -no_init
	$(MAKE) --no-print-directory -j 3 clock-tree-sessions CLOCK_TREE_DIR=$(CLOCK_TREE_SELFTEST) \
	  CLOCK_TREE_ODB=$(CLOCK_TREE_SELFTEST)/late_sram.odb CLOCK_TREE_PARASITICS=placement
	$(call clock_tree_report,$(CLOCK_TREE_SELFTEST),$(CLOCK_TREE_SELFTEST)/check_clock_tree.txt)
	test $$(grep -cE "^FAIL [a-z_]+ (slow|fast): skew [0-9.]+ ns over" $(CLOCK_TREE_SELFTEST)/check_clock_tree.txt) \
	  -eq $(words $(CLOCK_TREE_SESSIONS))
	grep -q "^CLOCK TREE CHECK FAIL" $(CLOCK_TREE_SELFTEST)/check_clock_tree.txt

# ANTENNAS IN THE GDS
# Sign-off's antenna check reads each SRAM through its LEF alone. This check runs a strict copy of the
# kit's antenna deck, written at run time, on the release GDS with the SRAMs' own wires and gates.
# The deck takes about half an hour.
ANTENNA_GDS ?= $(FINAL_GDS)
ANTENNA_ODB ?= $(FINAL_ODB)
ANTENNA_GDS_DIR ?= $(CHECKS_BUILD)/antenna_gds
ANTENNA_GDS_REPORT ?= $(FLOW_BUILD)/check_antenna_gds.txt

check-antenna-gds:
	timeout 6000 $(PYTHON_EXE) scripts/check_antenna_gds.py --gds $(ANTENNA_GDS) --work $(ANTENNA_GDS_DIR) \
	  --report $(ANTENNA_GDS_REPORT) --odb $(ANTENNA_ODB) --threads 4

check-antenna-gds-selftest:
	timeout 600 $(PYTHON_EXE) scripts/check_antenna_gds.py --selftest --work $(CHECKS_BUILD)/antenna_gds_selftest \
	  --threads 2

# TOPMETAL2
check-topmetal2:
	timeout 600 $(PYTHON_EXE) scripts/check_topmetal2.py --gds $(FINAL_GDS) --report $(FLOW_BUILD)/check_topmetal2.txt

check-topmetal2-selftest:
	timeout 600 $(PYTHON_EXE) scripts/check_topmetal2.py --selftest $(CHECKS_BUILD)/topmetal2_selftest

# FLOORPLAN ON THE FINAL DATABASE
check-floorplan-final:
	timeout 600 $(FLOORPLAN_CHECK) --odb $(FINAL_ODB) --report $(FLOW_BUILD)/check_floorplan_final.txt

# SCAN CHAIN TABLE
# The integration notes' scan table is read from the final database by this report.
scan-table:
	timeout 600 openroad -exit -no_splash -no_init -python scripts/report_scan_chains.py \
	  --odb $(FINAL_ODB) --report $(FLOW_BUILD)/scan_chains.txt
