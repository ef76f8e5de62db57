set output $::env(POWER_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# DATABASE AND LIBERTY
foreach input [list $::env(POWER_ODB) $::env(POWER_ACTIVITY) $::env(POWER_SDC) $::env(POWER_LAYER_RC)] {
  if {![file readable $input]} { error "cannot read $input" }
}
read_db $::env(POWER_ODB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAM VIEWS
# The analysis carries activity only along the arcs that its activity search follows, and that
# search stops at the clock-to-output arc of a cell without a register model. The SRAM data outputs
# and every pin fed only through them would keep no activity. The SRAMs are therefore read from a
# copy of their typical Liberty in which the read arc is combinational, with the same tables. The
# clock network then reaches through the data outputs, so a buffer that only repeats SRAM read data
# is counted in the clock group, about 11 uW on release 1.1.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} continue
    set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
    set source [open $view]
    set text [read $source]
    close $source
    if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text] != 1} {
      error "$view has other than one rising_edge arc"
    }
    set copy $output/[file tail $view]
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    read_liberty $copy
  }
}

# ACTIVITY
set source [open $::env(POWER_ACTIVITY)]
if {[gets $source] ne "instance\tpin\ttoggles_per_second\tduty"} { error "unexpected header in $::env(POWER_ACTIVITY)" }
set activity [dict create]
while {[gets $source line] >= 0} {
  lassign [split $line "\t"] instance pin rate duty
  if {![string is double -strict $rate] || ![string is double -strict $duty]} { error "unparsed activity line '$line'" }
  dict set activity [expr {$instance eq "" ? $pin : "$instance/$pin"}] [list $rate $duty]
}
close $source

# CONSTRAINTS
read_sdc $::env(POWER_SDC)

# A clock of the mode that the run holds still, scan_clk outside test, is removed. Its pins would
# otherwise be analyzed at the clock's own rate, whatever the trace says.
foreach clock [all_clocks] {
  foreach root [get_property $clock sources] {
    set name [get_full_name $root]
    if {[dict exists $activity $name] && [lindex [dict get $activity $name] 0] == 0} {
      puts "clock [get_name $clock] stands still in the run and is removed"
      delete_clock $clock
      break
    }
  }
}
set_propagated_clock [all_clocks]

# PARASITICS
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} { error "cannot read $spef" }
  read_spef $spef
  set parasitics "extracted from [file tail $spef]"
} else {
  source $::env(POWER_LAYER_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ANNOTATION
# Every pin on a net takes its activity from the trace. An output that drives no net is left to the
# analysis, which derives it from the cell's inputs and function.
set annotated {}
set open_outputs {}
set missing {}
set objects [get_pins -of_objects [get_cells *]]
foreach port [get_ports *] {
  if {[[sta::sta_to_db_port $port] getSigType] ni {POWER GROUND}} {
    lappend objects [sta::get_port_pin $port]
  }
}
foreach pin $objects {
  set name [get_full_name $pin]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
    lappend annotated $pin $name
  } elseif {![$pin is_top_level_port] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    lappend open_outputs $pin
  } else {
    lappend missing $name
  }
}
foreach name [lrange $missing 0 19] {
  puts "FAIL no activity for pin $name"
}
if {[llength $missing]} { error "[llength $missing] pins on a net have no activity" }
if {[llength $annotated] / 2 != [dict size $activity]} {
  error "[expr {[dict size $activity] - [llength $annotated] / 2}] activity lines name no pin of the database"
}
puts "activity set on [expr {[llength $annotated] / 2}] pins, [llength $open_outputs] outputs drive no net"

# POWER
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} { error "unexpected power groups '$groups'" }

# ACTIVITY USED
# Each annotated pin must carry its own activity into the analysis. A pin that the mode holds
# constant gets none there, which is right only while the run leaves it quiet too: below 10,000
# toggles per second, a few edges of the reset sequence.
set wrong {}
set held 0
foreach {pin name} $annotated {
  lassign [dict get $activity $name] rate duty
  lassign [get_property $pin activity] used_rate used_duty origin
  if {$origin eq "constant"} {
    if {$rate >= 1e4} { lappend wrong "$name is held constant by the mode and toggles $rate times a second in the run" }
    incr held
  } elseif {abs($used_rate - $rate) > 1e-4 * $rate + 1.0 || abs($used_duty - $duty) > 1e-3} {
    lappend wrong "$name is analyzed at $used_rate and $used_duty ($origin), annotated $rate and $duty"
  }
}
foreach line [lrange $wrong 0 19] {
  puts "FAIL $line"
}
if {[llength $wrong]} { error "[llength $wrong] pins are analyzed with an activity other than their own" }
puts "every annotated pin is analyzed with its activity, $held of them held constant by the mode"

proc instance_of {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# The table of the activity used holds the trace's figures, and for an output without a net the
# figures that the analysis derived from its cell's inputs.
set table [open $output/activity.tsv w]
puts $table "instance\tpin\ttoggles_per_second\tduty"
foreach {pin name} $annotated {
  set instance [expr {[$pin is_top_level_port] ? "" : [instance_of $name]}]
  puts $table "$instance\t[get_name $pin]\t[join [dict get $activity $name] \t]"
}
set underived {}
foreach pin $open_outputs {
  lassign [get_property $pin activity] rate duty origin
  if {$origin eq "unknown"} {
    lappend underived [get_full_name $pin]
    continue
  }
  puts $table "[instance_of [get_full_name $pin]]\t[get_name $pin]\t$rate\t$duty"
}
close $table
foreach name [lrange $underived 0 19] {
  puts "FAIL no activity derived for the output $name, which drives no net"
}
if {[llength $underived]} { error "[llength $underived] outputs without a net have no activity" }
puts "[llength $open_outputs] outputs without a net take an activity derived from their inputs"

# INSTANCES
set table [open $output/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sum 0.0
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  puts $table "[get_full_name $cell]\t[get_property $cell ref_name]\t$internal\t$switching\t$leakage\t$total"
  set sum [expr {$sum + $total}]
}
close $table

# The design total is summed in single precision, so it may stand up to 1e-4 apart from the instances.
set total [lindex $groups 3]
if {abs($sum - $total) > 1e-4 * $total} { error "instances add up to $sum W, the design to $total W" }

# TOTAL
set line [format "total_mw %.4f internal_mw %.4f switching_mw %.4f leakage_mw %.4f" \
  [expr {$total * 1e3}] [expr {[lindex $groups 0] * 1e3}] [expr {[lindex $groups 1] * 1e3}] [expr {[lindex $groups 2] * 1e3}]]
foreach {group offset} {clock 12 sequential 4 combinational 8 macro 16 pad 20} {
  append line [format " %s_mw %.4f" $group [expr {[lindex $groups [expr {$offset + 3}]] * 1e3}]]
}
append line " mode [file rootname [file tail $::env(POWER_SDC)]] parasitics \"$parasitics\""
set summary [open $output/total.txt w]
puts $summary $line
close $summary
puts $line
report_power
