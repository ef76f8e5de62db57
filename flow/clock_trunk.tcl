# Hook scripts run inside a procedure, so what the procedures below share is global.
global clock_leaves clone_count trunk_nodes trunk_nets segment branch_count branch_nets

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

proc term_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [term_location $term] tx ty
    set x [expr {$x + $tx}]
    set y [expr {$y + $ty}]
  }
  set count [llength $terms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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
# are taken out here, so that the trunk and the tree builder start from bare clock nets.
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

# GATE CLONES
# A gate serves at most 512 sinks. Larger groups are halved across their wider side until they fit,
# and each half gets its own gate beside the original.
set clone_count 0

proc split_sinks {terms} {
  if {[llength $terms] <= 512} {
    return [list $terms]
  }
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_location $term] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set keyed {}
  foreach term $terms {
    lappend keyed [list [lindex [term_location $term] $axis] $term]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set lower {}
  set upper {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend lower [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend upper [lindex $entry 1]
  }
  return [concat [split_sinks $lower] [split_sinks $upper]]
}

proc clone_gate {gate} {
  global clone_count
  set net [output_net $gate]
  set parts [split_sinks [input_loads $net]]
  set gates [list $gate]
  foreach part [lrange $parts 1 end] {
    incr clone_count
    set name "clock_gate_clone_$clone_count"
    set clone [new_cell sg13g2_slgcp_1 $name [$gate getLocation]]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [new_net $name]
    [$clone findITerm GCLK] connect $clone_net
    foreach term $part {
      move_load $term $clone_net
    }
    lappend gates $clone
  }
  return $gates
}

lassign [sink_groups [output_net $core_root]] core_gates core_free core_other
set gates {}
foreach gate $core_gates {
  lappend gates {*}[clone_gate $gate]
}
utl::info FLW 921 "Core clock: [llength $core_gates] gates, $clone_count clones, [llength $core_free] free sinks."

# TAP CLUSTERS
# Taps sit at the centres of k-means clusters of every core register, gated or free.
set points {}
foreach gate $gates {
  foreach term [input_loads [output_net $gate]] {
    lappend points [term_location $term]
  }
}
foreach term $core_free {
  lappend points [term_location $term]
}

set columns 4
set rows 4
set taps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend taps [list \
      [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]]
  }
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

for {set round 0} {$round < 20} {incr round} {
  set sums {}
  foreach tap $taps {
    lappend sums [list 0.0 0.0 0]
  }
  foreach point $points {
    set index [nearest $point $taps]
    lassign [lindex $sums $index] sx sy count
    lset sums $index [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$count + 1}]]
  }
  set moved {}
  foreach tap $taps sum $sums {
    lassign $sum sx sy count
    if {$count > 0} {
      lappend moved [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
    } else {
      lappend moved $tap
    }
  }
  set taps $moved
}

# TRUNK
# buf_16 repeaters run from the test mux output toward the farthest tap, one every 700 um of
# Manhattan length. Every tap hangs off the nearest trunk node.
set root_location [term_location [$core_root findITerm X]]
set far [lindex $taps [nearest $root_location $taps]]
set far_distance 0
foreach tap $taps {
  set distance [manhattan $root_location $tap]
  if {$distance > $far_distance} {
    set far $tap
    set far_distance $distance
  }
}

set segment [expr {700 * $dbu}]
set trunk_steps [expr {max(1, int(ceil(double($far_distance) / $segment)))}]
set trunk_nodes {}
set trunk_nets {}
set driver_net [output_net $core_root]
for {set step 0} {$step <= $trunk_steps} {incr step} {
  set fraction [expr {double($step) / $trunk_steps}]
  set location [list \
    [expr {round([lindex $root_location 0] + $fraction * ([lindex $far 0] - [lindex $root_location 0]))}] \
    [expr {round([lindex $root_location 1] + $fraction * ([lindex $far 1] - [lindex $root_location 1]))}]]
  set driver_net [clock_buffer sg13g2_buf_16 "clock_trunk_$step" $location $driver_net]
  lappend trunk_nodes $location
  lappend trunk_nets $driver_net
}

# RATE SELECT
# The rate select register feeds the leg synchronizers of the rate mux, which run on the inverted
# port clock at the root. From a leaf of the tree its path would start 3 ns late into a half-cycle
# window, so the register is clocked from the first trunk node and placed beside the mux. Hold
# repair pads its few paths into the core.
proc register_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[is_buffer $inst]} {
        return [register_driver [[$inst findITerm A] getNet]]
      }
      if {[$inst findITerm CLK] != "NULL"} {
        return $inst
      }
    }
  }
  return {}
}

