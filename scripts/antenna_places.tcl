read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  expr {$dx + $dy}
}

# A gate inside an SRAM names the SRAM alone, since its LEF shows no inner wires. A gate of a
# standard cell names the input pin nearest to it.
set places [open $::env(ANTENNA_PLACES)]
set output [open $::env(ANTENNA_NAMES) w]
while {[gets $places line] >= 0} {
  lassign $line x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set name "- - -"
  foreach inst [$block getInsts] {
    if {[box_distance [$inst getBBox] $x $y] > 0 || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set name "[$inst getName] inside -"
      break
    }
    set nearest {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set distance [box_distance [$iterm getBBox] $x $y]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set name "[$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
      }
    }
    break
  }
  puts $output "$x_um $y_um $name"
}
close $places
close $output
