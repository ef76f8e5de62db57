set corner $::env(GATE_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# DATABASE AND LIBERTY
read_db $::env(GATE_ODB)

# Liberty is read after the database, so that every macro in it finds its own view.
set views [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $platform/lib/[lindex $views 0].lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty $sram_views/[$master getName]_[lindex $views 1].lib
    }
  }
}

# PORTS
# The clocks and port loads are those of the mode constraints. No case analysis is set, so that both
# legs of each clock mux keep their arcs in the delay file.
create_clock -name clk_hi -period 8.333 [get_ports clk_hi]
create_clock -name clk_lo -period 16.666 [get_ports clk_lo]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name afe_clk -period 31.25 [get_ports afe_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# PARASITICS
# The rule file is nominal, and each corner scales its capacitance as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set factor [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(GATE_SPEF)
read_spef $::env(GATE_SPEF)

# DELAYS
write_sdf -divider / -digits 4 -no_timestamp $::env(GATE_SDF)
puts "sdf $corner written, resistance and capacitance times $factor"
