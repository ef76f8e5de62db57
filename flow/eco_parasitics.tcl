# EXTRACTED PARASITICS
# The rule file is nominal only. The slow corner takes its resistance and capacitance times 1.12 and
# the fast corner times 0.88, as sign-off reads them, so that the repair sees the same delays.
define_process_corner -ext_model_index 0 X

proc read_extracted { name } {
  set slow_spef $::env(OBJECTS_DIR)/${name}_slow.spef
  set fast_spef $::env(OBJECTS_DIR)/${name}_fast.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $slow_spef
  set factor [expr {0.88 / 1.12}]
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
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
