source [file join [file dirname [info script]] common.tcl]
load_stage eco_3_global_route both
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
lassign [split $signal_layers -] bottom_layer top_layer

# DETAILED ROUTE
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_route_drc.rpt

# ANTENNAS
# Rerouted nets can break the antenna rule again, so diodes are added and the router runs again
# until none is left, at most three times.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $build/reports/eco_antennas_$round.rpt]
    puts "ECO: antenna round $round, $antennas nets"
    if {!$antennas} break
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/eco_route_drc.rpt
}

# FILL
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/eco_fill_drc.rpt
set report [open $build/reports/eco_fill_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} result]} {
        stop_flow "power grid of $net: $result"
    }
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]

# The database and DEF are written before extraction, which drops the router's patches.
save_stage eco_4_detail_route
write_def $build/eco_4_detail_route.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $build/eco_4_detail_route.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $build/reports/eco_4_detail_route_summary.txt w]
puts $summary "drc_markers $markers"
puts $summary "antenna_nets $antennas"
report_corner_timing eco_4_detail_route $summary
report_clock_tree eco_4_detail_route $summary
close $summary
report_loops eco_4_detail_route
