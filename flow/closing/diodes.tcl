# SRAM ANTENNA DIODES
# check_antennas reads an SRAM only through its LEF, while the GDS carries the SRAM's own input wires
# and gates, so a net into an SRAM can break the antenna rule in the layout where the router's check
# passes. Each SRAM input, and each gate that an SRAM output drives, gets an sg13g2_antennanp of its
# own beside it, whatever drives the net, since any new route can move such a fault to another net.
set ::sram_diode_master sg13g2_antennanp

# The SRAMs' 10 um halo keeps their diodes away from the pins, and the routed design's tie cells, read
# registers and repair buffers fill the rows beyond it and stay locked. On the full flow's final
# database the diodes legalize up to 79.4 um from their pins. Of the 224 beyond 50 um, 215 stand along
# the data edges of chest_ram, ring2 and surv_ram and nine beside read registers.
set ::sram_diode_reach 80.0

# Every SRAM pin and gate that needs a diode, as pairs of a pin and its net.
proc sram_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm $net
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set type [[[$load getInst] getMaster] getType]
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] && $type ne "CORE_ANTENNACELL"} {
            lappend pins $load $net
          }
        }
      }
    }
  }
  return $pins
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PLACEMENT
# A diode for an SRAM pin starts in the first row beyond the SRAM's halo, below the pin for a pin on
# the bottom edge and above it for one on the top edge. A diode for a gate starts on the gate's cell.
# Legalization then moves each to the nearest free site.
proc place_sram_diodes {block} {
  set master [[ord::get_db] findMaster $::sram_diode_master]
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set count 0
  foreach {iterm net} [sram_diode_pins $block] {
    set inst [$iterm getInst]
    lassign [box_center [$iterm getBBox]] x y
    if {[[$inst getMaster] isBlock]} {
      set edge [$inst getBBox]
      set halo [expr {round(10.0 * $dbu)}]
      if {$y - [$edge yMin] < [$edge yMax] - $y} {
        set y [expr {[$edge yMin] - $halo - $height}]
      } else {
        set y [expr {[$edge yMax] + $halo}]
      }
    } else {
      lassign [$inst getLocation] x y
    }
    set diode [odb::dbInst_create $block $master sram_diode_$count]
    $diode setLocation [expr {$x - $width / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  utl::info FLW 930 "Added $count SRAM antenna diodes."
  return $count
}

# CHECK
# Each pin that needs a diode has one on its net within the given distance, centre to centre and
# along both axes. The worst distance is reported either way.
proc check_sram_diodes {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set pins 0
  set worst 0.0
  set far {}
  foreach {iterm net} [sram_diode_pins $block] {
    lassign [box_center [$iterm getBBox]] x y
    set nearest {}
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        continue
      }
      lassign [box_center [[$other getInst] getBBox]] dx dy
      set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    incr pins
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$nearest eq {}} {
      lappend far "$name (none)"
      continue
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $limit} {
      lappend far [format "%s (%.1f um)" $name $nearest]
    }
  }
  utl::info FLW 931 [format "%d SRAM pins and gates, diode at most %.1f um away." $pins $worst]
  if {$pins == 0} {
    utl::error FLW 932 "No SRAM pins found."
  }
  if {[llength $far] > 0} {
    utl::error FLW 933 "[llength $far] SRAM pins or gates have no diode within $limit um: [lrange $far 0 9]"
  }
}
