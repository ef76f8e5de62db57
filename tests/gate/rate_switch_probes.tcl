read_db $::env(GATE_ODB)
set block [ord::get_db_block]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL no instance $name"
    exit 1
  }
  return $inst
}

proc output_pin {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getMTerm] getName]
    }
  }
  puts "FAIL [$inst getName] has no output"
  exit 1
}

proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc verilog_name {name} {
  return "\\[string map {\\ {}} $name] "
}

set meters {}
proc meter {label inst pin} {
  global meters
  set index [llength $meters]
  lappend meters [list "geode_pulse_meter #(.NAME(\"$label\")) meter_$index (.clock(dut.[verilog_name [$inst getName]].$pin), .window(window));" $label]
}

# RATE MUX OUTPUT
set merge [instance {u_rate_mux\/merge}]
meter "u_rate_mux/merge [output_pin $merge]" $merge [output_pin $merge]

# FARTHEST SRAM
set root [instance {u_test_mux\/merge}]
set farthest ""
set longest -1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set distance [manhattan $inst $root]
  if {$distance > $longest} {
    set longest $distance
    set farthest $inst
  }
}
if {$farthest eq ""} {
  puts "FAIL no SRAM in the database"
  exit 1
}
meter "[string map {\\ {}} [$farthest getName]] A_CLK" $farthest A_CLK
puts "farthest SRAM [$farthest getName] at [expr {$longest / 1000.0}] um from u_test_mux/merge"

# ONE FLOP OF EACH TAP
# A flop is traced from its clock pin through buffers, inverters, delay cells and clock gates to the
# tap buffer that feeds it. A free-running flop is preferred, and of those the one farthest from its
# tap buffer.
set chosen {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set net [$term getNet]
  set inversions 0
  set gated 0
  set tap ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set name [$source getName]
    if {[regexp {^clock_tap_(\d+)_\d+$} $name -> tap]} break
    set master [[$source getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set gated 1
      set net [[$source findITerm CLK] getNet]
    } else {
      break
    }
  }
  if {$tap eq "" || $inversions % 2} continue
  set rank [list [expr {!$gated}] [manhattan $inst $source]]
  if {![dict exists $chosen $tap] || [lindex [dict get $chosen $tap] 0] < $rank} {
    dict set chosen $tap [list $rank $inst $gated]
  }
}
if {[dict size $chosen] == 0} {
  puts "FAIL no flop below a tap buffer clock_tap_*"
  exit 1
}
foreach tap [lsort -integer [dict keys $chosen]] {
  lassign [dict get $chosen $tap] rank inst gated
  set kind [expr {$gated ? "gated" : "free"}]
  meter "tap $tap $kind [string map {\\ {}} [$inst getName]] CLK" $inst CLK
}
puts "taps with a probed flop [dict size $chosen]"

# SAMPLE COUNTS
# Database names escape the hierarchy and bus characters, so the registers are matched without them.
set count_bits {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_ring_ctrl/sample_count([0-3])\[(\d+)\]} $name -> channel bit]} {
    dict lappend count_bits "$channel $bit" $inst
  }
}
set counts {}
for {set channel 0} {$channel < 4} {incr channel} {
  set bits {}
  for {set bit 23} {$bit >= 0} {incr bit -1} {
    if {![dict exists $count_bits "$channel $bit"] || [llength [dict get $count_bits "$channel $bit"]] != 1} {
      puts "FAIL no single register for bit $bit of sample_count$channel"
      exit 1
    }
    set inst [lindex [dict get $count_bits "$channel $bit"] 0]
    lappend bits "dut.[verilog_name [$inst getName]].Q"
  }
  lappend counts "wire \[23:0\] ring_count_$channel = {[join $bits {, }]};"
}

set output [open $::env(GATE_PROBES) w]
foreach entry $meters {
  puts $output [lindex $entry 0]
}
foreach line $counts {
  puts $output $line
}
puts $output "task automatic report_probes();"
for {set index 0} {$index < [llength $meters]} {incr index} {
  puts $output "  meter_$index.report();"
}
puts $output "endtask"
close $output
puts "probes [llength $meters]"
