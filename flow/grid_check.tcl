# GRID CHECK
# Each supply net of the grid, SRAM pins included, must be one connected piece.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
source $::env(GEODE_FLOW_SCRIPTS)/supply_check.tcl
