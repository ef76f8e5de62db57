# START DATABASE
read_db $::env(ECO_START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL AND LOCKS
# Fill leaves the rows, since the fill stage places it again, and every other cell is locked so that
# legalization can move only the new cells.
set fill_count 0
set placed {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
utl::info FLW 900 "Removed $fill_count fill cells and locked [llength [$block getInsts]] cells."

# EXPECTED CELLS AND NETS
# Each edit names the cells and nets of the start that it changes. The stage stops when one of them
# is not there, has another master, or is not on the expected net, since the edit then no longer
# mends the miss that it was written for.
proc find_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "Cell $name is not in the start."
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 902 "Cell $name is [[$inst getMaster] getName], not $master."
  }
  return $inst
}

proc find_pin {cell pin net_name} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "Cell $cell is not in the start."
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    utl::error FLW 903 "Pin $cell/$pin is not on net $net_name."
  }
  return $iterm
}

# A new cell stands at a site given in microns, and keeps it unless legalization finds it taken.
proc new_cell {master_name name x y orient} {
  global db block dbu
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 904 "Master $master_name is not in the libraries."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A buffer or delay cell on a net before one load pin, which moves to the cell's own net.
proc insert_before {master_name name net_name cell pin x y orient} {
  global block
  set iterm [find_pin $cell $pin $net_name]
  set inst [new_cell $master_name $name $x $y $orient]
  set net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect [$block findNet $net_name]
  utl::info FLW 905 "Added $name ($master_name) on net $net_name before $cell/$pin."
}

# SETUP AT U_DEROT
# The sg13g2_xnor2_1 _146414_ drove wire42365, a buf_8 about 380 um away, over 0.078 pF of wire in
# the nominal extraction, on the -0.438 ns path to u_derot/branch1/x[1][18]. A buf_8 beside the gate
# takes that wire.
find_cell _146414_ sg13g2_xnor2_1
find_cell wire42365 sg13g2_buf_8
insert_before sg13g2_buf_8 closing_setup_buffer _069014_ wire42365 A 1289.28 1058.40 MX

# SLEW AT FFT_BANK0
# The sg13g2_o21ai_1 _202931_ drives A_ADDR[4] of the FFT's first bank with 0.624 ns of slew at the
# slow corner. A buf_4 one row above it drives the pin.
find_cell _202931_ sg13g2_o21ai_1
insert_before sg13g2_buf_4 closing_slew_buffer _123184_ {u_fft\/fft_bank0\/memory} A_ADDR\[4\] 285.12 737.10 R0

# HOLD AT TWO SCAN INPUTS
# The scan data inputs of sample_data[56] and write_binary[1] missed hold at the fast corner in every
# mode, by 0.057 ns and 0.003 ns. A delay cell one row above each flop delays its SCD.
find_cell {u_afe_fifo\/sample_data\[56\]$_DFF_P_} sg13g2_sdfrbpq_1
insert_before sg13g2_dlygate4sd3_1 closing_hold_delay_0 _134323_ {u_afe_fifo\/sample_data\[56\]$_DFF_P_} SCD \
  1040.64 1598.94 R0
find_cell {u_afe_fifo\/write_binary\[1\]$_DFFE_PN0P_} sg13g2_sdfrbpq_1
insert_before sg13g2_dlygate4sd3_1 closing_hold_delay_1 _138462_ {u_afe_fifo\/write_binary\[1\]$_DFFE_PN0P_} SCD \
  402.72 1591.38 R0

# CLOCK SLEW AT THE AFE FIFO
# clock_sink_buffer_4 stands 600 um from two of its sinks, write_gray[2] and write_binary[1], whose
# clock pins saw 154.8 ps at the typical corner. Each moves to a free-running afe leaf buffer about
# 250 um away.
proc move_clock {cell net_name from_net} {
  set iterm [find_pin $cell CLK $from_net]
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 906 "Net $net_name is not in the start."
  }
  $iterm disconnect
  $iterm connect $net
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      utl::info FLW 916 "$cell clocked from [[$driver getInst] getName]."
    }
  }
}

