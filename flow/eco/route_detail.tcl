source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(ECO_SCRIPTS)/route_common.tcl
routing_settings

# DETAILED ROUTING OF THE CHANGE
# The router routes the nets that global routing gave new guides, on the routes of the start.
route_changes
repair_antennas_eco

orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
