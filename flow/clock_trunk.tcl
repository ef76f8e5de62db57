# Hook scripts run inside a procedure, so what the procedures below share is global.
global clock_leaves clone_count tree_nets stage_count

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# NETLIST WALKS
proc clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 910 "No cell $name in the libraries."
  }
  return $master
}

proc cell_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 911 "No instance $name in the design."
  }
  return $inst
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  utl::error FLW 912 "Instance [$inst getName] drives no net."
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# Buffers that placement repair put on a clock net, through gates and down to the sinks.
proc clock_buffers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_buffer $inst]} {
      lappend found [$inst getName]
      lappend found {*}[clock_buffers [output_net $inst]]
    } elseif {[is_clock_gate $inst] && [[$term getMTerm] getName] eq "CLK"} {
      lappend found {*}[clock_buffers [output_net $inst]]
    }
  }
  return $found
}

proc input_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# An SRAM's clock pin lies on its bottom edge, so a sink is located by its pin, not by its cell.
proc term_location {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc term_centroid {terms} {
  return [centroid [lmap term $terms { term_location $term }]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point candidates} {
  set best 0
  set best_distance inf
  set index 0
  foreach candidate $candidates {
    set distance [manhattan $point $candidate]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# EDITS
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_cell {master_name name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [clock_master $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_load {term net} {
  $term disconnect
  $term connect $net
}

# A buffer at a location whose input joins the given net; returns its output net.
proc clock_buffer {master_name name location input_net} {
  set inst [new_cell $master_name $name $location]
  set output [new_net $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  return $output
}

# CLEAN-UP
# Placement repair treats the core clock as data behind the mux gates and buffers it. Those buffers
# are taken out here, so that the tree starts from bare clock nets.
set core_root [cell_named {u_test_mux\/merge}]
set afe_root [cell_named {u_afe_clock_mux\/mux}]
set host_root [cell_named {u_host_clock_mux\/mux}]
set repair_buffers {}
foreach root [list [cell_named {u_rate_mux\/merge}] $core_root $afe_root $host_root] {
  lappend repair_buffers {*}[clock_buffers [output_net $root]]
}
set repair_buffers [lsort -unique $repair_buffers]
utl::info FLW 920 "Removing [llength $repair_buffers] buffers from the clock nets."
if {[llength $repair_buffers] > 0} {
  remove_buffers {*}$repair_buffers
}

# MUXES AT THE CLOCK PINS
# Placement spread the mux cells along the south edge, up to 330 um from the clock pins, which put
# 0.08 pF of wire on clk_hi and 0.06 pF between the muxes. The cells of both muxes move beside the pins.
set pin_box [[lindex [[$block findBTerm clk_hi] getBPins] 0] getBBox]
set mux_location [list [$pin_box xMin] [expr {[$core yMin] + 4 * $dbu}]]
foreach inst [$block getInsts] {
  if {[string match {u_rate_mux\/*} [$inst getName]] || [string match {u_test_mux\/*} [$inst getName]]} {
    $inst setLocation {*}$mux_location
    $inst setPlacementStatus PLACED
  }
}

# The rate select register moves beside them too. Its path into the leg synchronizers has half a
# period, and from its placed spot two repeaters and 0.44 ns of wire left it 0.41 ns short in r12.
set select_pin [[cell_named {u_rate_mux\/leg0_request}] findITerm A]
set select_driver [[$select_pin getNet] getFirstOutput]
while {$select_driver ne "NULL" && [is_buffer [$select_driver getInst]]} {
  set select_driver [[[[$select_driver getInst] findITerm A] getNet] getFirstOutput]
}
if {$select_driver eq "NULL" || [[$select_driver getInst] findITerm CLK] eq "NULL"} {
  utl::error FLW 914 "No register drives the rate mux select."
}
[$select_driver getInst] setLocation {*}$mux_location
[$select_driver getInst] setPlacementStatus PLACED

# The select still reaches the first synchronizer of the clk_hi leg through the whole core tree, half
# a period after the edge that launched it, and r23 missed that by 0.73 ns at the slow corner after
# routing. That synchronizer takes its falling edge through twelve buf_2 stages, about 1.2 ns at the
# slow corner, which its full period to the second stage absorbs. The second stage, which drives the
# leg's gate, keeps the bare edge.
set capture_pin [[cell_named {u_rate_mux\/leg0_sync0}] findITerm CLK]
set capture_net [$capture_pin getNet]
for {set stage 0} {$stage < 12} {incr stage} {
  set capture_net [clock_buffer sg13g2_buf_2 "clock_select_capture_$stage" $mux_location $capture_net]
}
move_load $capture_pin $capture_net

# SINK GROUPS
# Each clock gate with its registers is one group; registers, latches and SRAMs on the root net are
# the free sinks.
proc sink_groups {root_net} {
  set gates {}
  set free {}
  set other {}
  foreach term [input_loads $root_net] {
    set inst [$term getInst]
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
      lappend other $term
    } else {
      lappend free $term
    }
  }
  return [list $gates $free $other]
}

lassign [sink_groups [output_net $core_root]] core_gates core_free core_other

# LEAF CLUSTERS
# The core is cut into cells at every macro edge, and cells wider than 400 um or taller than 300 um
# are split again. A cell lies wholly inside a macro or wholly outside, so no cluster straddles an
# SRAM. Cells with few sinks join a neighbour that shares an edge with them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc cut_lines {low high edges span} {
  set lines [list $low $high]
  foreach edge $edges {
    if {$edge > $low && $edge < $high} {
      lappend lines $edge
    }
  }
  set lines [lsort -integer -unique $lines]
  set cuts {}
  foreach start [lrange $lines 0 end-1] end [lrange $lines 1 end] {
    set parts [expr {max(1, int(ceil(double($end - $start) / $span)))}]
    for {set part 0} {$part < $parts} {incr part} {
      lappend cuts [expr {$start + round(double($part) * ($end - $start) / $parts)}]
    }
  }
  lappend cuts $high
  return $cuts
}

proc interval_of {value cuts} {
  for {set index 0} {$index < [llength $cuts] - 2} {incr index} {
    if {$value < [lindex $cuts [expr {$index + 1}]]} {
      return $index
    }
  }
  return [expr {[llength $cuts] - 2}]
}

set x_edges {}
set y_edges {}
foreach box $macro_boxes {
  lappend x_edges [$box xMin] [$box xMax]
  lappend y_edges [$box yMin] [$box yMax]
}
set x_cuts [cut_lines [$core xMin] [$core xMax] $x_edges [expr {400 * $dbu}]]
set y_cuts [cut_lines [$core yMin] [$core yMax] $y_edges [expr {300 * $dbu}]]

set gate_sinks [dict create]
foreach gate $core_gates {
  dict set gate_sinks [$gate getName] [input_loads [output_net $gate]]
}

# Each sink is one entry {term location gate}, gate empty for a free sink.
set cells [dict create]
proc add_sink {term gate} {
  upvar cells cells x_cuts x_cuts y_cuts y_cuts
  set location [term_location $term]
  set key [list [interval_of [lindex $location 0] $x_cuts] [interval_of [lindex $location 1] $y_cuts]]
  dict lappend cells $key [list $term $location $gate]
}
foreach gate $core_gates {
  foreach term [dict get $gate_sinks [$gate getName]] {
    add_sink $term [$gate getName]
  }
}
foreach term $core_free {
  add_sink $term {}
}

# Small cells merge into the smallest neighbour that has sinks, until none is left below 40 sinks or
# none has a neighbour.
set merged 1
while {$merged} {
  set merged 0
  foreach key [lsort [dict keys $cells]] {
    if {![dict exists $cells $key] || [llength [dict get $cells $key]] >= 40} {
      continue
    }
    lassign $key column row
    set target {}
    set target_size inf
    foreach neighbour [list [list [expr {$column - 1}] $row] [list [expr {$column + 1}] $row] \
                            [list $column [expr {$row - 1}]] [list $column [expr {$row + 1}]]] {
      if {[dict exists $cells $neighbour] && [llength [dict get $cells $neighbour]] < $target_size} {
        set target $neighbour
        set target_size [llength [dict get $cells $neighbour]]
      }
    }
    if {$target ne ""} {
      dict set cells $target [concat [dict get $cells $target] [dict get $cells $key]]
      dict unset cells $key
      set merged 1
    }
  }
}

set clusters [dict values $cells]
set taps {}
foreach cluster $clusters {
  lappend taps [centroid [lmap entry $cluster { lindex $entry 1 }]]
}
utl::info FLW 921 "Core clock: [llength $core_gates] gates, [llength $core_free] free sinks, [llength $clusters] leaf clusters."

# GATES AT THE TAPS
# Each gate gets a clone for every 64 of its registers in a cluster. The clone stands at the tap and
# drives one buf_8 beside it, and the tree builder puts two levels of fanout 8 below that buffer, so
# that the wire from the tap to the registers is gated. A group of more than 64 is halved across its
# wider side until each part fits.
proc split_sinks {terms limit} {
  if {[llength $terms] <= $limit} {
    return [list $terms]
  }
  set locations [lmap term $terms { term_location $term }]
  set xs [lsort -integer [lmap location $locations { lindex $location 0 }]]
  set ys [lsort -integer [lmap location $locations { lindex $location 1 }]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap term $terms location $locations { list [lindex $location $axis] $term }]]
  set half [expr {[llength $keyed] / 2}]
  set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set upper [lmap entry [lrange $keyed $half end] { lindex $entry 1 }]
  return [concat [split_sinks $lower $limit] [split_sinks $upper $limit]]
}

set clone_count 0
set clock_leaves {}
set tap_loads {}

proc gate_leaf {gate name location terms} {
  global clock_leaves
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  set gated [output_net $gate]
  set leaf_net [new_net $name]
  foreach term $terms {
    move_load $term $leaf_net
  }
  set buffer [new_cell sg13g2_buf_8 $name $location]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $leaf_net
  lappend clock_leaves [list core [$gate findITerm CLK] $leaf_net]
  return [$gate findITerm CLK]
}

set gate_used [dict create]
set cluster_index 0
foreach cluster $clusters tap $taps {
  set loads {}
  set by_gate [dict create]
  set free {}
  set sram_groups {}
  set free_srams {}
  foreach entry $cluster {
    lassign $entry term location gate
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend sram_groups [list $gate [list $term]]
    } elseif {$gate eq ""} {
      lappend free $term
    } else {
      dict lappend by_gate $gate $term
    }
  }

  # Each SRAM clock pin is a leaf of its own, so that the balance sees and pads it. Beside registers
  # on one leaf it arrived 0.2 ns early, since the builder gives a macro its own short branch.
  set groups {}
  dict for {gate_name terms} $by_gate {
    foreach part [split_sinks $terms 64] {
      lappend groups [list $gate_name $part]
    }
  }
  foreach group $sram_groups {
    lassign $group gate_name terms
    if {$gate_name eq ""} {
      lappend free_srams $terms
    } else {
      lappend groups $group
    }
  }

  foreach group [lsort -index 0 $groups] {
    lassign $group gate_name terms
    set gate [cell_named $gate_name]
    if {![dict exists $gate_used $gate_name]} {
      dict set gate_used $gate_name 1
      set leaf_gate $gate
    } else {
      incr clone_count
      set leaf_gate [new_cell sg13g2_slgcp_1 "clock_gate_clone_$clone_count" $tap]
      foreach pin {CLK GATE SCE} {
        [$leaf_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$leaf_gate findITerm GCLK] connect [new_net "clock_gate_clone_$clone_count"]
    }
    lappend loads [gate_leaf $leaf_gate "clock_leaf_${cluster_index}_[llength $loads]" $tap $terms]
  }

  set part_index 0
  foreach terms [concat [split_sinks $free 64] $free_srams] {
    if {[llength $terms] == 0} {
      continue
    }
    set name "clock_free_${cluster_index}_$part_index"
    set leaf_net [new_net $name]
    foreach term $terms {
      move_load $term $leaf_net
    }
    set leaf [new_cell sg13g2_buf_8 $name $tap]
    [$leaf findITerm X] connect $leaf_net
    lappend loads [$leaf findITerm A]
    lappend clock_leaves [list core [$leaf findITerm A] $leaf_net]
    incr part_index
  }
  lappend tap_loads $loads
  incr cluster_index
}

utl::info FLW 923 "Gate clones: $clone_count."

# FORWARDED CLOCK
# mac_clk leaves from the tap nearest its pin, through a buffer at the pin. The port buffer that the
# flow put on mac_clk goes, since this buffer takes its place. The stream budgets allow 40% of a
# period around the mean arrival, so this leaf is not padded.
set mac_port [$block findBTerm mac_clk]
set mac_pin [[lindex [$mac_port getBPins] 0] getBBox]
set mac_location [list [expr {min([$mac_pin xMin], [$core xMax] - 10 * $dbu)}] [$mac_pin yMin]]
set mac_net [$mac_port getNet]
$mac_port disconnect
if {[$mac_net getName] ne [[output_net $core_root] getName]} {
  set port_buffer [[lindex [$mac_net getITerms] 0] getInst]
  if {[llength [$mac_net getITerms]] != 1 || ![is_buffer $port_buffer]} {
    utl::error FLW 913 "mac_clk is neither on the core clock net nor behind one port buffer."
  }
  odb::dbInst_destroy $port_buffer
  odb::dbNet_destroy $mac_net
}
set mac_output [new_net clock_mac]
$mac_port connect $mac_output
set mac_buffer [new_cell sg13g2_buf_8 clock_mac $mac_location]
[$mac_buffer findITerm X] connect $mac_output
set index [nearest $mac_location $taps]
lset tap_loads $index [concat [lindex $tap_loads $index] [list [$mac_buffer findITerm A]]]

# TAP BUFFERS
# Every tap drives its loads through buf_8 tap buffers of eight loads each, so that each path passes
# the same stages and no clock net exceeds the fanout limit of 8. The gates stand at the tap, so a tap
# buffer drives little wire and no buf_16 is needed there.
set tree_nets {}
set tap_inputs {}
set cluster_index 0
foreach tap $taps loads $tap_loads {
  set tap_net [new_net "clock_tap_$cluster_index"]
  set index 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set net [clock_buffer sg13g2_buf_8 "clock_tap_${cluster_index}_$index" $tap $tap_net]
    foreach term [lrange $loads $first [expr {$first + 7}]] {
      move_load $term $net
    }
    incr index
  }
  lappend tap_inputs $tap_net
  incr cluster_index
}

# DISTRIBUTION TREE
# Three levels of buf_16 carry the clock from the top of the tree to the taps. At each level the taps
# are split four ways by halving along the wider side of their spread twice, so that every tap lies
# three levels down and the arms of a node are alike. Each node stands at the centre of its
# children, and the top node takes as many children as the tap count needs.
set tree_levels 3
set stage_count 0

proc split_groups {indices taps parts} {
  if {$parts <= 1 || [llength $indices] <= 1} {
    return [list $indices]
  }
  set points [lmap index $indices { lindex $taps $index }]
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap index $indices { list [lindex $taps $index $axis] $index }]]
  set lower_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $keyed]) * $lower_parts / $parts)}]
  set cut [expr {max(1, min([llength $keyed] - 1, $cut))}]
  set lower [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] { lindex $entry 1 }]
  set upper [lmap entry [lrange $keyed $cut end] { lindex $entry 1 }]
  return [concat [split_groups $lower $taps $lower_parts] [split_groups $upper $taps [expr {$parts - $lower_parts}]]]
}

# A node is {location children is_tap}; a tap node names its tap index.
proc tree_node {indices taps depth} {
  if {$depth == 0} {
    set index [lindex $indices 0]
    return [list [lindex $taps $index] $index 1]
  }
  set parts [expr {int(ceil(double([llength $indices]) / (4 ** ($depth - 1))))}]
  set children {}
  foreach group [split_groups $indices $taps $parts] {
    lappend children [tree_node $group $taps [expr {$depth - 1}]]
  }
  set location [centroid [lmap child $children { lindex $child 0 }]]
  return [list $location $children 0]
}

# Buffers from the top down; returns the input net of the node's buffer, or the tap net of a tap.
proc build_node {node tap_inputs} {
  global stage_count tree_nets
  lassign $node location children is_tap
  if {$is_tap} {
    return [lindex $tap_inputs $children]
  }
  incr stage_count
  set name "clock_tree_$stage_count"
  set input [new_net $name]
  set buffer [new_cell sg13g2_buf_16 $name $location]
  set output [new_net "${name}_out"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lappend tree_nets $output
  foreach child $children {
    set child_input [build_node $child $tap_inputs]
    foreach term [$child_input getITerms] {
      move_load $term $output
    }
    odb::dbNet_destroy $child_input
  }
  if {[llength [$output getITerms]] > 9} {
    utl::error FLW 915 "Tree node $name drives [expr {[llength [$output getITerms]] - 1}] loads."
  }
  return $input
}

set all_indices {}
for {set index 0} {$index < [llength $taps]} {incr index} {
  lappend all_indices $index
}
set top [tree_node $all_indices $taps $tree_levels]
set top_parts [llength [lindex $top 1]]
if {$top_parts > 8} {
  utl::error FLW 916 "[llength $taps] taps need $top_parts arms at the top of the tree."
}
set top_input [build_node $top $tap_inputs]
set top_location [lindex $top 0]

# TRUNK
# buf_16 repeaters about 1 mm apart carry the clock from the test mux at the southwest corner to the
# top of the tree.
set root_location [term_location [$core_root findITerm Y]]
set segment [expr {1000 * $dbu}]
set trunk_steps [expr {max(1, int(ceil(double([manhattan $root_location $top_location]) / $segment)))}]
set driver_net [output_net $core_root]
set trunk_nets {}
for {set step 0} {$step < $trunk_steps} {incr step} {
  set fraction [expr {double($step) / $trunk_steps}]
  set location [list \
    [expr {round([lindex $root_location 0] + $fraction * ([lindex $top_location 0] - [lindex $root_location 0]))}] \
    [expr {round([lindex $root_location 1] + $fraction * ([lindex $top_location 1] - [lindex $root_location 1]))}]]
  set driver_net [clock_buffer sg13g2_buf_16 "clock_trunk_$step" $location $driver_net]
  lappend tree_nets $driver_net
  lappend trunk_nets $driver_net
}
foreach term [$top_input getITerms] {
  move_load $term $driver_net
}
odb::dbNet_destroy $top_input

# TEST CLOCK LEGS
# In scan_shift the afe and host registers shift on the core clock through the test leg of their
# muxes, behind the side domain's own tree. Each leg therefore takes its clock early, from the first
# trunk node beside the muxes, through a buffer at the leg, and is padded up to the core later.
foreach {name root} [list afe $afe_root host $host_root] {
  set leg [$root findITerm A1]
  set leg_net [clock_buffer sg13g2_buf_16 "clock_test_$name" [term_location $leg] [lindex $trunk_nets 0]]
  move_load $leg $leg_net
  lappend clock_leaves [list test_$name $leg {}]
}

# SIDE DOMAINS
# The afe and host domains get one root buffer at the centre of their registers, driving their
# gates and a buffer for the free sinks, seven loads to a tap buffer.
proc tap_buffers {name location input_net loads} {
  set index 0
  for {set first 0} {$first < [llength $loads]} {incr first 7} {
    set net [clock_buffer sg13g2_buf_16 "${name}_$index" $location $input_net]
    foreach term [lrange $loads $first [expr {$first + 6}]] {
      move_load $term $net
    }
    incr index
  }
}

set side_nets {}
foreach {name root} [list afe $afe_root host $host_root] {
  lassign [sink_groups [output_net $root]] side_gates side_free side_other
  set loads {}
  foreach gate $side_gates {
    lappend loads [$gate findITerm CLK]
  }
  set sinks $side_free
  foreach gate $side_gates {
    lappend sinks {*}[input_loads [output_net $gate]]
  }
  set location [term_centroid $sinks]
  foreach gate $side_gates {
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    lappend clock_leaves [list $name [$gate findITerm CLK] [output_net $gate]]
  }
  if {[llength $side_free] > 0} {
    set leaf_net [new_net "clock_${name}_free"]
    foreach term $side_free {
      move_load $term $leaf_net
    }
    set leaf [new_cell sg13g2_buf_16 "clock_${name}_free" $location]
    [$leaf findITerm X] connect $leaf_net
    lappend loads [$leaf findITerm A]
    lappend clock_leaves [list $name [$leaf findITerm A] $leaf_net]
  }
  set root_net [output_net $root]
  set feed [clock_buffer sg13g2_buf_16 "clock_${name}_root" [term_location [$root findITerm X]] $root_net]
  tap_buffers "clock_${name}_tap" $location $feed $loads
  lappend side_nets $feed
}

# NON-DEFAULT RULE
# The trunk and the distribution tree take double width and spacing on the upper routing layers.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [concat $tree_nets $side_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect

# TREE BUILDER
# The builder works only below the taps: on each gated leaf net, each free-sink net and the mac_clk
# buffer. The trunk, the tree and the taps above them stay as built here.
set leaf_names {}
foreach leaf $clock_leaves {
  set net [lindex $leaf 2]
  if {$net ne ""} {
    lappend leaf_names [$net getName]
  }
}
utl::info FLW 922 "Tree: $trunk_steps trunk segments, $top_parts arms at the top, [llength $taps] taps, [llength $leaf_names] leaf nets."
# The builder's wire repair is left off. It put two repeaters on one arm of the tree and none on the
# others, which the leaves below that arm then paid for. Left to choose, the builder put buf_16 at
# every level, four times the energy of a buf_4 for loads of eight registers, so its buffers are
# named, and its spacing is its own.
set ::env(CTS_ARGS) [list -clk_nets [join $leaf_names " "] -sink_clustering_enable -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8]
