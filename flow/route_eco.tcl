# CLOSING ECO
# Timing and electrical repair on the extracted parasitics runs here, in the router's own session. A
# new router session on a routed database reads its own routes back with diagonal segments at
# off-grid pins (DRT-1010) and shorts against them, so the router gets the changed nets while it
# still holds the routes it made. No net may be renamed here, since the router then reads the
# renamed net's routes back as in a new session and stops the same way.
set block [ord::get_db_block]

# Nets that the repair changes are estimated from their global routes, all others are extracted.
source $::env(GEODE_FLOW_SCRIPTS)/eco_parasitics.tcl
estimate_parasitics -global_routing
read_extracted 5_2_route_unrepaired
report_closure routed

# NEED FOR A REPAIR
# The router's pass over repaired nets left minimum-area and Metal2 spacing items in r13 that the
# database before it did not have. The repair runs only where the routed design needs it: a setup or
# hold miss in func_hi or scan_shift, a slew, capacitance or fanout miss, or a clock pin over 120 ps.
# The timer's fanout count stops this session with a segmentation fault (sta::CheckFanouts), so
# signal nets with more than the kit's 8 loads are counted in the database.
proc closure_misses {} {
  set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0}]
  incr misses [sta::max_slew_violation_count]
  incr misses [sta::max_capacitance_violation_count]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr misses
    }
  }
  return $misses
}
# With both corners loaded, mac_clk, generated at a combinational output, takes the slow corner's
# latency at the fast corner too. The MAC outputs then show hold misses of about 1.2 ns that sign-off,
# one corner at a time, does not see, so their hold is left out of this session only.
proc read_func_constraints {} {
  read_sdc $::env(GEODE_CONSTRAINTS)/flow_func.sdc
  set_false_path -hold -to [get_ports {mac_valid mac_data[*] mac_chan[*] mac_first mac_last mac_error}]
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

set misses [all_misses]
if {$misses == 0} {
  utl::info FLW 966 "The routed design meets timing and the electrical limits, so no repair runs."
  return
}

# Net signatures show afterwards which nets were rewired.
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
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

# Every cell that kept the master it had at the start of the round is locked, so that only the new
# and resized cells move.
proc legalize_changes { masters } {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $changed
}

# ROUNDS
# A round repairs on the extracted parasitics and routes its changes, and the next round starts from
# the extraction of that result. In r14 a single round left one miss, a fanout buffer whose net the
# round had made (0.98 ns at u_vit/pm_ram/memory/A_DIN[59] against 0.595 ns), so up to three run.
set leaf_index 0
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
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
  global_route -start_incremental

  # REPAIR
  # Buffer removal and pin swapping are left out. Both rewire nets between cells that stay in place.
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose

  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -skip_pin_swap -verbose

  # HOLD IN SCAN_SHIFT
  # The shift paths of the port sides and the FIFO synchronizers exist only in scan_shift, whose hold
  # the tree stage repaired on placement parasitics. The residue on the routed design is repaired in the
  # same view, and func_hi then checks setup again.
  read_sdc $::env(GEODE_CONSTRAINTS)/flow_shift.sdc
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -skip_pin_swap -verbose
  read_func_constraints
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose

  # CLOCK LEAVES
  # Some leaf buffers of the tree stand across an SRAM from their registers, where the centre of their
  # cluster fell inside the macro, and their nets run round it (0.44 pF and 461 ps of slew at the
  # typical corner on one net of r08, 37 nets over 120 ps at the slow corner, most of them in u_acq).
  # The sinks of a net that see more than 120 ps at the slow corner get a buffer of the tree's kind at
  # their centre. This comes after the repair, which stops on the edited clock nets (EST-0104).
  set far_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.120} {
      dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set far_nets 0
  dict for {name sinks} $far_sinks {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      lassign [sta::pin_location $sink] sink_x sink_y
      set x [expr {$x + $sink_x * 1e6 / [llength $sinks]}]
      set y [expr {$y + $sink_y * 1e6 / [llength $sinks]}]
    }
    # The buffer is made in the database, since insert_buffer stops on a division by zero while it
    # places the new cell (dpl::Opendp::pointOffMacro) in this session.
    set tree_net [sta::sta_to_db_net [get_nets $name]]
    set leaf [odb::dbInst_create $block $leaf_master clock_sink_buffer_$leaf_index]
    set leaf_net [odb::dbNet_create $block clock_sink_net_$leaf_index]
    $leaf_net setSigType CLOCK
    foreach sink $sinks {
      set iterm [sta::sta_to_db_pin $sink]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $tree_net
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $leaf setPlacementStatus PLACED
    incr leaf_index
    incr far_nets
  }
  global_connect
  utl::info FLW 965 "Buffered the far sinks of $far_nets clock nets."

  # LEGALIZATION OF NEW AND RESIZED CELLS
  # A buffer that the repair adds is checked on the net it made only where it first stood. Legalized,
  # it can land on the far side of an SRAM from its loads, so the electrical repair runs once more on
  # the legal positions and its changes are legalized again.
  legalize_changes $masters
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set changed [legalize_changes $masters]
  check_placement -verbose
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

  # The incremental route may leave a few gcells over capacity beside the changed cells. In r24 it
  # stopped the stage there (GRT-0116) after a round of 127 cells, with every other net detail routed.
  # The detailed router settles such local overflow on its own tracks, and the routed-design check
  # and the sign-off DRC judge the result, so the round goes on. A round that ends over capacity logs
  # GRT-0115. Its report is written only later in the session, from the name kept in the variable,
  # so it is not read here. In r26 each round's report held the one gcell of the first global route's.
  set congestion_report $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report

  # DETAILED ROUTING OF THE CHANGES
  detailed_route {*}$::all_args

  # Rerouted long nets can break the antenna rule again, so repair and route up to three times.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_rounds
  }

  read_extracted 5_2_route_repaired_$round
  report_closure eco_$round
  set misses [all_misses]
}

if {$misses > 0} {
  utl::warn FLW 968 "$misses misses remain after the closing repair."
}
