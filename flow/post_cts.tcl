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
detailed_placement
check_placement -verbose
