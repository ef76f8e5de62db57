read_db $::env(GATE_ODB)
set block [ord::get_db_block]

# SCAN CHAINS
# Each chain is followed from its scan_in pin through buffers to the next scan input (SCD of a scan
# flop, D of a lockup latch), until no scan input follows and the net reaches a scan_out pin.
proc scan_links {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend inputs $inst
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend inputs $inst
      } elseif {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set report [open $::env(GATE_CHAINS) w]
set order [open $::env(GATE_CHAIN_ORDER) w]
set faults 0
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set flops 0
  set lockups 0
  set end ""
  while {$flops <= $scan_flops} {
    lassign [scan_links $net] inputs ports
    if {[llength $inputs] == 0} {
      set end $ports
      break
    }
    if {[llength $inputs] > 1} {
      puts "FAIL chain $chain forks at net [$net getName]"
      incr faults
      break
    }
    set inst [lindex $inputs 0]
    if {[string match scan_lockup_* [$inst getName]]} {
      incr lockups
    } else {
      incr flops
    }
    puts $order "$chain [$inst getName]"
    set net [[$inst findITerm Q] getNet]
  }
  # The last flop of a chain may also drive a functional output, as host_rdata[8] ends chain 7.
  # The chain must reach its own scan_out and no other chain's.
  set others [lsearch -all -inline -not -exact [lsearch -all -inline -glob $end "scan_out*"] "scan_out\[$chain\]"]
  if {[lsearch -exact $end "scan_out\[$chain\]"] < 0 || [llength $others] > 0} {
    puts "FAIL chain $chain ends at [join $end] after $flops flops"
    incr faults
  } elseif {[llength $end] > 1} {
    puts "chain $chain ends at [join $end] after $flops flops"
  }
  puts $report "chain $chain flops $flops lockups $lockups"
  incr chain
}
close $report
close $order

if {$chain == 0 || $faults > 0} {
  puts "FAIL scan chains: $chain found, $faults faulty"
  exit 1
}
