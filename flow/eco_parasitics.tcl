# EXTRACTED PARASITICS
# Extraction runs in a session of its own on a database written for it. extract_parasitics reorders
# the routes of the session that runs it and drops the router's minimum-area patches (142,354 RECT
# entries in the DEF of r13's routed database before extraction, 189 after), and every database
# written after it carried them into sign-off's routing check.
#
# The rule file is nominal. Sign-off scales its capacitance by 1.12 at slow and 0.88 at fast and
# keeps its resistance, and the repair reads the same. r13 scaled both and read -2.011 ns of setup
# where sign-off read -0.492 ns. Via3 has no resistance in the technology LEF, and sign-off gives it
# 20 ohms a cut like Via2 and Via4.
proc read_extracted { name } {
  set database $::env(RESULTS_DIR)/${name}.odb
  set slow_spef $::env(OBJECTS_DIR)/${name}_slow.spef
  set fast_spef $::env(OBJECTS_DIR)/${name}_fast.spef
  set script $::env(OBJECTS_DIR)/${name}_extract.tcl
  set stream [open $script w]
  puts $stream [join [list \
    "read_db $database" \
    {[[ord::get_db_tech] findLayer Via3] setResistance 20.0} \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12" \
    "write_spef $slow_spef" \
    "adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]" \
    "write_spef $fast_spef"] \n]
  close $stream
  orfs_write_db $database
  exec $::env(OPENROAD_EXE) -threads 1 -exit -no_init -no_splash $script \
    > $::env(LOG_DIR)/${name}_extract.log 2>@1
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
