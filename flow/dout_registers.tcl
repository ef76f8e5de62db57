set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOUT REGISTERS
# The SRAM read path leaves about 0.9 ns of the period, so the register behind each DOUT pin is put
# at that pin, just outside the macro halo, before legalization. The placer would otherwise pull it
# toward the logic that reads it.
proc net_loads {net driver} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load getInst] ne $driver} {
      lappend loads $load
    }
  }
  return $loads
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    if {![string match "A_DOUT*" [[$term getMTerm] getName]]} {
      continue
    }
    set net [$term getNet]
    if {$net == "NULL"} {
      continue
    }
    set loads [net_loads $net $inst]
    while {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[[$loads getInst] getMaster] getName]]} {
      set buffer [$loads getInst]
      set loads [net_loads [[$buffer findITerm X] getNet] $buffer]
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
      utl::error FLW 940 "[$inst getName] [[$term getMTerm] getName] drives [llength $loads] loads, not one register."
    }
    set register [$loads getInst]
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - 14 * $dbu}]
    } else {
      set y [expr {[$box yMax] + 12 * $dbu}]
    }
    $register setLocation $x $y
    incr moved
  }
}
utl::info FLW 941 "Placed $moved DOUT registers at their SRAM pins."
