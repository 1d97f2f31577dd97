source [file join [file dirname [info script]] common.tcl]
load_stage 9_cts both
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
set_placement_padding -masters $spare_tie -left $tie_padding -right $tie_padding

# LAYER CAPACITY
# Set here and not before: the placer reads the same adjustments and would inflate the cells.
dict for {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/10_congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_limits {*}$repair_design_options
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/10_congestion.rpt

# ANTENNAS
# The margin keeps the ratios clear of the rule, since detailed routes differ from the global ones.
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement -verbose

# LIMITS AFTER THE LAST ROUTES
# The second route and the antenna buffers leave some nets over the slew limit (200 pins in trial
# t11, up to 2.1 ns), so the limits are repaired once more and the changed nets routed again. The
# margin covers the detailed routes, on which 22 pins of trial t15 still read up to 1.2 ns.
estimate_parasitics -global_routing
repair_limits {*}$repair_design_options -slew_margin $route_slew_margin -cap_margin $route_slew_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/10_congestion.rpt
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $build/reports/10_antennas.rpt]

# REPORTS
estimate_parasitics -global_routing
set summary [open $build/reports/10_global_route_summary.txt w]
puts $summary "antenna_nets $antennas"
report_corner_timing 10_global_route $summary
report_clock_tree 10_global_route $summary
close $summary
report_loops 10_global_route

save_stage 10_global_route
