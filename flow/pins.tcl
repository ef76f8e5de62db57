set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# CHANNELIZER BUS
# The bus enters on the upper west edge, beside the input FIFO in the northwest.
set channelizer [concat afe_clk afe_rst_n afe_valid [bus_bits afe_chan 0 1] [bus_bits afe_data 0 63]]
set_io_pin_constraint -pin_names $channelizer \
  -region [format "left:%.0f-%.0f" [expr {$die_height * 0.45}] [expr {$die_height - 60}]]

# MAC STREAM
# mac_clk stands in the middle of the stream pins, near the decoder and the output FIFO.
set mac_stream [concat mac_valid mac_ready mac_first mac_last mac_error [bus_bits mac_chan 0 1] \
  [bus_bits mac_data 0 3] mac_clk [bus_bits mac_data 4 7]]
set_io_pin_constraint -pin_names $mac_stream -group -order \
  -region [format "right:%.0f-%.0f" 150 [expr {$die_height * 0.4}]]

# REGISTER PORT
set register_port [concat host_clk host_rst_n host_req host_we [bus_bits host_addr 0 7] \
  [bus_bits host_wdata 0 31] host_ack [bus_bits host_rdata 0 31] host_irq]
set_io_pin_constraint -pin_names $register_port \
  -region [format "bottom:%.0f-%.0f" 400 [expr {$die_width * 0.75}]]

# CLOCKS, RESET AND TEST
# The PLL clocks and the tester enter at the southwest corner, beside both clock muxes.
set corner [concat clk_hi clk_lo scan_clk rst_n test_mode scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set_io_pin_constraint -pin_names $corner -group -order -region bottom:60-300
