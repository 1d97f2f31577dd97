source [file join [file dirname [info script]] common.tcl]
load_stage 9_cts both
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
set_placement_padding -masters $spare_tie -left $tie_padding -right $tie_padding

source [file join [file dirname [info script]] port_registers.tcl]

# CONSTANT OUTPUTS
# A buffer that drives an output port from a tie cell is moved to the pin, since placement drew those
# of the DRAM port's burst and size fields 820 um from their pins, over the slew limit (trial t16).
# This waits until the tree is built: moved before it, the ten cells gave another tree, 1.0 ns later.
foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![pass_through [$buffer getMaster]]} continue
    set source [net_driver [[lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]]
    if {$source eq "NULL" || ![string match *__conb_* [[[$source getInst] getMaster] getName]]} continue
    $buffer setLocation {*}[inside_core [pin_centre $bterm] [dbu 10.0]]
    puts "constant output [$bterm getName]: [$buffer getName] at its pin"
}
detailed_placement
check_placement -verbose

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
