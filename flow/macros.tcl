set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# The SRAM of a wrapper is its instance named memory.
proc sram {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*/$wrapper/memory" [string map {\\/ /} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one SRAM in wrapper $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

proc width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SPACING
# Macros in a band stand a channel apart and keep an edge passage where logic passes. The ring,
# ACS, combiner and FFT channels hold the logic that faces the pins on both sides. The SRAM pins miss
# the routing grid at any offset, so the macros are placed exactly where the plan puts them.
set edge 40.0
set channel 80.0
set pin_channel 150.0

foreach wrapper {ring0 ring1 ring2 ring3 chest_ram surv_ram pm_ram deint_ram fft_bank0 fft_bank1} {
  set macro($wrapper) [sram $wrapper]
}

# SAMPLE RINGS
# The upper pair faces down and the lower pair is mirrored to face up, so all four pin rows open onto
# the ring channel. The block sits flush with the north edge, where no logic passes.
set ring_width [width $macro(ring1)]
set ring_height [height $macro(ring1)]
set ring_east [expr {$core_right - $edge - $ring_width}]
set ring_west [expr {$ring_east - $channel - $ring_width}]
set upper_ring_y [expr {$core_top - $ring_height}]
# The lower pair stands one global-routing cell (7.2 um) higher than the pin channel would put it, to
# leave a gap at its back. Every macro below then keeps the place it had with backs abutted. Moving
# them all down by the gap instead left three to five cells of global routing overflowing at the
# corners of deint_ram and pm_ram.
set back_gap 7.2
set lower_ring_y [expr {$upper_ring_y - $pin_channel - $ring_height + $back_gap}]

place_macro -macro_name [$macro(ring0) getName] -location [list $ring_west $upper_ring_y] -orientation R0 -exact
place_macro -macro_name [$macro(ring1) getName] -location [list $ring_east $upper_ring_y] -orientation R0 -exact
place_macro -macro_name [$macro(ring2) getName] -location [list $ring_west $lower_ring_y] -orientation MX -exact
place_macro -macro_name [$macro(ring3) getName] -location [list $ring_east $lower_ring_y] -orientation MX -exact

# ESTIMATES AND SURVIVORS
# Both hang under the lower rings and face down, back to back with the rings, whose backs carry no
# pins. The SRAMs' Metal2 and NWell shapes reach to within 0.025 um of their edges, so abutted backs
# break the Metal2 and NWell spacing rules. The backs stand the ring pair's gap apart, and the gap is
# blocked.
set chest_y [expr {$lower_ring_y - $back_gap - [height $macro(chest_ram)]}]
set survivor_y [expr {$lower_ring_y - $back_gap - [height $macro(surv_ram)]}]
place_macro -macro_name [$macro(chest_ram) getName] -location [list $ring_west $chest_y] -orientation R0 -exact
place_macro -macro_name [$macro(surv_ram) getName] -location [list $ring_east $survivor_y] -orientation R0 -exact

# PATH METRICS
# pm_ram faces up at surv_ram across the ACS array.
set metric_y [expr {$survivor_y - $pin_channel - [height $macro(pm_ram)]}]
place_macro -macro_name [$macro(pm_ram) getName] -location [list $ring_east $metric_y] -orientation MX -exact

# DEINTERLEAVER
# deint_ram sits one channel west of pm_ram, under the combiner and facing down to the demapper.
set deinterleaver_x [expr {$ring_east - $channel - [width $macro(deint_ram)]}]
set deinterleaver_y [expr {$chest_y - $pin_channel - [height $macro(deint_ram)]}]
place_macro -macro_name [$macro(deint_ram) getName] -location [list $deinterleaver_x $deinterleaver_y] -orientation R0 -exact

# FFT BANKS
# The banks face each other across the FFT datapath in the west.
set bank_x [expr {$core_left + $edge}]
set upper_bank_y $deinterleaver_y
set lower_bank_y [expr {$upper_bank_y - $pin_channel - [height $macro(fft_bank1)]}]
place_macro -macro_name [$macro(fft_bank0) getName] -location [list $bank_x $upper_bank_y] -orientation R0 -exact
place_macro -macro_name [$macro(fft_bank1) getName] -location [list $bank_x $lower_bank_y] -orientation MX -exact

if {$lower_bank_y < $core_bottom + $pin_channel} {
  utl::error FLW 902 "The core is too short for the macro plan: fft_bank1 stands at [format %.1f $lower_bank_y] um."
}
utl::report [format "West passage beside the ring block: %.1f um" [expr {$ring_west - $core_left}]]

# NARROW GAPS
# A gap narrower than a channel between two macros, or narrower than the edge passage at the core
# edge, would fill with cells that no route can reach. Each one is closed by a hard blockage.
proc close_gap {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  utl::report [format "Hard blockage over the gap %.1f %.1f %.1f %.1f" $x1 $y1 $x2 $y2]
  return $blockage
}

set boxes {}
foreach wrapper [array names macro] {
  set box [$macro($wrapper) getBBox]
  lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

foreach box $boxes {
  lassign $box left bottom right top
  if {$left - $core_left > 0.01 && $left - $core_left < $edge - 0.01} { close_gap $core_left $bottom $left $top }
  if {$core_right - $right > 0.01 && $core_right - $right < $edge - 0.01} { close_gap $right $bottom $core_right $top }
  if {$bottom - $core_bottom > 0.01 && $bottom - $core_bottom < $edge - 0.01} { close_gap $left $core_bottom $right $bottom }
  if {$core_top - $top > 0.01 && $core_top - $top < $edge - 0.01} { close_gap $left $top $right $core_top }
  foreach other $boxes {
    lassign $other other_left other_bottom other_right other_top
    set overlap_x [expr {min($right, $other_right) - max($left, $other_left)}]
    set overlap_y [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
    set gap_x [expr {$other_left - $right}]
    set gap_y [expr {$other_bottom - $top}]
    if {$overlap_y > 0 && $gap_x > 0.01 && $gap_x < $channel - 0.01} {
      close_gap $right [expr {max($bottom, $other_bottom)}] $other_left [expr {min($top, $other_top)}]
    }
    if {$overlap_x > 0 && $gap_y > 0.01 && $gap_y < $channel - 0.01} {
      close_gap [expr {max($left, $other_left)}] $top [expr {min($right, $other_right)}] $other_bottom
    }
  }
}
