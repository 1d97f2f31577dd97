source [file join [file dirname [info script]] common.tcl]
# The base repairs its detailed route; the late change names its own stages.
set from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "11_detail_route"}]
set to [expr {[info exists ::env(REPAIR_TO)] ? $::env(REPAIR_TO) : "12_route_repair"}]
load_stage $from both
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
lassign [split $signal_layers -] bottom_layer top_layer

# ROUTE REPAIR
# The limits, and setup where it fails, are repaired once more on the routed layout, read with the kit's extraction rules and
# cut resistances. The repair at global route reads the platform's estimates, which miss what the
# detailed routes and the antenna diodes add on long nets: trial t17 left 6 pins over the 1 ns slew
# limit at ss, up to 1.107 ns, and raising that repair's margin or scaling its wire capacitance only
# moved the misses (trials t18 to t21, runs/r23). Only new and resized cells move here, and only
# their nets are routed again, so the clock tree and the rest of the routes stay as they are.

set_cut_resistances

# Extracts the routed layout for each corner with its own rules and annotates the timing with it.
# Nets that repair changes afterwards are estimated from placement until the next extraction.
proc extract_corners {tag} {
    estimate_parasitics -placement
    dict for {corner rules} $::extraction_rules {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        set spef $::build/reports/${::to}_${tag}_${corner}.spef
        write_spef $spef
        read_spef -corner $corner $spef
        file delete $spef
    }
}

proc limit_misses {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

proc legalize_changed {} {
    global_connect
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::routed_cells $name]
            && [lindex [dict get $::routed_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

set summary [open $build/reports/${to}_summary.txt w]
set max_rounds 2
for {set round 1} {$round <= $max_rounds + 1} {incr round} {
    extract_corners round$round
    lassign [limit_misses] slew_misses cap_misses fanout_misses
    set setup_slack [worst_slack -max -corner ss]
    puts "ROUTE REPAIR: round $round reads $slew_misses slew, $cap_misses capacitance and $fanout_misses fanout misses, setup [format %.3f $setup_slack] ns"
    puts $summary "round_${round}_limit_misses $slew_misses $cap_misses $fanout_misses"
    puts $summary [format "round_%d_setup_wns_ns %.3f" $round $setup_slack]
    report_check_types -max_slew -max_capacitance -violators > $build/reports/${to}_round${round}_limits.rpt
    set repair_setup [expr {$setup_slack < 0.0}]
    if {!($slew_misses + $cap_misses + $repair_setup) || $round > $max_rounds} break

    # Fill and decap leave room for the new cells; the router records each change from here on.
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_masters} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    set routed_cells [dict create]
    foreach inst [[block] getInsts] {
        dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set before [llength [[block] getInsts]]
    repair_limits {*}$repair_design_options -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
    # Setup is repaired only where it fails, by sizing and buffering on the failing paths alone.
    if {$repair_setup} {
        repair_timing -setup -setup_margin $routed_setup_margin {*}$routed_timing_options
    }
    legalize_changed

    # Every net of a cell that is new, resized or moved loses its routes and is routed again.
    set touched [dict create]
    set changed 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $routed_cells $name]
            && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ROUTE REPAIR: round $round added [expr {[llength [[block] getInsts]] - $before}] cells and changed $changed, [dict size $touched] nets to route again"
    puts $summary "round_${round}_cells_changed $changed"
    puts $summary "round_${round}_nets_rerouted [dict size $touched]"
    global_route -end_incremental -congestion_report_file $build/reports/${to}_congestion.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/${to}_drc.rpt

    # Rerouted nets can break the antenna rule again: diodes go in and the router runs again until
    # none is left, at most three times.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set antennas [check_antennas -report_file $build/reports/${to}_antennas_${round}_${pass}.rpt]
        puts "ROUTE REPAIR: round $round antenna pass $pass, $antennas nets"
        if {!$antennas} break
        repair_antennas $diode_master -ratio_margin $antenna_margin
        detailed_placement
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $build/reports/${to}_drc.rpt
    }

    # Fill goes back as the detailed route stage places it.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $fill_masters
    global_connect
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}
if {$slew_misses + $cap_misses || $setup_slack < 0.0} {
    puts "WARNING: $slew_misses slew and $cap_misses capacitance misses and setup [format %.3f $setup_slack] ns remain after $max_rounds rounds of route repair"
}

# CHECKS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/${to}_fill_drc.rpt
set report [open $build/reports/${to}_fill_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} result]} {
        stop_flow "power grid of $net: $result"
    }
}
set antennas [check_antennas -report_file $build/reports/${to}_antennas.rpt]

save_stage $to
write_def $build/$to.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $build/$to.v

# REPORTS
# Timing as the last extraction reads it.
puts $summary "drc_markers $markers"
puts $summary "antenna_nets $antennas"
report_corner_timing $to $summary
report_clock_tree $to $summary
close $summary
report_loops $to
