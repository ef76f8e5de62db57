# SCAN FLOPS
# Every flop is swapped for its scan twin at the floorplan, ahead of the grid and the placement. The
# clock mux legs and the synchronizer stages stay plain flops: the legs define the modes, and a scan
# path into a synchronizer's first stage would defeat the crossing.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set scan_flop_with_qn [$db findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# KEPT FLOPS
# A synchronizer is a stage0 flop whose output feeds only the next flop on the same clock. Synthesis
# names that second flop after the synchronizer's output net, so it is found by connection.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*/leg[01]_sync[01]} $name]} {
    dict set kept $name "clock mux leg"
  }
  if {![regexp {/stage0(\$.*)?$} $name]} continue
  set output [pin_net $inst Q]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$output getBTerms]] != 0} continue
  set second [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [pin_net $second CLK] == [pin_net $inst CLK]} {
    dict set kept $name "synchronizer first stage"
    dict set kept [$second getName] "synchronizer second stage"
  }
}

# REPLACEMENT
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]] && ![dict exists $kept [$inst getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    set net [pin_net $inst $pin]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  set master [expr {[dict exists $nets Q_N] ? $scan_flop_with_qn : $scan_flop}]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
}

utl::report "Scan replacement: [llength $flops] flops replaced, [dict size $kept] kept as plain flops"
set report [open $::env(REPORTS_DIR)/2_1_scan_kept.rpt w]
dict for {name reason} $kept {
  puts $report "$name $reason"
}
close $report