find_cell clkbuf_3_4__f_clock_afe_free sg13g2_buf_8
find_cell clkbuf_3_5__f_clock_afe_free sg13g2_buf_8
move_clock {u_afe_fifo\/write_binary\[1\]$_DFFE_PN0P_} clknet_3_5__leaf_clock_afe_free clock_sink_net_4
move_clock {u_afe_fifo\/write_gray\[2\]$_DFFE_PN0P_} clknet_3_4__leaf_clock_afe_free clock_sink_net_4

# Four diodes beside the two flops guarded their wire, and move with them to the leaf nets. Left on
# clock_sink_net_4, they would keep its 600 um branch to this corner, and its other sinks' slew with it.
proc move_diode {cell net_name from_net} {
  find_cell $cell sg13g2_antennanp
  set iterm [find_pin $cell A $from_net]
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet $net_name]
}

move_diode ANTENNA_312 clknet_3_5__leaf_clock_afe_free clock_sink_net_4
move_diode ANTENNA_314 clknet_3_5__leaf_clock_afe_free clock_sink_net_4
move_diode ANTENNA_313 clknet_3_4__leaf_clock_afe_free clock_sink_net_4
move_diode ANTENNA_315 clknet_3_4__leaf_clock_afe_free clock_sink_net_4

# CLOCK TAP 27
# clock_tap_27_0 hung on clock_tree_16, whose wire to it ran some 1,600 um round chest_ram and ring2
# and made the latest insertion and the skew at the slow corner. It now hangs on clock_tree_24, whose
# wire runs some 450 um to it. Two buf_2 pads beside the tap keep its sinks from arriving early on
# the shorter path.
find_cell clock_tap_27_0 sg13g2_buf_8
find_cell clock_tree_24 sg13g2_buf_16
find_cell ANTENNA_115 sg13g2_antennanp
set tap_pin [find_pin clock_tap_27_0 A clock_tree_16_out]
set diode_pin [find_pin ANTENNA_115 A clock_tree_16_out]
set trunk_net [$block findNet clock_tree_24_out]

# The diode beside the tap guarded the long wire to it, and moves with that wire, which now ends at
# the first pad.
$diode_pin disconnect
$diode_pin connect $trunk_net

set first_pad [new_cell sg13g2_buf_2 closing_tap_pad_0 1152.48 1534.68 MX]
set first_net [odb::dbNet_create $block closing_tap_pad_0_net]
set second_pad [new_cell sg13g2_buf_2 closing_tap_pad_1 1150.56 1557.36 MX]
set second_net [odb::dbNet_create $block closing_tap_pad_1_net]
$first_net setSigType CLOCK
$second_net setSigType CLOCK
[$first_pad findITerm A] connect $trunk_net
[$first_pad findITerm X] connect $first_net
[$second_pad findITerm A] connect $first_net
[$second_pad findITerm X] connect $second_net
$tap_pin disconnect
$tap_pin connect $second_net
utl::info FLW 915 "clock_tap_27_0 hangs on clock_tree_24 through closing_tap_pad_0 and closing_tap_pad_1."

# DIODES AT TWO GATES
# On the full flow's final GDS, the strict antenna deck reads hold43172/A at 201.4 on Metal3 and
# clock_gate_clone_115/SCE at 200.9 on Metal4, where the router's check passes both. Each gate gets
# a diode on its cell's site, which legalization moves beside it.
proc gate_diode {name cell pin net_name} {
  global dbu
  set iterm [find_pin $cell $pin $net_name]
  lassign [[$iterm getInst] getLocation] x y
  set diode [new_cell sg13g2_antennanp $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] R0]
  [$diode findITerm A] connect [$iterm getNet]
  utl::info FLW 917 "Added $name on net $net_name beside $cell/$pin."
}

find_cell hold43172 sg13g2_dlygate4sd3_1
find_cell clock_gate_clone_115 sg13g2_slgcp_1
gate_diode closing_gate_diode_0 hold43172 A _133890_
gate_diode closing_gate_diode_1 clock_gate_clone_115 SCE net42717

# SRAM ANTENNA DIODES
source $::env(GEODE_FLOW_SCRIPTS)/closing/diodes.tcl
place_sram_diodes $block

# SUPPLY PINS AND LEGALIZATION
global_connect
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $::env(ECO_OUT_ODB)
