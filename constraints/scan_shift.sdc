# CLOCKS
create_clock -name clk_hi -period 8.333 [get_ports clk_hi]
create_clock -name clk_lo -period 16.666 [get_ports clk_lo]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name afe_clk -period 31.25 [get_ports afe_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]

# The core clock leaves on mac_clk. The clock is generated as combinational, so that its source latency
# is traced through the mux gates and never through the enable registers of the mux legs.
create_generated_clock -name mac_clk -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -combinational [get_ports mac_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_hi]
set_clock_uncertainty -setup 0.5 [get_clocks clk_lo]
set_clock_uncertainty -setup 1.2 [get_clocks {scan_clk mac_clk}]
set_clock_uncertainty -setup 0.9375 [get_clocks afe_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# A constant on a mux select stops at the first synchronizer flop, so the functional leg is switched
# off at the enable pin of its gate inside the test mux.

# functional leg of the test mux is off, so scan_clk alone reaches the core
set_case_analysis 0 [get_pins u_test_mux/leg0_gate/B]

# the channelizer side shifts on its tap of the core tree
set_case_analysis 1 [get_pins u_afe_clock_mux/mux/S]

# the register port side shifts on its tap of the core tree
set_case_analysis 1 [get_pins u_host_clock_mux/mux/S]

# test mode is on for the whole test, which also opens the reset synchronizer bypass
set_case_analysis 1 [get_ports test_mode]

# scan enable stays high while the chains shift; capture happens in no timed mode
set_case_analysis 1 [get_ports scan_en]

# the tester keeps every reset inactive during the shift
set_case_analysis 1 [get_ports {rst_n afe_rst_n host_rst_n}]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -max 16.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# CHANNELIZER BUS
# Every register shifts on scan_clk, so the functional ports are timed against it too.
set channelizer_bus [get_ports {afe_valid afe_chan[*] afe_data[*]}]
set_input_delay {*}$scan_outside -max 16.0 $channelizer_bus
set_input_delay {*}$scan_outside -min 0.0 $channelizer_bus

# MAC STREAM
set mac_outside [at_mean_arrival mac_clk]
set mac_outputs [get_ports {mac_valid mac_data[*] mac_chan[*] mac_first mac_last mac_error}]
set_input_delay {*}$mac_outside -max 16.0 [get_ports mac_ready]
set_input_delay {*}$mac_outside -min 0.0 [get_ports mac_ready]
set_output_delay {*}$mac_outside -max 16.0 $mac_outputs
set_output_delay {*}$mac_outside -min 0.0 $mac_outputs

# mac_clk itself stays within 40% of a period of the core registers' mean clock arrival, early or late.
set_output_delay {*}$scan_outside -max 16.0 [get_ports mac_clk]
set_output_delay {*}$scan_outside -min -16.0 [get_ports mac_clk]

# REGISTER PORT
set host_inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_ack host_rdata[*] host_irq}]
set_input_delay {*}$scan_outside -max 16.0 $host_inputs
set_input_delay {*}$scan_outside -min 0.0 $host_inputs
set_output_delay {*}$scan_outside -max 16.0 $host_outputs
set_output_delay {*}$scan_outside -min 0.0 $host_outputs

# RATE MUX HANDSHAKE
# The rate mux legs keep running on the PLL clocks, which are unrelated to the tester's scan_clk. The
# select from the scheduler enters each leg through its synchronizer, so each crossing is bounded to
# one period of the leg clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_hi]
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_lo]

# The leg synchronizers remove any hold relation.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_hi clk_lo}]

# TEST MUX HANDSHAKE
# The idle functional leg and the rate mux report their state into scan_clk synchronizers, the test mux
# leg and the active-leg synchronizer of the scheduler. Each crossing is bounded to one period of the
# faster clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks scan_clk]
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks scan_clk]

# The synchronizers remove any hold relation.
set_false_path -hold -from [get_clocks {clk_hi clk_lo}] -to [get_clocks scan_clk]
