source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
source $::env(ECO_SCRIPTS)/route_common.tcl
routing_settings
set block [ord::get_db_block]

# The routing stage gave its diodes' nets global routes again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![dict exists $::start_cells [$inst getName]]} {
    dict set ::routed_diodes [$inst getName] 1
  }
}

# CLOSING REPAIR
# The repair works on extracted parasitics, as in release 1.0, with the nets that it changes
# estimated from their global routes.
estimate_parasitics -global_routing
read_extracted 5_2_route_extracted
report_closure routed

# NEED FOR A REPAIR
# A setup or hold miss in func_hi or scan_shift, a slew, capacitance or fanout miss, or a clock pin
# over 120 ps calls for a repair. The timer's fanout count stops the session (sta::CheckFanouts), so
# loads are counted in the database. Antenna diodes are no loads at sign-off, so they are left out.
proc fanout_misses {} {
  set misses 0
  set with_diodes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$loads > 8} {
      incr misses
    }
    if {$loads + $diodes > 8} {
      incr with_diodes
    }
  }
  utl::info FLW 976 "$misses nets have more than 8 loads, antenna diodes aside ($with_diodes with them)."
  return $misses
}

proc closure_misses {} {
  set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0}]
  incr misses [sta::max_slew_violation_count]
  incr misses [sta::max_capacitance_violation_count]
  incr misses [fanout_misses]
  return $misses
}

proc all_misses {} {
  read_func_constraints
  set misses [closure_misses]
  read_sdc $::env(GEODE_CONSTRAINTS)/flow_shift.sdc
  if {[sta::worst_slack -min] < 0} {
    incr misses
  }
  read_func_constraints
  foreach pin [all_registers -clock_pins] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.120} {
      incr misses
    }
  }
  return $misses
}

# Net signatures show afterwards which nets were rewired.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_pins $net]
    }
  }
  return $signatures
}

set misses [all_misses]
if {$misses == 0} {
  utl::info FLW 966 "The routed design meets timing and the electrical limits, so no repair runs."
}

# ROUNDS
# A round repairs on the extracted parasitics and routes its changes, and the next round starts from
# the extraction of that result. Release 1.0 needed two rounds, so up to three run. The clock tree
# belongs to the insertion, whose check runs before routing, so no round adds a clock buffer.
foreach round {1 2 3} {
  if {$misses == 0} {
    break
  }
  utl::info FLW 967 "$misses misses on the routed design, so round $round of the closing repair runs."

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set signatures_before [net_signatures $block]

  # The router copies the report's name when a session starts and writes the report after the command
  # that named it has returned, so the name goes to both commands of the round and stays in a variable
  # that outlives the round. Release 1.0 passed a temporary string, and its report came out under a
  # garbled name in the folder that make runs from.
  set ::congestion_reports($round) $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  global_route -start_incremental -congestion_report_file $::congestion_reports($round)

  # REPAIR
  # Buffer removal and pin swapping are left out. Both rewire nets between cells that stay in place.
  hold_untouched
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -skip_pin_swap -verbose

  # HOLD IN SCAN_SHIFT
  read_sdc $::env(GEODE_CONSTRAINTS)/flow_shift.sdc
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -skip_pin_swap -verbose
  read_func_constraints
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose
  release_untouched

  # LEGALIZATION OF NEW AND RESIZED CELLS
  # A buffer is checked on the net it made only where it first stood, so the electrical repair runs
  # once more on the legal positions, and its changes are legalized again.
  legalize_eco
  hold_untouched
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  release_untouched
  legalize_eco
  check_placement -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  utl::info FLW 961 "[llength $changed] cells are new or resized."

  # WIRES OF CHANGED NETS
  # The repair drops the routes of the nets that it edits, so this finds only what it missed.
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
    if {[$net isSpecial]} {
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
  utl::info FLW 962 "Removed the detailed routes of $rewired more nets."

  global_route -end_incremental -congestion_report_file $::congestion_reports($round)

  # DETAILED ROUTING OF THE CHANGES
  route_changes
  repair_antennas_eco

  read_extracted 5_2_route_repaired_$round
  report_closure eco_$round
  set misses [all_misses]
  if {[llength $changed] == 0} {
    break
  }
}

if {$misses > 0} {
  utl::warn FLW 968 "$misses misses remain after the closing repair."
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 982 "The design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# FILL
# Fill goes back into every free site.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
read_func_constraints
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
