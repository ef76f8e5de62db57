source $::env(GEODE_CONSTRAINTS)/func_hi.sdc

# FLOW MODE AFTER THE TREE
# Once the tree is built, test_mode stays at 0 as in func_hi. Left free, it would time the reset
# bypass and the mux legs against the tree's mean arrival, paths that exist in no mode. scan_en stays
# free, so that the shift paths get hold repair. It is static in every mode, and its 1 ns budget lets
# its buffer tree reach the clock gates, which take their clock ahead of the registers.
unset_case_analysis [get_ports scan_en]
set core_outside [at_mean_arrival clk_hi]
set_input_delay {*}$core_outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# SRAM OUTPUTS
# The SRAM read outputs have the smallest capacitance limit in the design, 64 fF. The flow holds them
# to 56 fF, so that extraction at sign-off finds room where the flow's estimate ends. In r23 one of them
# read 64.92 fF at sign-off.
set_max_capacitance 0.056 [get_pins -hierarchical */A_DOUT*]
