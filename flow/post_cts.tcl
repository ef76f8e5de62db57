# LEAF BALANCE
set_propagated_clock [all_clocks]
source $::env(GEODE_FLOW_SCRIPTS)/clock_balance.tcl

# SCAN FLOP SIZES
# A scan flop of the smallest size drove up to 246 fF on the worst setup paths of r13. The repair may
# size scan flops up to sdfrbpq_2, which keeps the pins and function that scan stitching relies on.
unset_dont_use [get_lib_cells */sg13g2_sdfrbpq_2]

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
