source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_insert.odb 5_0_insert.sdc
source $::env(ECO_SCRIPTS)/route_common.tcl
set block [ord::get_db_block]

# CELLS OF THE START
# No cell of the start may move or go, so the stage stops here if the insertion moved or removed one.
set changes [compare_cells $block]
foreach kind {added resized moved removed} {
  utl::info FLW 970 "[llength [dict get $changes $kind]] cells $kind against the start."
}
set lost [concat [dict get $changes moved] [dict get $changes removed]]
if {[llength $lost] > 0} {
  utl::error FLW 971 "The insertion moved or removed [llength $lost] cells of the start: [lrange $lost 0 9]"
}

# FILL
# Fill leaves the whole core here and is placed again after the closing repair, so that new and
# resized cells find sites wherever they need them.
remove_fillers
check_placement -verbose

# REPAIR BEFORE ROUTING
# The patch arrives with its synthesis fanouts unbuffered and new loads on flops of the start. It is repaired
# here on placement estimates, so that the detailed route runs once and the closing repair only mends
# what extraction shows. Nets that the ECO did not touch are held, and the new and resized cells are
# legalized with every cell of the start locked. A cell of the start is held too unless it has a
# pin on a touched net. Without that hold the repair downsized the hold buffers of three mac_data
# outputs, which the flow's constraints leave without hold checks.
set_propagated_clock [all_clocks]
read_func_constraints
estimate_parasitics -placement
report_closure placement

hold_untouched
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -skip_pin_swap
release_untouched

legalize_eco
set changes [compare_cells $block]
foreach kind {added resized moved removed} {
  utl::info FLW 963 "After the repair: [llength [dict get $changes $kind]] cells $kind against the start."
}
estimate_parasitics -placement
report_closure repaired

# ROUTING SETTINGS
# The full flow's layers, adjustments and net names.
source $::env(GEODE_FLOW_SCRIPTS)/global_route.tcl

# PIN ACCESS
# The global router takes each pin's place from its access points. Without them the new cells' pins
# were placed apart from where the detailed router later reaches them, and the repair found global
# routes that missed 458 pins of new nets (EST-0026) and stopped on one of them (RSZ-0074).
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

# NETS OF THE CHANGE
# A touched net of the start loses its detailed routes. The global router takes the pins of each
# touched net away before its incremental session starts and back within it, so that it sees every
# touched net change, new nets included, and routes those nets alone.
# A cell of the start that the repair resized has new pin shapes, so every net on it is routed
# again too. Kept, the routes of its untouched nets missed the new pins, and the detailed router
# stopped on them.
set touched [touched_nets $block]
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
foreach name [dict get $changes resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [routed_net $net] && ![dict exists $touched_names [$net getName]]} {
      dict set touched_names [$net getName] 1
      lappend touched $net
    }
  }
}
set rerouted 0
set pins [dict create]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  $net clearGuides
  dict set pins [$net getName] [concat [$net getITerms] [$net getBTerms]]
  foreach term [dict get $pins [$net getName]] {
    $term disconnect
  }
}
utl::info FLW 972 "[llength $touched] nets touched by the ECO, $rerouted of them with routes of the start."

set ::eco_congestion_report $::env(REPORTS_DIR)/congestion_eco.rpt
global_route -start_incremental -congestion_report_file $::eco_congestion_report
foreach net $touched {
  foreach term [dict get $pins [$net getName]] {
    $term connect $net
  }
}
global_route -end_incremental -congestion_report_file $::eco_congestion_report -verbose

set unguided {}
foreach net $touched {
  if {[llength [$net getGuides]] == 0 && [llength [net_pins $net]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 973 "[llength $unguided] touched nets have no global route: [lrange $unguided 0 9]"
}

# NEW CELLS
set added [dict get $changes added]
set report [open $::env(REPORTS_DIR)/5_1_eco_cells.rpt w]
puts $report [format "%-60s %-22s %10s %10s" cell master x_um y_um]
set dbu [$block getDbUnitsPerMicron]
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "%-60s %-22s %10.2f %10.2f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
utl::info FLW 974 "[llength $added] new cells listed in 5_1_eco_cells.rpt."

# TIMING ON GLOBAL ROUTES
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_func_constraints
report_closure global_route
if {[llength $added] > 0} {
  set new_pins [get_pins -of_objects [get_cells $added]]
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -through $new_pins -scenes $corner -group_path_count 10 -format end
    report_checks -path_delay min -through $new_pins -scenes $corner -group_path_count 10 -format end
    report_checks -path_delay max -through $new_pins -scenes $corner
    report_checks -path_delay min -through $new_pins -scenes $corner
  }
}
read_sdc $::env(GEODE_CONSTRAINTS)/flow_shift.sdc
foreach corner $::env(CORNERS) {
  utl::info FLW 975 [format "global_route scan_shift %s: hold %.3f ns" $corner [sta::worst_slack -corner $corner -min]]
}

read_func_constraints
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
