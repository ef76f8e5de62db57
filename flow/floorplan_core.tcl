# SYNTHESIS BUFFERS
remove_buffers

# STARTING UTILIZATION
# The outline is fixed in config.mk. This only reports how the synthesized cells fill it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
utl::report [format "Starting utilization: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area [expr {$right - $left}] [expr {$top - $bottom}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
