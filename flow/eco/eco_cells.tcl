# The cells that the ECO added or resized, with their boxes in microns, for the ECO picture.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_ODB)
set start_block [[$start_db getChip] getBlock]

set units [$block getDbUnitsPerMicron]
set marks [open $::env(IMAGE_MARKS) w]
set counts [dict create added 0 resized 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set start [$start_block findInst [$inst getName]]
  if {$start eq "NULL"} {
    set kind added
  } elseif {[[$start getMaster] getName] ne [$master getName]} {
    set kind resized
  } else {
    continue
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $marks [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $marks
utl::info FLW 990 "[dict get $counts added] cells added and [dict get $counts resized] resized against the start."
