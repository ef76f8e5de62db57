# EXTRACTED PARASITICS
# The rule file is nominal. Sign-off scales its capacitance by 1.12 at slow and 0.88 at fast and
# keeps its resistance, and the repair reads the same. r13 scaled both and read -2.011 ns of setup
# where sign-off read -0.492 ns.
define_process_corner -ext_model_index 0 X

# Via3 has no resistance in the technology LEF, and sign-off gives it 20 ohms a cut like Via2 and Via4.
[[ord::get_db_tech] findLayer Via3] setResistance 20.0

proc read_extracted { name } {
  set slow_spef $::env(OBJECTS_DIR)/${name}_slow.spef
  set fast_spef $::env(OBJECTS_DIR)/${name}_fast.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $slow_spef
  set factor [expr {0.88 / 1.12}]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $fast_spef
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
}

proc report_closure { stage } {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    utl::info FLW 960 [format "%s %s: setup %.3f ns, hold %.3f ns" $stage $corner $setup $hold]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
  report_tns
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}
