# FLOW VIEW OF SCAN_SHIFT
# The flow repairs hold in scan_shift in the session that has just repaired func_hi, by switching the
# mode's cases over. The port delays of func_hi stay, since OpenSTA can't replace a delay given from a
# reference pin, so the ports are left out of this view's hold repair. Sign-off times them in
# scan_shift itself.

# functional leg of the test mux is off, so scan_clk alone reaches the core
unset_case_analysis [get_pins u_test_mux/leg1_gate/B]
set_case_analysis 0 [get_pins u_test_mux/leg0_gate/B]

# the channelizer and register port sides shift on their taps of the core tree
unset_case_analysis [get_pins {u_afe_clock_mux/mux/S u_host_clock_mux/mux/S}]
set_case_analysis 1 [get_pins {u_afe_clock_mux/mux/S u_host_clock_mux/mux/S}]

# test mode, scan enable and the inactive resets are held as the tester holds them
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports {test_mode scan_en rst_n afe_rst_n host_rst_n}]

# ports stay out of this view's hold repair
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
