source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

source $::env(GEODE_FLOW_SCRIPTS)/eco_parasitics.tcl

# Net signatures show afterwards which nets were rewired.
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers

# GLOBAL ROUTES FOR THE REPAIR
# The repair estimates the nets that it changes from global routes, so the global router starts here
# with the flow's layer settings. Nets that keep their detailed routes are not routed again.
source $::env(FASTROUTE_TCL)
source $::env(GEODE_FLOW_SCRIPTS)/global_route.tcl
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
read_extracted 6_0_routed
report_closure routed

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set signatures_before [net_signatures $block]

# REPAIR
# Buffer removal and pin swapping are left out. Both rewire nets between cells that stay in place,
# and the detailed routes of those nets would then be kept unchanged.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -skip_pin_swap -verbose

# LEGALIZATION OF NEW AND RESIZED CELLS
# Every cell that kept its master is locked, so that only the new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 961 "[llength $changed] cells are new or resized."

# WIRES OF CHANGED NETS
set moved [dict create]
foreach name $changed {
  dict set moved $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 1] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set signatures_after [net_signatures $block]
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $signatures_before $name]
    || [dict get $signatures_before $name] ne [dict get $signatures_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
# The repair drops the routes of the nets that it edits, so this finds only what it missed.
utl::info FLW 962 "Removed the detailed routes of $rewired more nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/6_0_repaired.odb
