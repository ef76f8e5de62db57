# WIRE CAPACITANCE BY LAYER
# Each routed signal net's extracted wire capacitance is written beside its routed length on each
# layer, for calibrate_rc.py to fit.
read_db $::env(CALIBRATE_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(CALIBRATE_SPEF)
read_spef $::env(CALIBRATE_SPEF)

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] != 0} {
    lappend layers [$layer getNumber] [$layer getName]
  }
}

set stream [open $::env(CALIBRATE_CSV) w]
puts $stream "net,capacitance_ff,[join [dict values $layers] ,]"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} {
    continue
  }
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row [list [get_full_name $net] [format %.4f [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]]
  dict for {number name} $layers {
    lappend row [ord::dbu_to_microns [lindex $lengths $number]]
  }
  puts $stream [join $row ,]
  incr count
}
close $stream
utl::info FLW 970 "Wrote $count routed signal nets."
