# SCAN CHAINS
# The scan flops are stitched by their places after the first global placement into balanced chains,
# from scan_in to scan_out. Flops are ordered by clock root, then along rows of the core that are
# walked in alternate directions, and the order is cut into equal chains.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(GEODE_SCAN_CHAINS)

# The root of a flop's clock is found through clock gates, buffers and inverters.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return [$source getName]
    }
  }
}

# FLOPS BY CLOCK ROOT
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / (4 * $chain_count)}]
set roots {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {int(($y - [$core yMin]) / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend roots [clock_root $inst] [list $band $along [$inst getName] $inst]
}

set sizes {}
dict for {root entries} $roots {
  lappend sizes [list [llength $entries] $root]
}
# The largest root, the core clock, goes second, so that every change of root in a chain is a crossing
# with the core clock, which the SDC bounds in every mode.
set ranked [lsort -integer -decreasing -index 0 [lsort -index 1 $sizes]]
set ranked [concat [lrange $ranked 1 1] [lrange $ranked 0 0] [lrange $ranked 2 end]]
set order {}
foreach size $ranked {
  set root [lindex $size 1]
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 [dict get $roots $root]]]] {
    lappend order [list $root [lindex $entry 3]]
  }
}

# LOCKUP LATCHES
# Where a chain passes from one clock root to another, a latch that is open while the launching
# clock is low holds the bit across the skew between the two trees.
proc lockup {previous net number} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$number]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_${number}_tie]
  set tie_net [odb::dbNet_create $block scan_lockup_${number}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
  set latched [odb::dbNet_create $block scan_lockup_${number}_q]
  [$latch findITerm Q] connect $latched
  foreach cell [list $latch $tie] {
    $cell setLocation {*}[$previous getLocation]
    $cell setPlacementStatus PLACED
  }
  return $latched
}

# STITCHING
set total [llength $order]
set lockups 0
set report [open $::env(REPORTS_DIR)/3_1_scan_chains.rpt w]
foreach size $ranked {
  puts $report [format "root %s flops %d" [lindex $size 1] [lindex $size 0]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  set previous_root ""
  set previous ""
  set chain_lockups 0
  for {set index $first} {$index <= $last} {incr index} {
    lassign [lindex $order $index] root inst
    if {$previous ne "" && $root ne $previous_root} {
      incr lockups
      incr chain_lockups
      set net [lockup $previous $net $lockups]
    }
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    set previous $inst
    set previous_root $root
  }

  # The tied-off scan output is driven by the chain's last flop from now on.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {[$tied getBTerms] eq "" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts $report [format "chain %d length %d lockups %d first %s last %s" $chain \
    [expr {$last - $first + 1}] $chain_lockups [[lindex $order $first 1] getName] [[lindex $order $last 1] getName]]
}
close $report

global_connect
utl::report "Scan stitching: $total flops in $chain_count chains, $lockups lockup latches"
