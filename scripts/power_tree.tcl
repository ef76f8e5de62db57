read_liberty $::env(POWER_TREE_LIBERTY)
read_db $::env(POWER_TREE_ODB)

set block [ord::get_db_block]
set out [open $::env(POWER_TREE_OUT).new w]
fconfigure $out -buffersize 1000000

# The power reports name objects without the database's escapes, so the dump drops them too.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# CELLS
# Each master gives its kind in the database, and each Liberty cell its pins and timing arcs.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  puts $out [join [list master $name [$master getType]] \t]
  set cell [get_lib_cells -quiet */$name]

  # The SRAM Liberty is not read, so a macro's pins come from its LEF.
  if {$cell eq ""} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        puts $out [join [list pin $name [$mterm getName] [string tolower [$mterm getIoType]]] \t]
      }
    }
    continue
  }
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    puts $out [join [list port $name [$port name] [sta::liberty_port_direction $port] [$port function]] \t]
  }
  $ports finish
  foreach arc [$cell timing_arc_sets] {
    puts $out [join [list arc $name [[$arc from] name] [[$arc to] name] [$arc role]] \t]
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name {}
  if {$net ne "NULL"} {
    set net_name [plain [$net getName]]
  }
  puts $out [join [list pad [plain [$bterm getName]] [$bterm getIoType] $net_name] \t]
}

# INSTANCES
# One line each: name, master, then pin and net pairs for the signal pins that have a net.
set count 0
foreach inst [$block getInsts] {
  set line [list inst [plain [$inst getName]] [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    lappend line [[$term getMTerm] getName] [plain [$net getName]]
  }
  puts $out [join $line \t]
  incr count
}
puts $out "end\t$count"
close $out
file rename -force $::env(POWER_TREE_OUT).new $::env(POWER_TREE_OUT)
utl::info FLW 996 "Netlist of $count instances written to $::env(POWER_TREE_OUT)."
