# GATE-LEVEL SIMULATION CHECKS
# The checks read the flow's results and never build them, so a missing database or netlist fails.
GATE_BUILD := build/gate
SCAN_ODB = $(RELEASE_RESULTS)/6_final.odb
FOUR_STATE_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
RATE_SWITCH_ODB = $(RELEASE_RESULTS)/6_final.odb

.PHONY: check-scan-flush check-scan-flush-selftest check-four-state check-four-state-selftest \
  check-rate-switch check-rate-switch-selftest check-rate-switch-rtl check-rate-switch-rtl-selftest sim-checks

check-scan-flush:
	mkdir -p $(GATE_BUILD)
	$(PYTHON_EXE) tests/gate/scan_flush.py --odb $(SCAN_ODB) --work $(GATE_BUILD)/scan_flush \
	  | tee $(GATE_BUILD)/scan_flush.log

# Chain 3 with the scan inputs of its 401st and 901st flops swapped skips 500 flops, and must fail.
check-scan-flush-selftest:
	mkdir -p $(GATE_BUILD)
	if $(PYTHON_EXE) tests/gate/scan_flush.py --odb $(SCAN_ODB) --work $(GATE_BUILD)/scan_flush_selftest \
	  --break-chain 3 > $(GATE_BUILD)/scan_flush_selftest.log 2>&1; then \
	  echo "FAIL scan flush passed a netlist with chain 3 broken"; exit 1; fi
	cat $(GATE_BUILD)/scan_flush_selftest.log
	grep -q "^FAIL chain 3 " $(GATE_BUILD)/scan_flush_selftest.log
	! grep -q "^FAIL chain [^3] " $(GATE_BUILD)/scan_flush_selftest.log
	echo "PASS scan flush selftest"

# The four-state run uses the synthesized netlist, in which every register starts unknown and only
# the real reset structure makes it known.
check-four-state:
	mkdir -p $(GATE_BUILD)
	$(PYTHON_EXE) tests/gate/four_state.py --netlist $(FOUR_STATE_NETLIST) --work $(GATE_BUILD)/four_state \
	  | tee $(GATE_BUILD)/four_state.log

# With the core reset synchronizer never reset, the core stays unknown, and the run must fail on it.
check-four-state-selftest:
	mkdir -p $(GATE_BUILD)
	if $(PYTHON_EXE) tests/gate/four_state.py --netlist $(FOUR_STATE_NETLIST) \
	  --work $(GATE_BUILD)/four_state_selftest --tie-core-reset > $(GATE_BUILD)/four_state_selftest.log 2>&1; then \
	  echo "FAIL the four-state run passed a netlist whose core is never reset"; exit 1; fi
	cat $(GATE_BUILD)/four_state_selftest.log
	grep -q "^unknown mac_valid" $(GATE_BUILD)/four_state_selftest.log
	echo "PASS four-state selftest"

# The rate switch runs on the final netlist with the delays of the routed layout, at the slow and the
# fast corner. Each run takes about half an hour, so the two corners run side by side.
RATE_SWITCH_CORNERS := slow fast
RATE_SWITCH_TIMEOUT := 2400

$(GATE_BUILD)/rate_switch_%.log: FORCE
	mkdir -p $(GATE_BUILD)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) tests/gate/rate_switch.py --odb $(RATE_SWITCH_ODB) --corner $* \
	  --work $(GATE_BUILD)/rate_switch_$* --timeout $(RATE_SWITCH_TIMEOUT) > $@ 2>&1 || true

check-rate-switch:
	$(MAKE) --no-print-directory -j 2 $(foreach corner,$(RATE_SWITCH_CORNERS),$(GATE_BUILD)/rate_switch_$(corner).log)
	cat $(foreach corner,$(RATE_SWITCH_CORNERS),$(GATE_BUILD)/rate_switch_$(corner).log)
	for corner in $(RATE_SWITCH_CORNERS); do \
	  grep -q "^PASS rate switch at the $$corner corner" $(GATE_BUILD)/rate_switch_$$corner.log; \
	done

