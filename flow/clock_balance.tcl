global clock_leaves core_pin_offset

# WIRE MODEL
# The trunk and the tree are routed on Metal4 and Metal5, so the estimate uses that layer.
set_wire_rc -clock -layer Metal4

# ARRIVALS
# A sink's clock arrival is read off the launch side of its worst path at the slow corner. The
# tree builder balances each leaf net on its own, so four sinks give a leaf's arrival.
proc display_name {term} {
  return "[string map {\\/ /} [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc report_name {term} {
  return [string map {\\\[ \[ \\\] \]} [display_name $term]]
}

proc launch_arrival {term} {
  set pins [get_pins -quiet [display_name $term]]
  set name [report_name $term]
  if {[llength $pins] != 1} {
    return {}
  }
  sta::redirect_string_begin
  report_checks -from $pins -path_delay max -corner slow -format full_clock_expanded -digits 4
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin] && $pin eq $name} {
      return $time
    }
  }
  return {}
}

# Pads behind a side domain's gate stand on the leaf's own net, so the walk passes through them too.
# It stopped at the first pad in r23, which read the afe leaves at their pads and padded them 48
# stages deep, 0.7 ns after the core in scan_shift.
proc leaf_sinks {net} {
  set sinks {}
  foreach term [input_loads $net] {
    set inst [$term getInst]
    if {[is_buffer $inst] && ([string match "clkbuf*" [$inst getName]] || [string match "clock_pad_*" [$inst getName]])} {
      lappend sinks {*}[leaf_sinks [output_net $inst]]
    } elseif {![string match "clkload*" [$inst getName]]} {
      lappend sinks $term
    }
  }
  return $sinks
}

# Leaves are compared by the timer's pin arrival, which is quick enough for every leaf. That figure
# carries an offset of its own, the same for every pin of one clock, so the core's offset is taken
# once from a register whose launch arrival is known and removed. The afe and host registers talk to
# the core only across synchronized crossings, so their figures keep the offset.
proc pin_arrival {term} {
  return [get_property [get_pins [display_name $term]] arrival_max_rise]
}

proc core_offset {} {
  global clock_leaves
  foreach leaf $clock_leaves {
    lassign $leaf domain term net
    if {$domain ne "core" || $net eq ""} {
      continue
    }
    foreach sink [leaf_sinks $net] {
      set time [launch_arrival $sink]
      if {$time ne ""} {
        return [expr {[pin_arrival $sink] - $time}]
      }
    }
  }
  utl::error FLW 935 "No timed core register."
}

proc leaf_arrival {net domain} {
  global core_pin_offset
  set sinks [leaf_sinks $net]
  set step [expr {max(1, [llength $sinks] / 4)}]
  set found {}
  for {set index 0} {$index < [llength $sinks] && [llength $found] < 4} {incr index $step} {
    set time [pin_arrival [lindex $sinks $index]]
    if {$time ne ""} {
      lappend found $time
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 931 "No timed sink on clock leaf [$net getName]."
  }
  set sum 0.0
  foreach time $found {
    set sum [expr {$sum + $time}]
  }
  set arrival [expr {$sum / [llength $found]}]
  if {$domain eq "core"} {
    set arrival [expr {$arrival - $core_pin_offset}]
  }
  return $arrival
}

# PADDING
# A leaf that arrives early gets buf_2 stages at its leaf cell: behind the gate on a gated leaf, so
# that the pads toggle only while the gate is open, and in front of the buffer on a free leaf.
set pad_count 0

proc pad_leaf {term stages} {
  global pad_count
  set inst [$term getInst]
  if {[is_clock_gate $inst]} {
    set loads [input_loads [output_net $inst]]
    if {[llength $loads] != 1} {
      utl::error FLW 937 "Clock gate [$inst getName] drives [llength $loads] loads, not its leaf alone."
    }
    set term [lindex $loads 0]
  }
  set location [[$term getInst] getLocation]
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr pad_count
    set name "clock_pad_$pad_count"
    set output [clock_buffer sg13g2_buf_2 $name $location [$term getNet]]
    move_load $term $output
  }
}

proc leaf_arrivals {domain} {
  global clock_leaves
  set arrivals {}
  foreach leaf $clock_leaves {
    lassign $leaf leaf_domain term net
    if {$leaf_domain eq $domain} {
      lappend arrivals [list $term [leaf_arrival $net $domain]]
    }
  }
  return $arrivals
}

# A leaf is padded up to the target, or up to the latest leaf where no target is given. A leaf later
# than the target keeps its arrival.
proc balance {domain stage_delay {target {}}} {
  estimate_parasitics -placement
  set arrivals [leaf_arrivals $domain]
  if {$target eq ""} {
    set target 0.0
    foreach entry $arrivals {
      set target [expr {max($target, [lindex $entry 1])}]
    }
  }
  set stages 0
  set late 0
  foreach entry $arrivals {
    lassign $entry term arrival
    set count [expr {int(floor(($target - $arrival) / $stage_delay + 0.3))}]
    if {$count > 0} {
      pad_leaf $term $count
      incr stages $count
    }
    if {$arrival > $target} {
      incr late
    }
  }
  utl::info FLW 932 "Clock $domain: target $target ns, $stages pad stages added, $late leaves later."
  return $target
}

