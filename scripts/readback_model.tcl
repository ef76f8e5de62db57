set work $::env(READBACK_WORK)

read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_CELL_LEF)
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_CELL_LIB)
read_liberty $::env(READBACK_LIB)
read_verilog $::env(READBACK_HARNESS)
link_design geode_rxbb_harness

# WHAT WAS READ
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster geode_rxbb]
if {$master eq "NULL"} {
  puts "MISSING lef macro geode_rxbb"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [$mterm getSigType]]
}
puts [format "READ lef macro geode_rxbb %.2f x %.2f um, %d pins" \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [dict size $lef_pins]]

set cells [get_lib_cells -quiet */geode_rxbb]
if {[llength $cells] != 1} {
  puts "MISSING liberty cell geode_rxbb, [llength $cells] found"
  exit 1
}
set cell [lindex $cells 0]
set liberty_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set liberty_pins [$member name] [get_property $member direction]
    }
    $members finish
  } else {
    dict set liberty_pins [$port name] [get_property $port direction]
  }
}
$ports finish
puts "READ liberty [get_full_name $cell], [dict size $liberty_pins] pins"

set netlist_pins {}
foreach bterm [$block getBTerms] {
  dict set netlist_pins [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "READ netlist geode_rxbb_harness, [dict size $netlist_pins] ports"

# PIN MATCH
# Every netlist port needs a LEF pin and a Liberty pin of its direction. The supplies are in the LEF
# and the Liberty only.
dict for {name direction} $netlist_pins {
  if {![dict exists $lef_pins $name]} {
    puts "UNMATCHED netlist port $name has no LEF pin"
  } elseif {[lindex [dict get $lef_pins $name] 0] ne $direction} {
    puts "UNMATCHED $name is $direction in the netlist and [lindex [dict get $lef_pins $name] 0] in the LEF"
  }
  if {![dict exists $liberty_pins $name]} {
    puts "UNMATCHED netlist port $name has no Liberty pin"
  } elseif {[dict get $liberty_pins $name] ne $direction} {
    puts "UNMATCHED $name is $direction in the netlist and [dict get $liberty_pins $name] in the Liberty"
  }
}
dict for {name entry} $lef_pins {
  lassign $entry direction use
  if {$use in {POWER GROUND}} {
    if {![dict exists $liberty_pins $name]} {
      puts "UNMATCHED LEF supply pin $name has no Liberty pin"
    } else {
      puts "NOTE supply $name is $direction $use in the LEF and [dict get $liberty_pins $name] in the Liberty"
    }
  } elseif {![dict exists $netlist_pins $name]} {
    puts "UNMATCHED LEF pin $name is no netlist port"
  }
}
dict for {name direction} $liberty_pins {
  if {![dict exists $lef_pins $name]} {
    puts "UNMATCHED Liberty pin $name has no LEF pin"
  }
}

puts "RESULT pins [dict size $lef_pins] LEF, [dict size $liberty_pins] Liberty, [dict size $netlist_pins] netlist"

# MODE CONSTRAINTS
# The mode's own SDC applies at the harness ports, which carry the block's pin names. Its case analysis
# on pins inside the block is already in the model, and current_design names the block, so those lines
# are left out and counted.
set source [open $::env(READBACK_SDC)]
set harness_sdc $work/harness_[file rootname [file tail $::env(READBACK_LIB)]].sdc
set filtered [open $harness_sdc w]
set skipped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*current_design\s} $line] || [regexp {^\s*set_case_analysis\s.*\[get_pins\s} $line]} {
    incr skipped
    continue
  }
  if {[regexp {\[get_(pins|cells|nets)\s} $line]} {
    puts "UNMATCHED SDC line names an object inside the block: $line"
  }
  puts $filtered $line
}
close $source
close $filtered
puts "READ sdc $::env(READBACK_SDC), $skipped lines left out"
read_sdc $harness_sdc

# CHECKS
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> unconstrained
puts "RESULT unconstrained_endpoints $unconstrained"
puts $setup_text

# PATHS
# A few of the worst paths of each kind, through the model's arcs between the harness ports.
report_checks -path_delay max -group_path_count 2 -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count 2 -fields {slew cap} -digits 3
puts [format "RESULT setup_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "RESULT hold_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "READBACK DONE"