# The clk_hi leg of the rate mux closes straight from its request, without its synchronizer, and cuts
# a pulse at the first switch. The run stops after that switch. It runs at the fast corner, where the
# request reaches the leg early in clk_hi's high phase. At the slow corner of r23 it came after the
# falling edge, where closing the leg cuts nothing, so the planted fault did not show.
check-rate-switch-selftest:
	mkdir -p $(GATE_BUILD)
	if FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) tests/gate/rate_switch.py --odb $(RATE_SWITCH_ODB) --corner fast \
	  --work $(GATE_BUILD)/rate_switch_selftest --unsynchronized-leg --down-only --timeout $(RATE_SWITCH_TIMEOUT) \
	  > $(GATE_BUILD)/rate_switch_selftest.log 2>&1; then \
	  echo "FAIL the rate switch passed a mux leg that closes without its synchronizer"; exit 1; fi
	cat $(GATE_BUILD)/rate_switch_selftest.log
	grep -q "^FAIL u_rate_mux/merge [A-Z]*: .*high phase" $(GATE_BUILD)/rate_switch_selftest.log
	grep -q "^FAIL mac_clk: .*high phase" $(GATE_BUILD)/rate_switch_selftest.log
	echo "PASS rate switch selftest"

# The same sequence on the RTL, at zero delay in Verilator, from an all-zero start and from a random one.
# It judges samples and frames, and leaves the pulses to the gate-level run.
RATE_SWITCH_RTL_TIMEOUT := 300

check-rate-switch-rtl:
	mkdir -p $(GATE_BUILD)
	$(PYTHON_EXE) tests/gate/rate_switch_rtl.py --work $(GATE_BUILD)/rate_switch_rtl \
	  --timeout $(RATE_SWITCH_RTL_TIMEOUT) | tee $(GATE_BUILD)/rate_switch_rtl.log

# Channel 1 expects byte 0 of its decoded PSDU inverted, and must fail on those 8 bits alone. In a
# second run it receives its case with one PHR sample left out, and must fail on its frame while
# channel 0's frame stays exact.
RATE_SWITCH_RTL_SELFTEST := $(GATE_BUILD)/rate_switch_rtl_selftest

check-rate-switch-rtl-selftest:
	mkdir -p $(RATE_SWITCH_RTL_SELFTEST)
	for fault in flip-expected drop-sample; do \
	  if $(PYTHON_EXE) tests/gate/rate_switch_rtl.py --work $(RATE_SWITCH_RTL_SELFTEST)/$$fault --$$fault \
	    --seeds --timeout $(RATE_SWITCH_RTL_TIMEOUT) > $(RATE_SWITCH_RTL_SELFTEST)/$$fault.log 2>&1; then \
	    echo "FAIL the RTL rate switch passed with $$fault"; exit 1; fi; \
	  cat $(RATE_SWITCH_RTL_SELFTEST)/$$fault.log; \
	  grep -q "^FAIL rate switch on the RTL: [0-9]* bench failures" $(RATE_SWITCH_RTL_SELFTEST)/$$fault.log; \
	  grep -q "^BENCH FAIL .*channel 1: " $(RATE_SWITCH_RTL_SELFTEST)/$$fault.log; \
	  grep -q "^frame channel 0 .* apart from the model 0$$" $(RATE_SWITCH_RTL_SELFTEST)/$$fault.log; \
	done
	grep -q "^frame channel 1 .* apart from the model 8$$" $(RATE_SWITCH_RTL_SELFTEST)/flip-expected.log
	if grep "^BENCH FAIL" $(RATE_SWITCH_RTL_SELFTEST)/flip-expected.log | grep -v "channel 1: 8 bits"; then \
	  echo "FAIL the flipped byte changed more than channel 1's frame"; exit 1; fi
	echo "PASS rate switch RTL selftest"

sim-checks: check-scan-flush check-scan-flush-selftest check-four-state check-four-state-selftest \
  check-rate-switch check-rate-switch-selftest check-rate-switch-rtl check-rate-switch-rtl-selftest
