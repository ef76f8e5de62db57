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
