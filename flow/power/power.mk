# OWN POWER FLOW
# The project's own power figures of a placed or routed database, with the activity of a
# gate-level run of the netlist written from it. They stand beside sign-off's figure and never
# replace it. Without POWER_OWN_SPEF the parasitics are estimated from the placement.
POWER_OWN_ODB ?= $(FLOW_RESULTS)/4_cts.odb
POWER_OWN_SPEF ?=
POWER_OWN_RUN ?= workload
POWER_OWN_TIMEOUT ?= 3600

# A database is named by its flow variant and stage, lqi_6_final for example.
POWER_OWN_NAME ?= $(notdir $(patsubst %/,%,$(dir $(POWER_OWN_ODB))))_$(basename $(notdir $(POWER_OWN_ODB)))
POWER_OWN_ROOT := build/power_own
POWER_OWN_DIR = $(POWER_OWN_ROOT)/$(POWER_OWN_NAME)
POWER_OWN_PARASITICS = $(if $(POWER_OWN_SPEF),spef,placement)

# RUNS
# Each run is analyzed in the mode that its core clock runs in.
POWER_OWN_RUNS := workload listen_hi listen_lo
power_own_bench_workload := geode_rxbb_tb
power_own_plusargs_workload := +test=workload
power_own_window_workload :=
power_own_mode_workload := func_hi
power_own_bench_listen_hi := geode_listen_tb
power_own_plusargs_listen_hi := +listen=hi
power_own_window_listen_hi := listen_from_ns,listen_to_ns
power_own_mode_listen_hi := func_hi
power_own_bench_listen_lo := geode_listen_tb
power_own_plusargs_listen_lo := +listen=lo
power_own_window_listen_lo := listen_from_ns,listen_to_ns
power_own_mode_listen_lo := func_lo

POWER_OWN_BENCHES := geode_rxbb_tb geode_listen_tb
power_own_files_geode_rxbb_tb := tb/geode_tb_pkg.sv tb/geode_tb_channelizer.sv tb/geode_tb_host.sv \
  tb/geode_tb_mac.sv tb/geode_rxbb_tb.sv
power_own_files_geode_listen_tb := tb/geode_tb_pkg.sv tb/geode_tb_host.sv tb/geode_tb_mac.sv \
  tests/power/geode_listen_channelizer.sv tests/power/geode_listen_tb.sv

# CELL MODELS
# The standard cells are modeled from the kit's typical Liberty at run time, and the SRAMs by the
# kit's behavioral models.
POWER_OWN_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_OWN_CELLS := $(POWER_OWN_ROOT)/models/sg13g2_stdcell.v
POWER_OWN_SRAM_MODELS = $(filter $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/%,$(KIT_MODELS))

$(POWER_OWN_CELLS): flow/power/cell_models.py
	test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/power/cell_models.py --liberty $(POWER_OWN_LIBERTY) --models $@

# NETLIST
$(POWER_OWN_DIR)/netlist.v $(POWER_OWN_DIR)/pins.tsv &: $(POWER_OWN_ODB) flow/power/write_netlist.tcl
	mkdir -p $(POWER_OWN_DIR)
	POWER_ODB=$(POWER_OWN_ODB) POWER_NETLIST=$(POWER_OWN_DIR)/netlist.v POWER_PINS=$(POWER_OWN_DIR)/pins.tsv \
	  openroad -threads 3 -exit -no_init -no_splash flow/power/write_netlist.tcl > $(POWER_OWN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(POWER_OWN_DIR)/netlist.log; exit 1; }
	grep -E "^(removed|pins) " $(POWER_OWN_DIR)/netlist.log
	test -s $(POWER_OWN_DIR)/netlist.v
	test -s $(POWER_OWN_DIR)/pins.tsv

$(POWER_OWN_DIR)/models.txt: $(POWER_OWN_DIR)/netlist.v $(POWER_OWN_CELLS) flow/power/cell_models.py
	$(PYTHON_EXE) flow/power/cell_models.py --models $(POWER_OWN_CELLS) --netlist $< \
	  --sram-models $(POWER_OWN_SRAM_MODELS) | tee $@

