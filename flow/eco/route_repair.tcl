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

# LEGALIZATION
# Every cell of release 1.0 is locked whenever cells are legalized, so that only cells of the ECO
# move. A cell of release 1.0 that the repair sized up stays where it stands, and where the larger
# size does not fit there it gets its release 1.0 size back first.
proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc unfit_cells {names} {
  if {[llength $names] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach name $names {
    dict set boxes $name [inst_box [$block findInst $name]]
  }
  set unfit [dict create]
  dict for {name box} $boxes {
    set in_row 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      lassign $box x0 y0 x1 y1
      if {$x0 >= [$row_box xMin] && $x1 <= [$row_box xMax] && $y0 == [$row_box yMin]} {
        set in_row 1
        break
      }
    }
    if {!$in_row} {
      dict set unfit $name 1
    }
  }
  foreach inst [$block getInsts] {
    set other [inst_box $inst]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign $other x0 y0 x1 y1
      set other [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    dict for {name box} $boxes {
      if {[$inst getName] ne $name && [box_overlaps $box $other]} {
        dict set unfit $name 1
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set other [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict for {name box} $boxes {
      if {[box_overlaps $box $other]} {
        dict set unfit $name 1
      }
    }
  }
  return [dict keys $unfit]
}

proc legalize_eco {} {
  set block [ord::get_db_block]
  set resized [dict get [compare_cells $block] resized]
  foreach name [unfit_cells $resized] {
    set inst [$block findInst $name]
    set start_master [[ord::get_db] findMaster [lindex [dict get $::start_cells $name] 0]]
    utl::info FLW 980 "[$inst getName] keeps [$start_master getName], since [[$inst getMaster] getName] does not fit in its place."
    $inst swapMaster $start_master
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set moved [dict get [compare_cells $block] moved]
  if {[llength $moved] > 0} {
    utl::error FLW 981 "Legalization moved [llength $moved] cells of release 1.0: [lrange $moved 0 9]"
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

# SCOPE OF THE REPAIR
# The repair may size cells and add cells only on the nets that the ECO touched. Every other net and
# every cell with no pin on a touched net is held by dont_touch while the repair runs.
proc hold_untouched {} {
  set block [ord::get_db_block]
  set free_nets [dict create]
  foreach net [touched_nets $block] {
    dict set free_nets [$net getName] 1
  }
  set ::held {}
  foreach net [$block getNets] {
    if {[routed_net $net] && ![dict exists $free_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend ::held $net
    }
  }
  set free_cells 0
  foreach inst [$block getInsts] {
    set free [expr {![dict exists $::start_cells [$inst getName]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
        set free 1
        break
      }
    }
    if {$free} {
      incr free_cells
    } else {
      $inst setDoNotTouch 1
      lappend ::held $inst
    }
  }
  utl::info FLW 977 "The repair may change [dict size $free_nets] touched nets and $free_cells cells."
}

proc release_untouched {} {
  foreach object $::held {
    $object setDoNotTouch 0
  }
  set ::held {}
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
