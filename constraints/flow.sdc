source $::env(GEODE_CONSTRAINTS)/func_hi.sdc

# FLOW MODE
# The flow times func_hi with test_mode and scan_en left free, so that it buffers both ports and
# repairs the shift paths as well. Sign-off holds both by case analysis in each mode.
set scan_controls [get_ports {test_mode scan_en}]
unset_case_analysis $scan_controls
set core_outside [at_mean_arrival clk_hi]
set_input_delay {*}$core_outside -max 3.334 $scan_controls
set_input_delay {*}$core_outside -min 0.0 $scan_controls
