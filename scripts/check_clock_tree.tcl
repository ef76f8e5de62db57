# LIMITS
set skew_limit 0.6
set insertion_limit 3.0

set mode [expr {[info exists ::env(CLOCK_TREE_MODE)] ? $::env(CLOCK_TREE_MODE) : "unnamed"}]
set corner [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : "unnamed"}]

if {[catch {
    set core_clock [dict get {func_hi clk_hi func_lo clk_lo scan_shift scan_clk} $mode]
    set database $::env(CLOCK_TREE_ODB)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

    # DATABASE AND LIBERTY
    if {![file readable $database]} { error "cannot read $database" }
    read_db $database

    # Liberty is read after the database, so that every macro in it finds its own view.
    set views [dict get {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    } $corner]
    read_liberty $platform/lib/[lindex $views 0].lib
    set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} { read_liberty $sram_views/[$master getName]_[lindex $views 1].lib }
        }
    }

    # CONSTRAINTS
    read_sdc $::env(CLOCK_TREE_SDC)

    # PARASITICS
    set parasitics $::env(CLOCK_TREE_PARASITICS)
    if {$parasitics eq "extract"} {
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
        }
        if {!$routed} { error "the database has no routed signal wires to extract" }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(CLOCK_TREE_SPEF)
        read_spef $::env(CLOCK_TREE_SPEF)
        file delete $::env(CLOCK_TREE_SPEF)
    } elseif {$parasitics eq "placement"} {
        # The estimate uses the flow's fitted wire model, with clock wires on Metal4 as the tree stage
        # balances them. The platform's generic clock wire has four times Metal4's resistance per um and
        # read 0.66 ns more insertion than the routed tree on r24, this model 0.17 ns more.
        # The file is read in a scope of its own, since its loops reuse the name corner.
        apply {{path} { source $path }} [file join [file dirname [info script]] .. flow layer_rc.tcl]
        set_wire_rc -clock -layer Metal4

        # The estimate leaves out the nets of ideal clocks, so the clocks are propagated first. Estimated
        # before that, the clock wires had no parasitics, and the check read 0.8 ns too little insertion.
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    } else {
        error "CLOCK_TREE_PARASITICS is '$parasitics', not extract or placement"
    }

    # PROPAGATED CLOCKS
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [get_clocks $core_clock]
    sta::find_timing
    set edge_time [[sta::find_clock $core_clock] time rise]

    # SINKS OF THE CORE CLOCK
    # The synchronizers inside the glitch-free muxes run on the inverted leg clocks ahead of the tree
    # root, so they are no sinks of the core tree and are counted apart.
    set muxes [lmap gate [get_cells *leg0_gate] { file dirname [get_full_name $gate] }]

    # Only the rising edge at each clock pin is measured. Every flop and SRAM on the core tree captures
    # on it and the lockup latches close on it, so its spread is the skew that timing sees.
    # Both figures use the late arrival with the SDC's derates, which keeps insertion pessimistic and
    # compares every pin at one derate. The derate between pins is left to the timing sign-off.
    set latencies {}
    set inverted {}
    set mux_sinks 0
    set macro_sinks 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set arrival ""
        set upright 1
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[string first "(clock" $tag] < 0} continue
            if {![regexp {^\S+ \S+ \^max (\S+) ([v^]) \(clock prop\)} $tag -> clock source_edge]} {
                $paths finish
                error "unparsed clock arrival at $name: $tag"
            }
            if {$clock ne $core_clock} continue
            if {$source_edge ne "^"} { set upright 0 }
            if {$arrival eq "" || [$path arrival] > $arrival} { set arrival [$path arrival] }
        }
        $paths finish
        if {$arrival eq ""} continue

        if {[file dirname [get_full_name [$pin instance]]] in $muxes} {
            incr mux_sinks
            continue
        }
        if {!$upright} {
            lappend inverted $name
            continue
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { incr macro_sinks }
        dict set latencies $name [expr {($arrival - $edge_time) * 1e9}]
    }
    if {![dict size $latencies]} { error "$core_clock reaches no flop or SRAM clock pin" }

    # FIGURES
    set ranked [lsort -real -stride 2 -index 1 $latencies]
    lassign [lrange $ranked 0 1] earliest_pin earliest
    lassign [lrange $ranked end-1 end] latest_pin insertion
    set skew [expr {$insertion - $earliest}]

    puts "Latest clock pins in $mode at $corner:"
    foreach {name latency} [lrange [lsort -real -decreasing -stride 2 -index 1 $latencies] 0 19] {
        puts [format "  %.3f ns %s" $latency $name]
    }
    puts "Earliest clock pins in $mode at $corner:"
    foreach {name latency} [lrange $ranked 0 19] {
        puts [format "  %.3f ns %s" $latency $name]
    }

    # SEGMENTS
    # The path to the latest and the earliest pin is walked back to the port, and each stage is
    # counted to the part of the tree that its cell belongs to. A stage's time is its output's arrival
    # from the rising edge at the port, rising or falling after the NAND stages of the muxes.
    proc pin_time {pin} {
        global core_clock edge_time
        set time 0.0
        foreach edge {rise fall} {
            set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ [v^]max (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $core_clock} {
                    set time [expr {max($time, ([$path arrival] - $edge_time) * 1e9)}]
                }
            }
            $paths finish
        }
        return $time
    }
    proc segment_of {cell master} {
        foreach {pattern segment} {
            u_rate_mux/* muxes u_test_mux/* muxes clock_trunk_* trunk clock_tree_* tree
            clock_tap_* tap clock_pad_* pads clock_test_* test_leg clock_leaf_* leaf
            clock_free_* leaf clock_sink_buffer_* leaf clkbuf_* below clock_mac* mac
        } {
            if {[string match $pattern $cell]} { return $segment }
        }
        if {$master eq "sg13g2_slgcp_1"} { return gate }
        return other
    }
    proc segments {sink} {
        set stages {}
        set pin [get_pins $sink]
        while {1} {
            set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {[llength $drivers] != 1} { break }
            set driver [lindex $drivers 0]
            set cell [get_full_name [$driver instance]]
            set master [get_property [$driver instance] ref_name]
            set input ""
            foreach candidate [get_pins -of_objects [$driver instance] -filter "direction==input"] {
                if {[llength [get_property $candidate clocks]] > 0} { set input $candidate; break }
            }
            if {$input eq ""} { break }
            set stages [linsert $stages 0 [list [segment_of $cell $master] [pin_time $driver]]]
            set pin $input
        }
        set line ""
        set previous 0.0
        set current ""
        set start 0.0
        foreach stage $stages {
            lassign $stage segment time
            if {$segment ne $current} {
                if {$current ne ""} { append line [format " %s %.3f" $current [expr {$previous - $start}]] }
                set current $segment
                set start $previous
            }
            set previous $time
        }
        if {$current ne ""} { append line [format " %s %.3f" $current [expr {$previous - $start}]] }
        return $line
    }
    puts "Segments to the latest pin $latest_pin:[segments $latest_pin]"
    puts "Segments to the earliest pin $earliest_pin:[segments $earliest_pin]"

    # RESULT
    set failed [expr {$skew > $skew_limit || $insertion > $insertion_limit}]
    set notes {}
    set macro_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { incr macro_count }
    }
    if {$macro_sinks != $macro_count} {
        set failed 1
        lappend notes "$macro_sinks of $macro_count SRAMs reached"
    }
    if {[llength $inverted]} {
        set failed 1
        lappend notes "[llength $inverted] pins clocked inverted, first [lindex $inverted 0]"
    }
    lappend notes "$mux_sinks mux synchronizers apart" "$parasitics parasitics"
    puts [format "%s %s %s: skew %.3f ns %s %.1f, insertion %.3f ns %s %.1f at %s, earliest %.3f ns at %s, %d sinks with %d SRAMs, %s" \
        [expr {$failed ? "FAIL" : "PASS"}] $mode $corner \
        $skew [expr {$skew > $skew_limit ? "over" : "within"}] $skew_limit \
        $insertion [expr {$insertion > $insertion_limit ? "over" : "within"}] $insertion_limit $latest_pin \
        $earliest $earliest_pin [dict size $latencies] $macro_sinks [join $notes ", "]]
    exit $failed
} message]} {
    puts "FAIL $mode $corner: $message"
    exit 1
}
