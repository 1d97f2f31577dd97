set corner $::env(GATING_CORNER)

# LIBRARIES
# The SRAM macros have a typical view only, which every corner takes.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(GATING_MACRO_LIBS) {
    read_liberty $lib
}

# LAYOUT
# Parasitics are read before the constraints, because the port delays count from the mean clock
# arrival that the constraints measure when they are read.
read_verilog $::env(GATING_NETLIST)
link_design mie
read_spef $::env(GATING_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(GATING_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A property query before the first timing update crashes this timer, so the worst slack is
# reported first.
report_worst_slack -max -digits 3

proc pin {name} {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $found]} {
        puts "ERROR: pin $name not found"
        exit 1
    }
    return $found
}

proc figure {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1.0e6} {
        puts "ERROR: $property of [get_full_name $object] is $value"
        exit 1
    }
    return $value
}

# PIN LIST
set file [open $::env(GATING_PINS)]
set lines [split [string trim [read $file]] "\n"]
close $file
set copies {}
set groups {}
set muxes {}
set unmuxed {}
foreach line $lines {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        gate { lappend copies [lrange $fields 1 end] }
        gate_other { puts "note: [lindex $fields 1] also clocks [lindex $fields 2]" }
        group { lappend groups [lrange $fields 1 end] }
        mux { lappend muxes [lrange $fields 1 end] }
        none { dict lappend unmuxed [lindex $fields 1] [lindex $fields 3] }
        default {
            puts "ERROR: unparsed line in the pin list: $line"
            exit 1
        }
    }
}
if {![llength $copies] || ![llength $groups]} {
    puts "ERROR: the pin list has no gate copy or no group"
    exit 1
}

# GATE-TO-FLOP DELAY
# Late arrivals at both clock pins, so the delay carries the late derate. The early figure is
# given beside it.
set longest 0.0
set longest_early 0.0
set total 0.0
set flop_count 0
set bins {}
foreach copy $copies {
    set gate [lindex $copy 0]
    set flops [lrange $copy 1 end]
    set gate_pin [pin $gate/CLK]
    set gate_late [figure $gate_pin arrival_max_rise]
    set gate_early [figure $gate_pin arrival_min_rise]
    set sum 0.0
    set largest -1.0
    set largest_early -1.0
    foreach flop $flops {
        set flop_pin [pin $flop/CLK]
        set delay [expr {[figure $flop_pin arrival_max_rise] - $gate_late}]
        set delay_early [expr {[figure $flop_pin arrival_min_rise] - $gate_early}]
        set sum [expr {$sum + $delay}]
        if {$delay > $largest} {
            set largest $delay
            set largest_flop $flop
        }
        set largest_early [expr {max($largest_early, $delay_early)}]
    }
    set mean [expr {$sum / [llength $flops]}]
    puts [format "copy %s flops %d clock %.3f mean %.3f max %.3f early_max %.3f" \
        $gate [llength $flops] $gate_late $mean $largest $largest_early]
    dict incr bins [expr {int(floor($largest * 10.0))}]
    set total [expr {$total + $sum}]
    incr flop_count [llength $flops]
    if {$largest > $longest} {
        set longest $largest
        set longest_at "$gate -> $largest_flop"
    }
    set longest_early [expr {max($longest_early, $largest_early)}]
}
puts [format "delay copies %d flops %d mean %.3f longest %.3f early_longest %.3f at %s" \
    [llength $copies] $flop_count [expr {$total / $flop_count}] $longest $longest_early $longest_at]
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "delay_bin %.1f %.1f copies %d" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] [dict get $bins $bin]]
}

# ENABLE SLACK
# The figure of a select pin is its own setup slack, or the worst slack of the enable's net where
# buffers stand between them, because the gate will take the enable from that net.
set base_margin 0.3
set fanout_margin 0.2
set fanout_limit 24
set enable_slack {}
set select_slack {}
foreach mux $muxes {
    lassign $mux group flop cell select root buffers
    set slack [figure [pin $cell/$select] slack_max]
    set value $slack
    set through $cell/$select
    if {$buffers > 0} {
        set value [figure [expr {[string match */* $root] ? [pin $root] : [get_ports $root]}] slack_max]
        set through $root
    }
    if {![dict exists $enable_slack $group] || $value < [lindex [dict get $enable_slack $group] 0]} {
        dict set enable_slack $group [list $value $through]
    }
    dict lappend select_slack $group $slack
}

# The worst path of each group is found after every property query, because a query frees the
# paths of the search before it. A path that starts or ends at a macro rests on its typical view.
set worst_paths {}
foreach item $groups {
    set group [lindex $item 0]
    if {![dict exists $enable_slack $group]} continue
    set through [lindex [dict get $enable_slack $group] 1]
    set through_object [expr {[string match */* $through] ? [pin $through] : [get_ports $through]}]
    set path_ends [find_timing_paths -path_delay max -through $through_object -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $path_ends]} {
        puts "ERROR: no path through $through"
        exit 1
    }
    set path_end [lindex $path_ends 0]
    dict set worst_paths $group [list [[[$path_end path] start_path] pin] [$path_end pin]]
}

set needed [expr {$longest + $base_margin}]
puts [format "rule longest %.3f plus %.1f, plus %.1f above %d copies" $longest $base_margin $fanout_margin \
    $fanout_limit]
foreach item $groups {
    lassign $item group gates flops_a_gate copy_count found
    if {![dict exists $enable_slack $group]} {
        set reasons [lsort -unique [dict get $unmuxed $group]]
        puts "group $group gates $gates flops $found copies $copy_count verdict no_hold_mux reason [join $reasons ,]"
        continue
    }
    lassign [dict get $enable_slack $group] value through
    set estimate no
    set ends {}
    foreach path_pin [dict get $worst_paths $group] {
        lappend ends [get_full_name $path_pin]
        if {![$path_pin is_top_level_port]
            && [string match sky130_sram_* [get_property [$path_pin instance] ref_name]]} {
            set estimate yes
        }
    }
    lassign $ends start end
    set unmuxed_count [expr {[dict exists $unmuxed $group] ? [llength [dict get $unmuxed $group]] : 0}]
    set group_needed [expr {$copy_count > $fanout_limit ? $needed + $fanout_margin : $needed}]
    set verdict [expr {$value >= $group_needed ? "PASS" : "free-running"}]
    set select_worst [tcl::mathfunc::min {*}[dict get $select_slack $group]]
    puts [format "group %s gates %d flops %d copies %d selects %d unmuxed %d select_worst %.3f enable_worst %.3f needed %.3f verdict %s through %s start %s end %s sram_estimate %s" \
        $group $gates $found $copy_count [llength [dict get $select_slack $group]] $unmuxed_count \
        $select_worst $value $group_needed $verdict $through $start $end $estimate]
}
puts "gating screen done"
