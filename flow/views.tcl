# One mode and one corner a session. With several corners loaded, the fast view would take the slow
# corner's clock-to-output times and hide hold misses at the top level.
set view_mode $::env(VIEW_MODE)
set view_corner $::env(CORNERS)
set views $::env(VIEW_DIR)
set factors {slow 1.12 typ 1.0 fast 0.88}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(GEODE_CONSTRAINTS)/$view_mode.sdc
set_propagated_clock [all_clocks]

# VIEW HEADERS
# Each view opens with a comment that names what it rests on. The file is rewritten through a copy,
# since the SPEF views are about 100 MB.
proc prepend_comment {file marker lines} {
  set copy [open $file.comment w]
  foreach line $lines {
    puts $copy [string trim "$marker $line"]
  }
  set original [open $file]
  fcopy $original $copy
  close $original
  close $copy
  file rename -force $file.comment $file
}

set libraries [lsort [lmap library [get_libs *] {get_name $library}]]
set sram_libraries [lsearch -all -inline $libraries RM_IHPSG13_*]
set abstract_note [list \
  "The extraction sees each SRAM as its LEF abstract only, so the coupling of the block's wires to the" \
  "SRAMs' own metal is left out. Figures that rest on these parasitics are estimates near the SRAMs."]

# PARASITICS
# The rule file is nominal, and each corner scales its capacitance as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor [dict get $factors $view_corner]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
# The func_hi session writes the corner's SPEF view, and the others keep theirs aside.
if {$view_mode eq "func_hi"} {
  set spef $views/geode_rxbb_$view_corner.spef
} else {
  set spef $::env(OBJECTS_DIR)/views_${view_mode}_$view_corner.spef
}
write_spef $spef
read_spef $spef
if {$view_mode eq "func_hi"} {
  prepend_comment $spef // [concat \
    [list "Parasitics of geode_rxbb at the $view_corner corner, from the kit's nominal extraction rules with" \
      "capacitance scaled by $factor."] \
    $abstract_note \
    [list "The antenna diodes are in it, as in the netlist view."]]
}

# CONSTRAINTS VIEW
# The SDC view is written before the timing view's settings below, since a source latency of zero on
# mac_clk would hide the insertion delay of the forwarded clock from the MAC budgets.
if {$view_corner eq "typ"} {
  set sdc $views/geode_rxbb_$view_mode.sdc
  write_sdc -no_timestamp $sdc
  prepend_comment $sdc # [list \
    "Constraints of geode_rxbb in $view_mode, written with the clock tree built." \
    "The port delays count from the edge at the clock ports. The sign-off constraints count them from" \
    "the mean clock arrival at the block's registers, so the two differ by that arrival at each port."]
}

# TIMING VIEW
# The model carries the tree's insertion delay, not the source latency. The clock ports take an ideal
# edge, since the driving cell of the SDC would otherwise be counted into every arc.
set_clock_latency -source 0 [all_clocks]
set_input_transition 0 [get_ports {clk_hi clk_lo afe_clk host_clk scan_clk}]

# FORWARDED CLOCK
# With mac_clk as a generated clock on its port, write_timing_model gives the port arcs that refer to
# the port itself, and no clock above the block can follow mac_clk back to the clock pins. The model is
# therefore written without it, which gives the port one arc for each edge of the mode's core clock.
# Those two become one combinational arc, the rise taken from the rising edge and the fall from the
# falling edge.
set core_clock [dict get {func_hi clk_hi func_lo clk_lo scan_shift scan_clk} $view_mode]
delete_generated_clock [get_clocks mac_clk]
set model $views/geode_rxbb_${view_mode}_$view_corner.lib
write_timing_model -library_name geode_rxbb_${view_mode}_$view_corner -cell_name geode_rxbb $model

set source [open $model]
set lines [split [read $source] "\n"]
close $source
set first [lsearch -exact $lines "    pin(\"mac_clk\") \{"]
if {$first < 0} {
  utl::error FLW 960 "No pin mac_clk in $model."
}

