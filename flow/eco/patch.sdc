# GATED CORE CLOCKS
create_clock -name pilot_clock -period 8.333 [get_ports pilot_clock]
create_clock -name register_clock -period 8.333 [get_ports register_clock]

# 1.0 REGISTERS AND READ WORD
# Every input is a 1.0 register output and the read word goes to a 1.0 register input.
set clock_ports {pilot_clock register_clock reset_n}
set register_outputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend register_outputs $port
  }
}
set_input_delay -clock pilot_clock 0.5 $register_outputs
set_output_delay -clock pilot_clock 0.3 [all_outputs]
