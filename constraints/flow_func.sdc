# FLOW VIEW OF FUNC_HI AGAIN
# The cases of the scan_shift view are switched back, and its port exceptions taken out.
unset_case_analysis [get_pins u_test_mux/leg0_gate/B]
set_case_analysis 0 [get_pins u_test_mux/leg1_gate/B]
unset_case_analysis [get_pins {u_afe_clock_mux/mux/S u_host_clock_mux/mux/S}]
set_case_analysis 0 [get_pins {u_afe_clock_mux/mux/S u_host_clock_mux/mux/S}]
unset_case_analysis [get_ports {test_mode scan_en rst_n afe_rst_n host_rst_n}]
set_case_analysis 0 [get_ports test_mode]
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -to [all_outputs]