set early_registers {}
foreach name [list {u_rate_mux\/leg0_request} {u_rate_mux\/leg1_request}] {
  foreach term [[cell_named $name] getITerms] {
    if {[$term isInputSignal] && [$term getNet] != "NULL"} {
      set register [register_driver [$term getNet]]
      if {$register ne "" && ![string match "u_rate_mux*" [$register getName]]} {
        lappend early_registers $register
      }
    }
  }
}
set early_registers [lsort -unique $early_registers]
if {[llength $early_registers] == 0} {
  utl::error FLW 914 "No register drives the rate mux select."
}
foreach register $early_registers {
  set clock_term [$register findITerm CLK]
  set core_free [lsearch -all -inline -not -exact $core_free $clock_term]
  move_load $clock_term [lindex $trunk_nets 0]
  $register setLocation {*}[[cell_named {u_rate_mux\/merge}] getLocation]
  utl::info FLW 923 "[$register getName] clocked from the first trunk node."
}

# A branch from the nearest trunk node, with a repeater every 700 um; returns the branch's end net.
set branch_count 0
proc branch {location} {
  global trunk_nodes trunk_nets segment branch_count branch_nets
  set index [nearest $location $trunk_nodes]
  set start [lindex $trunk_nodes $index]
  set net [lindex $trunk_nets $index]
  set steps [expr {int(ceil(double([manhattan $start $location]) / $segment)) - 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    incr branch_count
    set fraction [expr {double($step) / ($steps + 1)}]
    set point [list \
      [expr {round([lindex $start 0] + $fraction * ([lindex $location 0] - [lindex $start 0]))}] \
      [expr {round([lindex $start 1] + $fraction * ([lindex $location 1] - [lindex $start 1]))}]]
    set net [clock_buffer sg13g2_buf_16 "clock_branch_$branch_count" $point $net]
    lappend branch_nets $net
  }
  return $net
}

# Loads of one tap, seven to a tap buffer, to keep every clock net within the fanout limit of 8.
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

# GATES AND FREE SINKS AT THE TAPS
set branch_nets {}
set clock_leaves {}
set tap_loads {}
foreach tap $taps {
  lappend tap_loads {}
}

# A gate stands at the centre of its own registers, so that the tree below it starts where its sinks
# are, and takes its clock from the nearest tap.
foreach gate $gates {
  set location [centroid [input_loads [output_net $gate]]]
  set index [nearest $location $taps]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  lset tap_loads $index [concat [lindex $tap_loads $index] [list [$gate findITerm CLK]]]
  lappend clock_leaves [list core [$gate findITerm CLK] [output_net $gate]]
}

set free_by_tap {}
foreach tap $taps {
  lappend free_by_tap {}
}
foreach term $core_free {
  set index [nearest [term_location $term] $taps]
  lset free_by_tap $index [concat [lindex $free_by_tap $index] [list $term]]
}

set tap_index 0
foreach tap $taps free $free_by_tap {
  if {[llength $free] > 0} {
    set leaf_net [new_net "clock_free_$tap_index"]
    foreach term $free {
      move_load $term $leaf_net
    }
    set leaf [new_cell sg13g2_buf_16 "clock_free_$tap_index" $tap]
    [$leaf findITerm X] connect $leaf_net
    lset tap_loads $tap_index [concat [lindex $tap_loads $tap_index] [list [$leaf findITerm A]]]
    lappend clock_leaves [list core [$leaf findITerm A] $leaf_net]
  }
  incr tap_index
}

# The forwarded clock leaves from the tap nearest the mac_clk pin, through a buffer at the pin. The
# port buffer that the flow put on mac_clk goes, since this buffer takes its place. The stream
# budgets allow 40% of a period around the mean arrival, so this leaf is not padded.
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

set tap_index 0
foreach tap $taps loads $tap_loads {
  if {[llength $loads] > 0} {
    tap_buffers "clock_tap_$tap_index" $tap [branch $tap] $loads
  }
  incr tap_index
}

# TEST CLOCK LEGS
# In scan_shift the afe and host registers shift on the core clock through the test leg of their
# muxes, so each test leg has a tap of its own beside its mux.
foreach {name root} [list afe $afe_root host $host_root] {
  set leg [$root findITerm A1]
  set location [term_location $leg]
  tap_buffers "clock_test_$name" $location [branch $location] [list $leg]
  lappend clock_leaves [list test_$name $leg {}]
}

# SIDE DOMAINS
# The afe and host domains get one root buffer at the centre of their registers, driving their
# gates and a buffer for the free sinks.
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
  set location [centroid $sinks]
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
# The trunk and branches take double width and spacing on the upper routing layers.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [concat $trunk_nets $branch_nets $side_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect

# TREE BUILDER
# The builder works only below the taps: on each gated net, each free-sink net and the mac_clk
# buffer. The trunk and taps above them stay as built here.
set leaf_names {}
foreach leaf $clock_leaves {
  set net [lindex $leaf 2]
  if {$net ne ""} {
    lappend leaf_names [$net getName]
  }
}
utl::info FLW 922 "Trunk: $trunk_steps segments, $branch_count branch repeaters, [llength $taps] taps, [llength $leaf_names] leaf nets."
set ::env(CTS_ARGS) [list -clk_nets [join $leaf_names " "] -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets]
