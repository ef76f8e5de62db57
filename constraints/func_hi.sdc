# CLOCKS
create_clock -name clk_hi -period 8.333 [get_ports clk_hi]
create_clock -name clk_lo -period 16.666 [get_ports clk_lo]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name afe_clk -period 31.25 [get_ports afe_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]

# The core clock leaves on mac_clk and the MAC budgets count from that pin. The clock is generated as
# combinational, so that its source latency is traced through the mux gates and never through the
# enable registers of the mux legs.
create_generated_clock -name mac_clk -source [get_ports clk_hi] -master_clock clk_hi \
  -divide_by 1 -combinational [get_ports mac_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_hi mac_clk}]
set_clock_uncertainty -setup 0.5 [get_clocks clk_lo]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.9375 [get_clocks afe_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# A constant on a mux select stops at the first synchronizer flop, so each unused leg is switched off
# at the enable pin of its gate inside the mux.

# clk_lo leg of the rate mux is off, so clk_hi alone reaches the core
set_case_analysis 0 [get_pins u_rate_mux/leg1_gate/B]

# scan_clk leg of the test mux is off
set_case_analysis 0 [get_pins u_test_mux/leg1_gate/B]

# the channelizer side runs on afe_clk
set_case_analysis 0 [get_pins u_afe_clock_mux/mux/S]

# the register port side runs on host_clk
set_case_analysis 0 [get_pins u_host_clock_mux/mux/S]

# test mode is off in operation, which also closes the reset synchronizer bypass
set_case_analysis 0 [get_ports test_mode]

# scan shift is off in operation
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# CHANNELIZER BUS
set channelizer_bus [get_ports {afe_valid afe_chan[*] afe_data[*]}]
set afe_outside [at_mean_arrival afe_clk]
set_input_delay {*}$afe_outside -max 14.0 $channelizer_bus
set_input_delay {*}$afe_outside -min 1.0 $channelizer_bus

# MAC STREAM
set mac_outside [at_mean_arrival mac_clk]
set mac_outputs [get_ports {mac_valid mac_data[*] mac_chan[*] mac_first mac_last mac_error}]
set_input_delay {*}$mac_outside -max 3.334 [get_ports mac_ready]
set_input_delay {*}$mac_outside -min 0.0 [get_ports mac_ready]
set_output_delay {*}$mac_outside -max 3.334 $mac_outputs
set_output_delay {*}$mac_outside -min 0.0 $mac_outputs

# mac_clk itself stays within 40% of a period of the core registers' mean clock arrival, early or late,
# so that the stream budgets above hold at the MAC.
set core_outside [at_mean_arrival clk_hi]
set_output_delay {*}$core_outside -max 3.334 [get_ports mac_clk]
set_output_delay {*}$core_outside -min -3.334 [get_ports mac_clk]

# REGISTER PORT
set host_outside [at_mean_arrival host_clk]
set host_inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_ack host_rdata[*] host_irq}]
set_input_delay {*}$host_outside -max 9.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 9.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# RESETS AND SCAN PORTS
# The resets are asynchronous to every clock and are bounded below. They and the scan ports, which
# shift only in scan_shift, take the core clock's budget at the pin.
set core_inputs [get_ports {rst_n afe_rst_n host_rst_n scan_in[*]}]
set_input_delay {*}$core_outside -max 3.334 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 3.334 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# Each reset asserts asynchronously and is released through a synchronizer in every clock that it
# clears, so its paths are bounded to one core period from the source, pin budget included, instead
# of being timed against a clock edge.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n afe_rst_n host_rst_n}]

# The release is resynchronized, so no hold relation to the pin exists.
set_false_path -hold -from [get_ports {rst_n afe_rst_n host_rst_n}]

# CHANNELIZER CROSSING
# The input FIFO passes Gray-coded pointers through two-flop synchronizers and holds each word until its
# pointer arrives. The crossing is bounded to one core period, so that pointer bits skew by less than a
# sampling period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks afe_clk] -to [get_clocks clk_hi]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks afe_clk]

# The synchronizers remove any hold relation between the two clocks.
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks afe_clk]

# REGISTER PORT CROSSING
# The request and acknowledge pass through synchronizers and the address and data stay stable for the
# whole handshake. The crossing is bounded to one core period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk_hi]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks host_clk]

# The synchronizers remove any hold relation between the two clocks.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks host_clk]

# TEST MUX HANDSHAKE
# The idle scan_clk leg still reports its enable to the clk_hi leg through the leg's synchronizer.
# scan_clk is unrelated to clk_hi, so the path is bounded to one clk_hi period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_hi]

# The leg synchronizer removes any hold relation.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_hi]