# MODELS
# One model for each bench top, built once for the netlist. The listening runs share theirs.
# Names that begin with an underscore are traced too, since most nets of the netlist have one. A net
# with two drivers stops the build, since it means that the netlist was written wrong.
define power_own_model
$(POWER_OWN_DIR)/$(1)/power_top: $(POWER_OWN_DIR)/models.txt flow/power/power_top.sv $(power_own_files_$(1))
	mkdir -p $(POWER_OWN_DIR)/$(1)
	start=$$$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Werror-MULTIDRIVEN -DFUNCTIONAL -DPOWER_BENCH=$(1) \
	  --x-initial unique --x-assign unique --trace-saif --trace-depth 3 --trace-underscore \
	  --top-module geode_power_top -o power_top \
	  --Mdir $(POWER_OWN_DIR)/$(1) -j 3 $(POWER_OWN_CELLS) $(POWER_OWN_SRAM_MODELS) $(POWER_OWN_DIR)/netlist.v \
	  $(power_own_files_$(1)) flow/power/power_top.sv > $(POWER_OWN_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(POWER_OWN_DIR)/$(1)/build.log; exit 1; }; \
	echo "model $(1): $$$$(( $$$$(date +%s) - start )) s"
	test -x $$@
endef
$(foreach bench,$(POWER_OWN_BENCHES),$(eval $(call power_own_model,$(bench))))

# ACTIVITY
define power_own_activity
$(POWER_OWN_DIR)/$(1)/activity.tsv: $(POWER_OWN_DIR)/$(power_own_bench_$(1))/power_top $(POWER_OWN_DIR)/pins.tsv \
  flow/power/simulate.py flow/power/activity.py
	mkdir -p $(POWER_OWN_DIR)/$(1)
	$(PYTHON_EXE) flow/power/simulate.py --model $(POWER_OWN_DIR)/$(power_own_bench_$(1))/power_top \
	  --pins $(POWER_OWN_DIR)/pins.tsv --work $(POWER_OWN_DIR)/$(1) --plusargs "$(power_own_plusargs_$(1))" \
	  --window "$(power_own_window_$(1))" --timeout $(POWER_OWN_TIMEOUT) | tee $(POWER_OWN_DIR)/$(1)/run.log
	test -s $$@
endef
$(foreach run,$(POWER_OWN_RUNS),$(eval $(call power_own_activity,$(run))))

# POWER
# The power of each run sits beside the activity that the analysis used, as the power table reads
# them.
define power_own_power
$(POWER_OWN_DIR)/$(1)_$(POWER_OWN_PARASITICS)/total.txt: $(POWER_OWN_DIR)/$(1)/activity.tsv $(POWER_OWN_ODB) \
  $(POWER_OWN_SPEF) flow/power/power.tcl constraints/$(power_own_mode_$(1)).sdc flow/layer_rc.tcl
	mkdir -p $$(dir $$@)
	cp $(POWER_OWN_DIR)/$(1)/window.txt $$(dir $$@)
	start=$$$$(date +%s); \
	POWER_ODB=$(POWER_OWN_ODB) POWER_SPEF=$(POWER_OWN_SPEF) POWER_ACTIVITY=$(POWER_OWN_DIR)/$(1)/activity.tsv \
	  POWER_SDC=constraints/$(power_own_mode_$(1)).sdc POWER_LAYER_RC=flow/layer_rc.tcl POWER_OUT=$$(dir $$@) \
	  FLOW_HOME=$(FLOW_HOME) openroad -threads 1 -exit -no_init -no_splash flow/power/power.tcl > $$(dir $$@)power.log 2>&1 \
	  || { grep -E "^(FAIL|Error|\[ERROR)" $$(dir $$@)power.log | head -25; rm -f $$@; exit 1; }; \
	echo "power $(1) with $(POWER_OWN_PARASITICS) parasitics: $$$$(( $$$$(date +%s) - start )) s"
	test -s $$(dir $$@)instances.tsv
	test -s $$(dir $$@)activity.tsv
	test -s $$@
endef
$(foreach run,$(POWER_OWN_RUNS),$(eval $(call power_own_power,$(run))))

.PHONY: power-own power-own-all power-own-selftest

power-own: $(POWER_OWN_DIR)/$(POWER_OWN_RUN)_$(POWER_OWN_PARASITICS)/total.txt
	@echo "$(POWER_OWN_NAME) $(POWER_OWN_RUN): $$(cat $<) $$(cat $(dir $<)window.txt)"

# The models build one after the other with 3 threads each, and the runs then share 3 threads.
power-own-all:
	$(MAKE) --no-print-directory $(foreach bench,$(POWER_OWN_BENCHES),$(POWER_OWN_DIR)/$(bench)/power_top)
	$(MAKE) --no-print-directory -j 3 $(foreach run,$(POWER_OWN_RUNS),$(POWER_OWN_DIR)/$(run)_$(POWER_OWN_PARASITICS)/total.txt)
	for run in $(POWER_OWN_RUNS); do \
	  echo "$(POWER_OWN_NAME) $$run: $$(cat $(POWER_OWN_DIR)/$${run}_$(POWER_OWN_PARASITICS)/total.txt)" \
	    "$$(cat $(POWER_OWN_DIR)/$${run}_$(POWER_OWN_PARASITICS)/window.txt)"; \
	done

