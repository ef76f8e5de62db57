read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# NET NAMES
# Before routing a database still has nets named like cells, and the core clock net keeps the name
# of the port mac_clk, although the port hangs on its own buffer. Verilog takes the first for a
# clash and the second for the port itself, so both are renamed here in memory, the first as the
# routing stage renames them. The database file is left as it is.
source [file dirname [info script]]/../net_names.tcl
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name "[$bterm getName]_internal"
    if {[$block findNet $name] ne "NULL"} { error "a net named $name exists already" }
    $net rename $name
    puts "renamed the internal net [$bterm getName] to $name"
  }
}

# PHYSICAL CELLS
# Fill, tap, decap and antenna cells carry no function and stay out of the simulation. Each such
# cell is recognized by its LEF class or by having supply pins alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set type [$master getType]
    if {$signals == 0 || $type in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr removed $master
  }
}
dict for {master count} $removed {
  puts "removed $count $master"
}

write_verilog -remove_cells $physical $::env(POWER_NETLIST)

# PIN TO NET MAP
# Antenna cells stay in the map, since their pins load traced nets in the power analysis. Names are
# written without the backslashes that the database puts before brackets, as the trace has them.
set pins [open $::env(POWER_PINS) w]
puts $pins "instance\tpin\tnet\tdirection"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$bterm getName]]
  puts $pins "\t$name\t$name\t[string tolower [$bterm getIoType]]"
}
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $pins "$name\t[[$iterm getMTerm] getName]\t[string map {\\ {}} [$net getName]]\t[string tolower [$iterm getIoType]]"
    incr count
  }
}
close $pins
puts "pins $count"