# Timing groups of the pin, by brace depth
set depth 0
set groups {}
set kept {}
for {set last $first} {$last < [llength $lines]} {incr last} {
  set line [lindex $lines $last]
  if {$depth == 1 && [string trim $line] eq "timing() \{"} {
    set group {}
  }
  if {[info exists group]} {
    lappend group $line
  } else {
    lappend kept $line
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[info exists group] && $depth == 1} {
    lappend groups $group
    unset group
  }
  if {$depth == 0} {
    break
  }
}

set arcs {}
foreach group $groups {
  set text [join $group "\n"]
  if {![regexp {related_pin : "([^"]+)";} $text -> related] || ![regexp {timing_type : (\w+);} $text -> type] ||
      $related ne $core_clock} {
    utl::error FLW 961 "mac_clk in $model has an arc that is not an edge arc of $core_clock."
  }
  dict set arcs $type $group
}
if {[llength $groups] != 2 || [lsort [dict keys $arcs]] ne {falling_edge rising_edge}} {
  utl::error FLW 962 "mac_clk in $model has not exactly one rising and one falling arc of $core_clock."
}

# Combinational arc
set combined [list "      timing() \{" "        related_pin : \"$core_clock\";" \
  "        timing_sense : positive_unate;" "        timing_type : combinational;"]
foreach {edge table} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall
                      falling_edge fall_transition} {
  set group [dict get $arcs $edge]
  set begin [lsearch -regexp $group "^        $table\\("]
  if {$begin < 0} {
    utl::error FLW 963 "The $edge arc of mac_clk in $model has no $table table."
  }
  set end [lsearch -start $begin -exact $group "        \}"]
  lappend combined {*}[lrange $group $begin $end]
}
lappend combined "      \}"
set lines [lreplace $lines $first $last {*}[lrange $kept 0 end-1] {*}$combined [lindex $kept end]]
set target [open $model w]
puts -nonewline $target [join $lines "\n"]
close $target

set model_note [concat \
  [list "Timing model of geode_rxbb in $view_mode at the $view_corner corner, an estimate near the SRAMs." \
    "Libraries: [join $libraries {, }]." \
    "Parasitics: the $view_corner SPEF view."] \
  $abstract_note]
if {$view_corner eq "fast"} {
  lappend model_note "The kit characterises its SRAMs at -55 C for the fast corner and its cells at -40 C."
}
lappend model_note "mac_clk has one combinational arc from $core_clock, the insertion delay of the forwarded clock."
prepend_comment $model "" [concat [list "/*"] $model_note [list "*/"]]

if {$view_mode eq "func_hi" && $view_corner eq "typ"} {
  set lef $views/geode_rxbb.lef
  write_abstract_lef -bloat_occupied_layers $lef
  prepend_comment $lef # [list \
    "Abstract of geode_rxbb. Signal pins are on Metal2 on the south edge and on Metal3 on the west and" \
    "east edges. VDD and VSS are on TopMetal2. Every layer from Metal1 to TopMetal2 carries an" \
    "obstruction over the area that the block occupies."]

  # The antenna diodes stay in the netlist, since the SPEF views load their pins.
  set left_out {}
  foreach master [find_physical_only_masters] {
    if {[[[ord::get_db] findMaster $master] getType] ne "CORE_ANTENNACELL"} {
      lappend left_out $master
    }
  }
  set netlist $views/geode_rxbb.v
  write_verilog -remove_cells $left_out $netlist
  prepend_comment $netlist // [list \
    "Final netlist of geode_rxbb without its fill and tap cells. The antenna diodes are kept." \
    "SRAMs: [join [lmap library $sram_libraries {regsub {_(slow|typ|fast)_.*$} $library {}}] {, }]," \
    "the kit's macros, simulated with the kit's Verilog models."]
}
