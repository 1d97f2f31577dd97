source [file join [file dirname [info script]] common.tcl]
load_stage 7_scan_stitch
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches; placement repair leaves some ports on logic.
buffer_ports

# PIN BUFFERS OF THE TEST AND RESET INPUTS
# Scan enable, test mode and the resets drive their whole load from one buffer at the pin, so that
# the tree that repair builds under it starts at the pin.
source [file join [file dirname [info script]] port_registers.tcl]
foreach port $port_tree_inputs {
    set bterm [[block] findBTerm $port]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    # A port that buffer_ports has buffered already keeps that buffer, which repair would otherwise
    # fold into ours and drop.
    if {[llength $loads] == 1 && [string match {sky130_fd_sc_hd__*buf_*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        puts "pin buffer of $port: buffered already"
        continue
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $tree_input_buffer] ${port}_pin_buffer]
    set tree [odb::dbNet_create [block] ${port}_tree]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tree
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tree
    }
    $buffer setLocation {*}[inside_core [pin_centre $bterm] [dbu 10.0]]
    $buffer setPlacementStatus PLACED
    puts "pin buffer of $port for [llength $loads] loads"
}
global_connect

# PLACEMENT REPAIR
# High-fanout nets (scan enable, resets) get buffer trees under this limit.
set_max_fanout $max_fanout [current_design]
set_placement_padding -masters $spare_tie -left $tie_padding -right $tie_padding
estimate_parasitics -placement
repair_limits {*}$repair_design_options

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} result]} {
        stop_flow "power grid of $net: $result"
    }
}

# REPORTS
# Cells are counted without taps and spares; utilization counts cells, taps and macros over the core.
set cells 0
set taps 0
set spares 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq $tap_master} {
        incr taps
    } elseif {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        incr cells
    }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
estimate_parasitics -placement
set summary [open $build/reports/8_place_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "taps %d" $taps]
puts $summary [format "spares %d" $spares]
puts $summary [format "core_um %.2f %.2f" [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/reports/8_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_place_limits.rpt
source [file join [file dirname [info script]] report_loops.tcl]

save_stage 8_place
write_def $build/8_place.def
