read_db $::env(GATE_ODB)
set block [ord::get_db_block]

set root [$block findInst {u_test_mux\/merge}]
if {$root eq "NULL"} {
  puts "FAIL no instance u_test_mux/merge"
  exit 1
}
lassign [$root getLocation] root_x root_y

# A flop on the free-running core clock is reached from the test mux through buffers and an even
# number of inverters. The probe is the one farthest from the mux.
set probe ""
set longest -1
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  if {$net eq "NULL" || $driver eq "NULL" || $source ne $root || $inversions % 2} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  if {$distance > $longest} {
    set longest $distance
    set probe [string map {\\ {}} [$inst getName]]
  }
}
if {$probe eq ""} {
  puts "FAIL no flop on the free-running core clock"
  exit 1
}

set output [open $::env(GATE_PROBE) w]
puts $output $probe
close $output
puts "probe $probe at [expr {$longest / 1000.0}] um from u_test_mux/merge"
