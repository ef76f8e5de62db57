# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACEMENT
# Straps are centred on the core, so that the outermost ones stay clear of the ring.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set strap_width 2.2
set strap_pitch 75.6

proc centred_offset {length width pitch} {
  set count [expr {int(floor(($length - 20.0 - $width) / $pitch))}]
  return [expr {($length - $count * $pitch - $width) / 2.0}]
}

# CORE GRID
# The ring lines are wider than 5 um, so both TopMetal2 rails of the ring keep 5 um apart along
# their whole length. The straps are narrower than 5 um. The block's supply pins are on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {4.0 4.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [centred_offset $core_width $strap_width $strap_pitch] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [centred_offset $core_height $strap_width $strap_pitch] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The stock grid does not reach the SRAMs. Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4,
# VDD! over the lowest 39 um of the macro and VDDARRAY! above it. Metal5 stripes every 16 um cross
# both sets in either orientation and are joined to the TopMetal1 straps above.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
