# LEAF BALANCE
set_propagated_clock [all_clocks]
source $::env(GEODE_FLOW_SCRIPTS)/clock_balance.tcl

# PORT BUDGETS ON THE BUILT TREE
# The tree's SDC is read once the tree exists, so that the port delays count from the mean clock
# arrival, and only then is timing repaired. The flow unsets SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(GEODE_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# HOLD IN SCAN_SHIFT
# The afe and host registers and the FIFO synchronizers shift on the core tree in scan_shift, so their
# paths into the core exist only in that mode. Its hold is repaired in the scan_shift view, and then
# func_hi is repaired again.
read_sdc $::env(GEODE_CONSTRAINTS)/flow_shift.sdc
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_sdc $::env(GEODE_CONSTRAINTS)/flow_func.sdc
repair_timing_helper

detailed_placement
check_placement -verbose
