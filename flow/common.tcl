source [file join [file dirname [info script]] config.tcl]
set flow_dir [file dirname [file normalize [info script]]]

proc read_libraries {} {
    read_liberty $::slow_lib
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

proc read_corner_libraries {} {
    define_corners {*}[dict keys $::timing_corners]
    dict for {corner lib} $::timing_corners {
        read_liberty -corner $corner $lib
        foreach macro_lib $::macro_libs {
            read_liberty -corner $corner $macro_lib
        }
    }
}

proc read_layout_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# A constraint whose object query finds nothing is dropped with only a warning, so the warnings of
# the read are kept and any such one stops the stage.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
    if {[llength $unmatched]} {
        stop_flow "constraints in $file match nothing ([llength $unmatched] warnings), first: [lindex $unmatched 0]"
    }
}

# Stages from the clock tree on time both corners.
proc load_stage {stage {corners single}} {
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $::build/$stage.odb

    # Databases from the clock tree on hold a built tree, so the constraints propagate the clocks and
    # the port delays follow the tree's mean arrival.
    set ::clock_tree_built [expr {[scan $stage %d] >= 9}]
    read_constraints $::sdc
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers

    # A tie cell abutting some cells breaks the n-well-to-poly-cut spacing (npc.2), so every
    # legalization keeps a site free on each side of it.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

    # and2_0's left edge breaks npc.2 beside several cells, so repair never sizes to it.
    set_dont_use [get_lib_cells */sky130_fd_sc_hd__and2_0]
}

# The platform's technology LEF gives the cut layers no resistance, and its estimate table gives via3
# the value of via4 and via4 that of the redistribution contact. Before extraction each cut layer
# takes the value of the kit's nominal technology LEF.
proc set_cut_resistances {} {
    set technology [open $::nominal_tech_lef]
    set layer ""
    set cut 0
    foreach line [split [read $technology] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            puts "via resistance $layer $ohms"
        }
    }
    close $technology
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
}

proc stop_flow {message} {
    puts "ERROR: $message"
    exit 1
}

proc block {} {
    return [ord::get_db_block]
}

proc instances_of_master {master} {
    lmap inst [[block] getInsts] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }
}

proc instances_matching {pattern} {
    lmap inst [[block] getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Worst and total slack, setup at the slow corner and hold at the fast one, with the worst paths.
proc report_corner_timing {stage summary} {
    lassign [dict keys $::timing_corners] slow fast
    puts $summary [format "setup_wns_ns %.3f" [worst_slack -max -corner $slow]]
    puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max -corner $slow]]
    puts $summary [format "hold_wns_ns %.3f" [worst_slack -min -corner $fast]]
    puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min -corner $fast]]
    report_checks -path_delay max -corner $slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
        -digits 3 > $::build/reports/${stage}_setup.rpt
    report_checks -path_delay min -corner $fast -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
        -digits 3 > $::build/reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/reports/${stage}_limits.rpt
}

# Earliest and latest arrival of each clock at register and macro clock pins, at the slow corner.
proc report_clock_tree {stage summary} {
    set slow [lindex [dict keys $::timing_corners] 0]
    report_clock_latency -corner $slow -digits 3 > $::build/reports/${stage}_latency.rpt
    report_clock_skew -corner $slow -digits 3 > $::build/reports/${stage}_skew.rpt
    foreach clock [get_clocks *] {
        set name [get_full_name $clock]
        set latest 0.0
        set earliest 1e9
        foreach pin [get_pins -of_objects [all_registers -clock $name] -filter "is_clock"] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            set latest [expr {max($latest, $late)}]
            set earliest [expr {min($earliest, $early)}]
        }
        puts $summary [format "latency_%s_ns %.3f %.3f" $name $earliest $latest]
        if {$latest > $::clock_max_latency} {
            puts [format "WARNING: %s reaches its last register %.3f ns after the source, over %.1f ns" \
                $name $latest $::clock_max_latency]
        }
    }
}

# The loop report always writes loops.txt, which holds the placement's figures.
proc report_loops {stage} {
    set placed $::build/reports/loops.txt
    if {[file exists $placed]} {
        file rename -force $placed $placed.kept
    }
    uplevel #0 [list source $::flow_dir/report_loops.tcl]
    file rename -force $placed $::build/reports/${stage}_loops.txt
    if {[file exists $placed.kept]} {
        file rename -force $placed.kept $placed
    }
}

# Scan enable and test mode are constant under the case analysis of both modes, and repair leaves a
# constant net as it is, so their buffer trees beyond the port would keep every load. The analysis is
# lifted while the limits are repaired, and functional mode is restored after.
proc repair_limits {args} {
    set test_pins [get_ports [list $::scan_enable test_mode]]
    unset_case_analysis $test_pins
    repair_design {*}$args
    set_case_analysis 0 $test_pins
}

# Hold is repaired in functional mode and again with the test pins as in shift mode, where each
# register's output reaches the next one's scan input and is timed only with scan_en set.
proc repair_hold {} {
    repair_timing -hold -hold_margin $::hold_margin
    set test_pins [get_ports [list $::scan_enable test_mode]]
    set_case_analysis 1 $test_pins
    repair_timing -hold -hold_margin $::hold_margin
    set_case_analysis 0 $test_pins
}
