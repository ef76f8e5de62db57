# One mode and one corner a session. With several corners loaded, the fast view would take the slow
# corner's clock-to-output times and hide hold misses at the top level.
set view_mode $::env(VIEW_MODE)
set view_corner $::env(CORNERS)
set views $::env(VIEW_DIR)
set factors {slow 1.12 typ 1.0 fast 0.88}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(GEODE_CONSTRAINTS)/$view_mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The rule file is nominal, and each corner scales it as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor [dict get $factors $view_corner]
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
# The func_hi session writes the corner's SPEF view, and the others keep theirs aside.
if {$view_mode eq "func_hi"} {
  set spef $views/geode_rxbb_$view_corner.spef
} else {
  set spef $::env(OBJECTS_DIR)/views_${view_mode}_$view_corner.spef
}
write_spef $spef
read_spef $spef

# TIMING VIEW
# The model carries the tree's insertion delay, not the source latency. The clock ports take an ideal
# edge, since the driving cell of the SDC would otherwise be counted into every arc.
set_clock_latency -source 0 [all_clocks]
set_input_transition 0 [get_ports {clk_hi clk_lo afe_clk host_clk scan_clk}]
write_timing_model -library_name geode_rxbb_${view_mode}_$view_corner -cell_name geode_rxbb \
  $views/geode_rxbb_${view_mode}_$view_corner.lib

if {$view_corner eq "typ"} {
  write_sdc -no_timestamp $views/geode_rxbb_$view_mode.sdc
}
if {$view_mode eq "func_hi" && $view_corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/geode_rxbb.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/geode_rxbb.v
}
