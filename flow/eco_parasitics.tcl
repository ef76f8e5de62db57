# EXTRACTED PARASITICS
# The kit has one nominal rule file, and sign-off reads the one extraction it gives at every corner.
# The repair reads the same, so that it works on the paths that sign-off reports. r13 scaled the slow
# corner by 1.12 and read -2.011 ns where sign-off read -0.492 ns.
define_process_corner -ext_model_index 0 X

# Via3 has no resistance in the technology LEF, and sign-off gives it 20 ohms a cut like Via2 and Via4.
[[ord::get_db_tech] findLayer Via3] setResistance 20.0

proc read_extracted { name } {
  set slow_spef $::env(OBJECTS_DIR)/${name}_slow.spef
  set fast_spef $::env(OBJECTS_DIR)/${name}_fast.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $slow_spef
  file copy -force $slow_spef $fast_spef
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
