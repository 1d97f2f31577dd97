set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set count $::env(HOLD_PATHS)
set report $::env(HOLD_REPORT)

# LIBRARIES
# The SRAM macros have a typical view only, which every corner takes.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(HOLD_MACRO_LIBS) {
    read_liberty $lib
}

# LAYOUT
# Parasitics are read before the constraints, because the port delays count from the mean clock
# arrival that the constraints measure when they are read.
read_verilog $::env(HOLD_NETLIST)
link_design mie
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

proc cell_of {name} {
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    return [get_property [get_cells -of_objects [get_pins $name]] ref_name]
}

proc path_kind {start end role} {
    set start_cell [cell_of $start]
    set end_cell [cell_of $end]
    if {$role ne "hold"} {
        return $role
    }
    if {$start_cell eq "port"} {
        return "from port"
    }
    if {[string match sky130_sram_* $start_cell]} {
        return "from macro"
    }
    if {[string match sky130_sram_* $end_cell]} {
        return "into macro"
    }
    if {[string match */SCD $end]} {
        return "scan shift"
    }
    if {[string match *sdlclkp* $end_cell]} {
        return "clock gate"
    }
    return functional
}

proc by_slack {paths} {
    lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]} }}} $paths
}

# A property query starts a new search, which frees the paths found before it, so every figure of
# the paths is taken first and the clock pins are queried after.
proc report_paths {section paths} {
    set found {}
    foreach end [lrange [by_slack $paths] 0 $::count-1] {
        set path [$end path]
        set start [[$path start_path] pin]

        # The pins run from the endpoint back to the clock source. A port path starts at its
        # external delay, which counts from the mean clock arrival, and a register or a macro at
        # the edge of its clock pin that comes before the start.
        set pins [$path pins]
        set at [lsearch -exact $pins $start]
        set clock_pin [expr {$at + 1 < [llength $pins] ? [get_full_name [lindex $pins $at+1]] : ""}]
        lappend found [list [ns [$end slack]] [get_full_name $start] [get_full_name [$end pin]] \
            [ns [[$path start_path] arrival]] [ns [[$end target_clk_path] arrival]] \
            [ns [$end data_arrival_time]] $clock_pin [expr {($at - 1) / 2}] [ns [$end margin]] [$end check_role]]
    }
    if {![llength $found]} {
        puts "ERROR: no $section hold path found"
        exit 1
    }

    set index 0
    foreach item $found {
        lassign $item slack start end_pin start_arrival capture arrival clock_pin stages margin role
        set launch $start_arrival
        if {$clock_pin ne ""} {
            set pin [get_pins $clock_pin]
            set launch [format %.3f [get_property $pin arrival_min_rise]]
            set fall [format %.3f [get_property $pin arrival_min_fall]]
            if {$fall <= $start_arrival && ($fall > $launch || $launch > $start_arrival)} {
                set launch $fall
            }
        }
        incr index
        puts [format "%s %d slack %s start %s (%s) end %s (%s) launch_clock %s capture_clock %s data %.3f cells %d library_hold %s kind %s" \
            $section $index $slack $start [cell_of $start] $end_pin [cell_of $end_pin] $launch $capture \
            [expr {$arrival - $launch}] $stages $margin [string map {" " _} [path_kind $start $end_pin $role]]]
    }
}

# WORST PATHS
# One path an endpoint, the worst over every path group.
set worst [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts "hold $mode $corner worst [ns [[lindex [by_slack $worst] 0] slack]]"
report_paths path $worst

# BETWEEN REGISTERS
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set macro_names [lmap cell $macros { get_full_name $cell }]
set registers [lmap cell [all_registers -edge_triggered -cells] {
    expr {[get_full_name $cell] in $macro_names ? [continue] : $cell}
}]
report_paths register [find_timing_paths -path_delay min -from $registers -to $registers \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]

# The scan data pins are timed in both modes, so the functional data pins get their own list.
report_paths functional [find_timing_paths -path_delay min -from $registers \
    -to [get_pins -of_objects $registers -filter "name == D"] -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]

# SRAM MACROS
# The macro views are typical only, so these slacks are estimates at every corner.
if {[llength $macros] != 8} {
    puts "ERROR: [llength $macros] SRAM macros found, 8 expected"
    exit 1
}
report_paths into_macro [find_timing_paths -path_delay min -to $macros -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
report_paths from_macro [find_timing_paths -path_delay min -from $macros -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]

# NEAR MISSES
foreach limit {0.05 0.10 0.20} {
    set near [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 -endpoint_path_count 1]
    puts "endpoints under $limit ns: [llength $near]"
}

report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
puts "hold report done"
