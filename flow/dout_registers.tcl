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
set chain_buffers {}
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
      lappend chain_buffers [$buffer getName]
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

# WIRE BUFFERS
# The repair before this stage buffers a DOUT net that runs to its register's first place. Those
# buffers stayed there once the register moved to the pin, so the net ran out and back: in r24 ring3
# A_DOUT[60] drove 65.17 fF through 210 um to the first of them. They go, since the register now
# stands at the pin. The list is never empty here, since remove_buffers with no name strips every
# buffer of the design.
if {[llength $chain_buffers] > 0} {
  utl::info FLW 942 "Removing [llength $chain_buffers] buffers between SRAM outputs and their registers."
  remove_buffers {*}$chain_buffers
}
