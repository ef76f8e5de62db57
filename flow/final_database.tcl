set block [ord::get_db_block]

# NET NAMES
# The core clock net keeps the name mac_clk from the RTL's assign, although the port now hangs on its
# own buffer. Verilog allows neither a net named like an instance nor an internal net named like a
# port, so those nets are renamed here. Only names change, never a connection or a wire.
source $::env(GEODE_FLOW_SCRIPTS)/net_names.tcl

set port [$block findBTerm mac_clk]
set core_net [$block findNet mac_clk]
if {$core_net != "NULL" && [$port getNet] ne $core_net} {
  if {[$block findNet core_clock] != "NULL"} {
    utl::error FLW 951 "A net named core_clock exists already."
  }
  $core_net rename core_clock
  utl::info FLW 950 "Renamed the core clock net to core_clock."
}

# SUPPLY CONNECTIONS
# Antenna diodes and the buffers of the global-route repair join no supply net by themselves.
global_connect
source $::env(GEODE_FLOW_SCRIPTS)/supply_check.tcl