proc spread {domain} {
  set arrivals [lsort -real -index 1 [leaf_arrivals $domain]]
  set times [lmap entry $arrivals { lindex $entry 1 }]
  set first [[lindex $arrivals 0 0] getInst]
  set last [[lindex $arrivals end 0] getInst]
  utl::info FLW 933 "Clock $domain: leaves from [lindex $times 0] ns ([$first getName]) to [lindex $times end] ns ([$last getName])."
  return $times
}

# LEAF FANOUT
# The tree builder left up to 16 loads on the first buffer of some leaf nets, against the kit's
# fanout of 8. Such loads are split by position into groups of at most eight, each behind a buf_8
# of its own, so that every load of the net keeps the same number of stages.
set crowded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "clkbuf_*" [$inst getName]] && [is_buffer $inst]
      && [llength [input_loads [output_net $inst]]] > 8} {
    lappend crowded $inst
  }
}
set split_count 0
foreach inst $crowded {
  set net [output_net $inst]
  set loads [input_loads $net]
  set xs [lmap term $loads { lindex [term_location $term] 0 }]
  set ys [lmap term $loads { lindex [term_location $term] 1 }]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keys [expr {$x_span >= $y_span ? $xs : $ys}]
  set order [lsort -real -index 1 [lmap term $loads key $keys { list $term $key }]]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $order [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lindex $entry 0
    }]
    set output [clock_buffer sg13g2_buf_8 "clkbuf_split_$split_count" [term_centroid $members] $net]
    foreach term $members {
      move_load $term $output
    }
    incr split_count
  }
}
utl::info FLW 936 "Split [llength $crowded] crowded tree buffers behind $split_count new buffers."

# LEAF BUFFERS BESIDE THEIR GATES
# The tree builder moves a leaf net's buffer toward its registers, which left the single-strength
# gate driving up to 330 um of wire. Each leaf buffer moves back beside its gate at the tap, so that
# the longer wire is driven behind the gate, where it toggles only while the gate is open. In 1.1 the
# gates moved to their buffers instead, and the ungated tap buffers drove 34 mm of wire to them (r21).
foreach leaf $clock_leaves {
  lassign $leaf domain term net
  set gate [$term getInst]
  if {$domain ne "core" || ![is_clock_gate $gate]} {
    continue
  }
  set buffer [[$net getFirstOutput] getInst]
  $buffer setLocation {*}[$gate getLocation]
}
detailed_placement

estimate_parasitics -placement
set core_pin_offset [core_offset]

# CORE AND SIDE DOMAINS
# Two rounds, the first counting 0.15 ns a stage and the second the measured remainder. The core is
# balanced to a fixed target at the slow corner on placement parasitics, the side domains to their
# latest leaf.
set core_target $::env(GEODE_CLOCK_TARGET)
foreach domain {core afe host} {
  set target {}
  if {$domain eq "core"} {
    set target $core_target
  }
  spread $domain
  balance $domain 0.15 $target
  detailed_placement
  balance $domain 0.12 $target
  detailed_placement
  spread $domain
}

# TEST LEGS
# In scan_shift the afe and host registers follow the core clock through the test leg of their
# mux. The legs are balanced in the flow's own view of scan_shift, where the core and both sides run
# on scan_clk, so that every arrival comes from one clock and needs no offset. Each side's registers
# are padded until the middle of their spread meets the middle of the core's. In r23 the legs were
# balanced from func_hi figures, which put the afe side 0.25 ns early and the host side 0.13 ns late in
# scan_shift at the slow corner.
proc shift_spread {domain} {
  global clock_leaves
  set times {}
  foreach leaf $clock_leaves {
    lassign $leaf leaf_domain term net
    if {$leaf_domain ne $domain} {
      continue
    }
    set sinks [leaf_sinks $net]
    set step [expr {$domain eq "core" ? max(1, [llength $sinks] / 4) : 1}]
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
      set time [pin_arrival [lindex $sinks $index]]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 938 "No timed $domain sink in the scan_shift view."
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc shift_middle {domain} {
  lassign [shift_spread $domain] earliest latest
  utl::info FLW 939 "Shift view, $domain: [format {%.3f to %.3f ns} $earliest $latest]."
  return [expr {($earliest + $latest) / 2}]
}

read_sdc $::env(GEODE_CONSTRAINTS)/flow_shift.sdc
estimate_parasitics -placement
set core_middle [shift_middle core]
foreach {domain mux} [list afe {u_afe_clock_mux\/mux} host {u_host_clock_mux\/mux}] {
  set side_middle [shift_middle $domain]
  set count [expr {int(floor(($core_middle - $side_middle) / 0.10 + 0.5))}]
  utl::info FLW 934 "Test leg $domain: registers [format %.3f [expr {$side_middle - $core_middle}]] ns from the core in shift, $count pad stages."
  if {$count > 0} {
    pad_leaf [[cell_named $mux] findITerm A1] $count
  }
}
detailed_placement
estimate_parasitics -placement
foreach domain {core afe host} {
  shift_middle $domain
}
read_sdc $::env(GEODE_CONSTRAINTS)/flow_func.sdc
