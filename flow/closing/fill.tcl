source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc

# ROUTES AND ANTENNAS
# The detailed route stage repairs antennas until none is left, so any that this check finds, or an
# unrouted net, stops the ECO here.
if {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]} {
  utl::error FLW 989 "The routed edits break the antenna rule."
}
if {![design_is_routed]} {
  utl::error FLW 982 "The design has unrouted nets."
}

# SRAM DIODES AFTER ROUTING
source $::env(GEODE_FLOW_SCRIPTS)/closing/diodes.tcl
check_sram_diodes [ord::get_db_block] $::sram_diode_reach
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# FILL
# Fill goes back into every free site.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
