# START DATABASE
# The start is opened beside the design, so that the ECO's stages can tell the cells and nets of
# the start from those that the ECO brought.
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

# CELLS OF THE START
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
# The full flow's layers, adjustments, margins and unusable cells, from its global routing stage.
proc routing_settings {} {
  source $::env(GEODE_FLOW_SCRIPTS)/global_route.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]
}

# NON-DEFAULT RULES
# Read back in a new session, the start's clock wires break their own double-spacing rule against the
# supply rails at the cell pins: 1,592 spacing markers on the unchanged database, each on a clock net,
# none of which the router clears. The rules' spacing drops to each layer's minimum while the router
# runs, and goes back to the start's values after it. Taken off the nets instead, the rules came back
# on wires that the router had written again as default-rule segments, and the frozen check counted
# 894 clock nets as rerouted.
#
# The trunk rule keeps its spacing, since the router draws the trunk again (below).
proc rule_spacing {relaxed} {
  set tech [ord::get_db_tech]
  set start_tech [$::start_db getTech]
  set count 0
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    if {[$rule getName] eq "clock_trunk"} {
      continue
    }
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

# BROKEN NETS
# The router can end an ECO route on a net of the start that it ripped up and did not join again
# (DRT-0206). One closing round stopped so on clock_tree_12_out, a trunk net beside a resized new
# cell. The router names such nets in its log only, so they are read from the stage's log, their
# routes are removed, and the route runs again from the result it wrote, up to twice. A failure that
# names no new net stops the stage.
proc broken_nets {} {
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set names [dict create]
  while {[gets $log line] >= 0} {
    if {[regexp {^Error: checkConnectivity break, net (\S+)$} $line -> name]} {
      dict set names $name 1
    }
  }
  close $log
  return [dict keys $names]
}

# TRUNK WIRES
# A router session that reads the start's trunk wires from the database keeps new wires 0.21 um
# from a default-width wire on the trunk's track, though the trunk is 0.4 um wide on Metal4 and
# Metal5. r19 left 71 spacing faults of 0.18 um (0.12 um on Metal5) beside the trunk, which the
# router never reported and sign-off's DRC deck found. The trunk's 30 nets therefore lose their wires
# before every detailed route and are drawn again on their guides with their own rule, which the
# router does apply to wires that it draws.
proc free_trunk_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 988 "Removed the wires of $count trunk nets, for the router to draw again."
}

proc route_changes {} {
  set rules [rule_spacing 1]
  utl::info FLW 983 "$rules layer rules of non-default rules hold the layers' own spacing while the router runs."
  free_trunk_wires
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
  set known [broken_nets]
  set attempt 1
  while {[catch {detailed_route {*}$route_args} message]} {
    set broken {}
    foreach name [broken_nets] {
      if {$name ni $known} {
        lappend broken $name
      }
    }
    if {[llength $broken] == 0 || $attempt == 3} {
      error $message
    }
    utl::warn FLW 986 "Detailed route stopped on [llength $broken] nets that lost their connection: $broken"
    set block [ord::get_db_block]
    foreach name $broken {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "Broken net $name is not in the design."
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set known [concat $known $broken]
    incr attempt
  }
  rule_spacing 0
}

# GLOBAL ROUTES OF DIODE NETS
# A diode joins its net after the net's global route was made, and the repair builds its estimates
# from global routes, which stop on a pin they miss (RSZ-0074). Each net that gained a diode gets a
# global route again, with the diode's pin away when the router's session starts and back within it.
# The incremental global route removes the detailed routes of those nets, so the detailed route runs
# after it. r19's closing repair stopped on one such net left without a route.
# Diodes that the stage's database already holds have their global routes, so an antenna round
# leaves their nets alone.
set ::routed_diodes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    dict set ::routed_diodes [$inst getName] 1
  }
}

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
# diodes are legalized with every cell of the start locked.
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
    route_diode_nets
    route_changes
    incr rounds
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 987 "The design has unrouted nets after the antenna repair."
  }
}

# LEGALIZATION
# Every cell of the start is locked whenever cells are legalized, so that only cells of the ECO
# move. A cell of the start that the repair sized up stays where it stands, and where the larger
# size does not fit there it gets its size at the start back first.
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
    utl::error FLW 981 "Legalization moved [llength $moved] cells of the start: [lrange $moved 0 9]"
  }
}

# A net whose only change is one or more new antenna diodes.
proc diode_only_change {net} {
  set start_net [$::start_block findNet [$net getName]]
  if {$start_net eq "NULL"} {
    return 0
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![dict exists $::start_cells [$inst getName]]} {
      continue
    }
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  expr {[lsort $pins] eq [net_pins $start_net]}
}

# SCOPE OF THE REPAIR
# The repair may size cells and add cells only on the nets that the ECO touched. Every other net and
# every cell with no pin on a touched net is held by dont_touch while the repair runs. A net that
# gained only a diode is held too, since the diode adds about 1 fF and the net needs no repair.
proc hold_untouched {} {
  set block [ord::get_db_block]
  set free_nets [dict create]
  foreach net [touched_nets $block] {
    if {![diode_only_change $net]} {
      dict set free_nets [$net getName] 1
    }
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
