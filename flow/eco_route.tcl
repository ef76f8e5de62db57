source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_repaired.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
source $::env(GEODE_FLOW_SCRIPTS)/eco_parasitics.tcl

# BENT PIN WIRES
# The router reads back a bend followed by an extended end point, which it writes itself at off-grid
# pins of SRAMs and ports, as one diagonal segment and stops (DRT-1010). Each net with such a path
# loses its detailed route and is routed again from its guide.
proc bent_extension { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
      if {$op == $::odb::dbWireDecoder_POINT_EXT && [llength $points] >= 3} {
        lassign [lrange $points end-2 end] first middle last
        if {$first ne $middle && $middle ne $last
            && ([lindex $first 0] == [lindex $middle 0]) != ([lindex $middle 0] == [lindex $last 0])} {
          return 1
        }
      }
    } elseif {$op <= $::odb::dbWireDecoder_VWIRE} {
      set points {}
    }
  }
  return 0
}

set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [bent_extension $wire]} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 963 "Removed the detailed routes of $rerouted nets with bent pin wires."

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again, so repair and route up to three times.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extracted 6_0_eco
report_closure eco

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
