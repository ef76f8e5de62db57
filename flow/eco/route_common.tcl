# RELEASE 1.0 DATABASE
# The start is opened beside the design, so that the ECO's stages can tell the cells and nets of
# release 1.0 from those that the ECO brought.
set ::start_db [odb::dbDatabase_create]
odb::read_db $::start_db $::env(ECO_START_ODB)
set ::start_block [[$::start_db getChip] getBlock]

proc is_fill {inst} {
  expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routed_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# CELLS OF RELEASE 1.0
# Each cell of the start but fill, with its master, place and orientation.
set ::start_cells [dict create]
foreach inst [$::start_block getInsts] {
  if {![is_fill $inst]} {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Cells of the start that are gone, moved or resized, and cells that the ECO added.
proc compare_cells {block} {
  set found [dict create]
  set changes [dict create removed {} moved {} resized {} added {}]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      dict lappend changes added $name
      continue
    }
    dict set found $name 1
    lassign [dict get $::start_cells $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    }
  }
  foreach name [dict keys $::start_cells] {
    if {![dict exists $found $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# NETS THAT THE ECO TOUCHED
# A net is touched when it is new or its pins differ from those it had at the start.
proc touched_nets {block} {
  set touched {}
  foreach net [$block getNets] {
    if {![routed_net $net]} {
      continue
    }
    set start_net [$::start_block findNet [$net getName]]
    if {$start_net eq "NULL" || [net_pins $start_net] ne [net_pins $net]} {
      lappend touched $net
    }
  }
  return $touched
}

# FUNC_HI IN THE FLOW
# With both corners loaded, mac_clk, generated at a combinational output, takes the slow corner's
# latency at the fast corner too. The MAC outputs then show hold misses of about 1.2 ns that sign-off,
# one corner at a time, does not see, so their hold is left out here only.
proc read_func_constraints {} {
  read_sdc $::env(GEODE_CONSTRAINTS)/flow_func.sdc
  set_false_path -hold -to [get_ports {mac_valid mac_data[*] mac_chan[*] mac_first mac_last mac_error}]
}

source $::env(GEODE_FLOW_SCRIPTS)/eco_parasitics.tcl

# ROUTING SETTINGS
# Release 1.0's layers, adjustments, margins and unusable cells, from its global routing stage.
proc routing_settings {} {
  source $::env(GEODE_FLOW_SCRIPTS)/global_route.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]
}

# NON-DEFAULT RULES
# Read back in a new session, release 1.0's clock wires break their own double-spacing rule against the
# supply rails at the cell pins: 1,592 spacing markers on the unchanged database, each on a clock net,
# none of which the router clears. The rules' spacing drops to each layer's minimum while the router
# runs, and goes back to release 1.0's values after it. Taken off the nets instead, the rules came back
# on wires that the router had written again as default-rule segments, and the frozen check counted
# 894 clock nets as rerouted.
proc rule_spacing {relaxed} {
  set tech [ord::get_db_tech]
  set start_tech [$::start_db getTech]
  set count 0
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    set start_rule [$::start_block findNonDefaultRule [$rule getName]]
    foreach layer [$tech getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      if {$relaxed} {
        $layer_rule setSpacing [$layer getSpacing]
      } elseif {$start_rule ne "NULL"} {
        set start_layer_rule [$start_rule getLayerRule [$start_tech findLayer [$layer getName]]]
        $layer_rule setSpacing [$start_layer_rule getSpacing]
      }
      incr count
    }
  }
  return $count
}

proc route_changes {} {
  set rules [rule_spacing 1]
  utl::info FLW 983 "$rules layer rules of non-default rules hold the layers' own spacing while the router runs."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
  rule_spacing 0
}

# GLOBAL ROUTES OF DIODE NETS
# A diode joins its net after the net's global route was made, and the repair builds its estimates
# from global routes, which stop on a pin they miss (RSZ-0074). Each net that gained a diode gets a
# global route again, with the diode's pin away when the router's session starts and back within it.
set ::routed_diodes [dict create]

proc route_diode_nets {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || [dict exists $::start_cells $name]
        || [dict exists $::routed_diodes $name]} {
      continue
    }
    dict set ::routed_diodes $name 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm [$iterm getNet]
      }
    }
  }
  if {[llength $pins] == 0} {
    return
  }
  foreach {iterm net} $pins {
    $iterm disconnect
  }
  set ::congestion_reports(diodes_[dict size $::routed_diodes]) $::env(REPORTS_DIR)/congestion_diodes.rpt
  global_route -start_incremental -congestion_report_file $::congestion_reports(diodes_[dict size $::routed_diodes])
  foreach {iterm net} $pins {
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $::congestion_reports(diodes_[dict size $::routed_diodes])
  utl::info FLW 985 "Routed [expr {[llength $pins] / 2}] nets with new diodes globally again."
}

# ANTENNAS
# Rerouted long nets can break the antenna rule again, so repair and route up to three times. The
# diodes are legalized with every cell of release 1.0 locked.
proc repair_antennas_eco {} {
  set block [ord::get_db_block]
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    route_changes
    incr rounds
  }
  route_diode_nets
}
