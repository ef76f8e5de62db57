read_liberty $::env(READBACK_CELL_LIB)
foreach library $::env(READBACK_SRAM_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design geode_rxbb

# WHAT WAS READ
set instances [get_cells *]
set srams {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {[string match RM_IHPSG13_* $master]} {
    dict incr srams $master
  }
}
puts "READ netlist $::env(READBACK_NETLIST), [llength [get_cells -hierarchical *]] instances,\
  [llength [get_nets -hierarchical *]] nets, [llength [get_ports *]] ports"
dict for {master count} $srams {
  puts "READ sram $master $count"
}

read_sdc $::env(READBACK_SDC)
puts "READ sdc $::env(READBACK_SDC), [llength [all_clocks]] clocks:\
  [lsort [lmap clock [all_clocks] {get_name $clock}]]"

read_spef $::env(READBACK_SPEF)
puts "READ spef $::env(READBACK_SPEF)"

# ANNOTATION
# A driver whose net has no load, such as a dummy clock load or an unread input, has nothing to
# annotate and is counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set loaded 0
set unloaded 0
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      puts "MISSING unannotated driver $name is no pin or port of the netlist"
      continue
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set pins [llength [get_pins -quiet -of_objects $net]]
      set loads [expr {$pins + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
      incr loaded
      puts "UNANNOTATED driver $name with $loads loads"
    } else {
      incr unloaded
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
    puts "UNANNOTATED driver $name in part"
  }
}
puts "RESULT unannotated_drivers_with_loads $loaded"
puts "RESULT unannotated_drivers_without_loads $unloaded"
puts "RESULT partially_unannotated_drivers [llength $partial]"

# CHECKS
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops \
  -generated_clocks }
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> unconstrained
puts "RESULT unconstrained_endpoints $unconstrained"
puts $setup_text

# PATHS
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
puts [format "RESULT setup_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "RESULT hold_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "READBACK DONE"
