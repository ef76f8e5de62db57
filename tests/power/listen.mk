# LISTENING BENCH
LISTEN_BUILD ?= build/listen
LISTEN_SECONDS ?= 300
LISTEN_RTL_DIR = $(LISTEN_BUILD)/rtl
LISTEN_RTL_IMAGE = $(LISTEN_RTL_DIR)/obj/geode_listen_tb
LISTEN_BENCH = tb/geode_tb_pkg.sv tb/geode_tb_host.sv tb/geode_tb_mac.sv \
  tests/power/geode_listen_channelizer.sv tests/power/geode_listen_tb.sv

# Verilator skips specify blocks, so the nets that the kit's timing checks drive (delayed_CLK and the
# like) stay undriven, and a kit flop with a reset, such as a rate mux synchronizer, never leaves it.
# The copy of the cell models drives each of those nets from its own pin.
LISTEN_CELLS = $(LISTEN_RTL_DIR)/sg13g2_stdcell_driven.v
LISTEN_MODELS = $(filter %/sg13g2_udp.v,$(KIT_MODELS)) $(LISTEN_CELLS) \
  $(filter-out %/sg13g2_udp.v %/sg13g2_stdcell.v,$(KIT_MODELS))

$(LISTEN_CELLS): $(filter %/sg13g2_stdcell.v,$(KIT_MODELS))
	mkdir -p $(LISTEN_RTL_DIR)
	perl -pe 's{wire (delayed_\w+(?:,\s*delayed_\w+)*);}{join " ", map { "wire $$_ = " . substr($$_, 8) . ";" } split /,\s*/, $$1}ge' \
	  $< > $@.new
	test $$(grep -c 'wire delayed_[A-Z_]* = ' $@.new) -ge 10 || { echo "too few timing-check nets found in $<"; exit 1; }
	mv $@.new $@

$(LISTEN_RTL_IMAGE): $(LISTEN_CELLS) $(RTL_FILES) $(LISTEN_BENCH)
	for model in $(LISTEN_MODELS); do test -f $$model || { echo "missing cell model $$model"; exit 1; }; done
	verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -O1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP --x-initial unique --Mdir $(LISTEN_RTL_DIR)/obj -j 3 \
	  --top-module geode_listen_tb -o geode_listen_tb $(LISTEN_MODELS) $(RTL_FILES) $(LISTEN_BENCH) \
	  > $(LISTEN_RTL_DIR)/build.log 2>&1 || { tail -20 $(LISTEN_RTL_DIR)/build.log; exit 1; }
	test -x $@

# The run steps below take the bench image from LISTEN_IMAGE and write NAME.log into LISTEN_LOGS.
# A crash or a time-out fails the step, whatever the log says.
define listen_simulate
	@mkdir -p $(LISTEN_LOGS)
	@echo "run $(1): $(2)"
	@start=$$(date +%s); \
	timeout $(LISTEN_SECONDS) $(LISTEN_IMAGE) $(2) > $(LISTEN_LOGS)/$(1).log 2>&1 \
	  || { echo "$(1): the simulation exited with $$?, see $(LISTEN_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s of wall time"
	@grep -E '^(FIGURE|BENCH|STATUS|channel|mac_clk|frame|run) |^- Verilator: \$$finish' $(LISTEN_LOGS)/$(1).log
endef

# A run passes with BENCH PASS, no failure line, and each window figure once, the window 200 us
# or longer.
define listen_pass
	@log=$(LISTEN_LOGS)/$(1).log; \
	grep -qx 'BENCH PASS' $$log || { echo "$(1): no BENCH PASS in $$log"; exit 1; }; \
	! grep -q '^BENCH FAIL' $$log || { echo "$(1): failure lines in $$log"; exit 1; }; \
	awk '/^FIGURE listen_from_ns [0-9]+$$/ { from = $$3; froms++ } \
	  /^FIGURE listen_to_ns [0-9]+$$/ { to = $$3; tos++ } \
	  END { if (froms != 1 || tos != 1) { print "$(1): expected one FIGURE line each for listen_from_ns and listen_to_ns"; exit 1 } \
	        if (to - from < 200000) { print "$(1): the window is " to - from " ns, shorter than 200 us"; exit 1 } }' $$log
endef

# An expected failure must come from the bench's own check, named by its failure line, and end
# with the bench's BENCH FAIL verdict.
define listen_refused
	@log=$(LISTEN_LOGS)/$(1).log; \
	grep -Eq '^BENCH FAIL at [0-9.]+ ns: $(2)' $$log || { echo "$(1): no failure line '$(2)' in $$log"; exit 1; }; \
	grep -Eqx 'BENCH FAIL with [0-9]+ errors' $$log || { echo "$(1): no BENCH FAIL verdict in $$log"; exit 1; }; \
	! grep -q '^BENCH PASS' $$log || { echo "$(1): BENCH PASS in $$log"; exit 1; }; \
	echo "$(1): failed as required"
endef

.PHONY: listen-rtl listen-rtl-selftest

listen-rtl listen-rtl-selftest: LISTEN_IMAGE = $(LISTEN_RTL_IMAGE)
listen-rtl listen-rtl-selftest: LISTEN_LOGS = $(LISTEN_RTL_DIR)

listen-rtl: $(LISTEN_RTL_IMAGE)
	$(call listen_simulate,listen_hi,+listen=hi)
	$(call listen_pass,listen_hi)
	$(call listen_simulate,listen_lo,+listen=lo)
	$(call listen_pass,listen_lo)

# The bench gets a frame in the hi run and no rate request in the lo run, and must fail its own
# check in each.
listen-rtl-selftest: $(LISTEN_RTL_IMAGE)
	$(call listen_simulate,selftest_frame,+listen=hi +frame=mcs1_basic)
	$(call listen_refused,selftest_frame,frame: STATUS.channel_receiving is 0x1 after)
	$(call listen_simulate,selftest_rate,+listen=lo +no_rate_switch)
	$(call listen_refused,selftest_rate,rate: mac_clk period)
	$(call listen_simulate,selftest_no_run,)
	$(call listen_refused,selftest_no_run,no run named)