# SELF TEST
# Each broken input must stop the flow with its own message: a netlist with a cell that the
# models lack, a trace without the net of one pin, a window past the end of the run, and an
# activity table without one pin.
POWER_OWN_SELFTEST = $(POWER_OWN_DIR)/selftest

power-own-selftest: $(POWER_OWN_DIR)/models.txt $(POWER_OWN_DIR)/workload/activity.tsv
	rm -rf $(POWER_OWN_SELFTEST)
	mkdir -p $(POWER_OWN_SELFTEST)

	sed '0,/^ sg13g2_inv_1 /s// sg13g2_inv_3 /' $(POWER_OWN_DIR)/netlist.v > $(POWER_OWN_SELFTEST)/netlist.v
	if $(PYTHON_EXE) flow/power/cell_models.py --models $(POWER_OWN_CELLS) --netlist $(POWER_OWN_SELFTEST)/netlist.v \
	  --sram-models $(POWER_OWN_SRAM_MODELS) > $(POWER_OWN_SELFTEST)/models.log 2>&1; then \
	  echo "FAIL the model check passed a netlist with sg13g2_inv_3"; exit 1; fi
	cat $(POWER_OWN_SELFTEST)/models.log
	grep -qx "FAIL no model for cell sg13g2_inv_3" $(POWER_OWN_SELFTEST)/models.log

	net=$$(awk -F '\t' '$$1 == "u_acq/acq_read_address[0]$$_DFFE_PN0P_" && $$2 == "Q" { print $$3 }' $(POWER_OWN_DIR)/pins.tsv); \
	test -n "$$net"; \
	grep -vF "($$net (T0 " $(POWER_OWN_DIR)/workload/trace.saif > $(POWER_OWN_SELFTEST)/trace.saif
	if $(PYTHON_EXE) flow/power/activity.py --saif $(POWER_OWN_SELFTEST)/trace.saif \
	  --start-saif $(POWER_OWN_DIR)/workload/start.saif --pins $(POWER_OWN_DIR)/pins.tsv \
	  --output $(POWER_OWN_SELFTEST)/activity.tsv > $(POWER_OWN_SELFTEST)/trace.log 2>&1; then \
	  echo "FAIL the activity conversion passed a trace without the net of acq_read_address[0]"; exit 1; fi
	cat $(POWER_OWN_SELFTEST)/trace.log
	grep -qF 'FAIL no trace of the net at u_acq/acq_read_address[0]$$_DFFE_PN0P_/Q' $(POWER_OWN_SELFTEST)/trace.log

	end=$$(sed -n 's/^POWER end \([0-9.]*\) ns$$/\1/p' $(POWER_OWN_DIR)/workload/trace.log); \
	test -n "$$end"; \
	if $(PYTHON_EXE) flow/power/simulate.py --model $(POWER_OWN_DIR)/geode_rxbb_tb/power_top \
	  --pins $(POWER_OWN_DIR)/pins.tsv --work $(POWER_OWN_SELFTEST)/window --plusargs "+test=workload" \
	  --window "1000000:$$(awk -v end=$$end 'BEGIN { printf "%.0f", end + 1000 }')" \
	  --timeout $(POWER_OWN_TIMEOUT) > $(POWER_OWN_SELFTEST)/window.log 2>&1; then \
	  echo "FAIL the activity run passed a window that closes after the run"; exit 1; fi
	cat $(POWER_OWN_SELFTEST)/window.log
	grep -q "^FAIL activity run: window .* lies outside the run" $(POWER_OWN_SELFTEST)/window.log

	awk -F '\t' '!($$1 == "u_acq/acq_read_address[0]$$_DFFE_PN0P_" && $$2 == "D")' \
	  $(POWER_OWN_DIR)/workload/activity.tsv > $(POWER_OWN_SELFTEST)/activity.tsv
	mkdir -p $(POWER_OWN_SELFTEST)/power
	if POWER_ODB=$(POWER_OWN_ODB) POWER_ACTIVITY=$(POWER_OWN_SELFTEST)/activity.tsv POWER_SDC=constraints/func_hi.sdc \
	  POWER_LAYER_RC=flow/layer_rc.tcl POWER_OUT=$(POWER_OWN_SELFTEST)/power FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 1 -exit -no_init -no_splash flow/power/power.tcl > $(POWER_OWN_SELFTEST)/power.log 2>&1; then \
	  echo "FAIL the power analysis passed an activity table without acq_read_address[0]/D"; exit 1; fi
	grep "^FAIL" $(POWER_OWN_SELFTEST)/power.log
	grep -qF 'FAIL no activity for pin u_acq/acq_read_address[0]$$_DFFE_PN0P_/D' $(POWER_OWN_SELFTEST)/power.log
	echo "PASS own power selftest"
