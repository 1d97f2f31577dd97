source [file join [file dirname [info script]] common.tcl]
load_stage 8_place both
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
set_placement_padding -masters $spare_tie -left $tie_padding -right $tie_padding

# CLOCK GATE COPIES
# The registers behind one gate spread over up to a millimetre, which costs that branch four to six
# levels below the gate, and the tree then pads every other branch to the same depth. Each gate's
# registers are split into groups bounded in count and in span, and each group is clocked by its
# own copy of the gate, placed at the group's centre.
proc register_groups {sinks size span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= [dbu $span]} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [register_groups [lrange $sorted 0 $half-1] $size $span] \
        [register_groups [lrange $sorted $half end] $size $span]]
}

set copies 0
foreach gate [[block] getInsts] {
    if {![string match $clock_gate_master [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set index 0
    foreach group [register_groups $sinks $gate_group_size $gate_group_span] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create [block] [$gate getMaster] [$gate getName]_$index]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create [block] [$gated_net getName]_$index]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set master [$copy getMaster]
        $copy setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "clock gate copies: $copies"
global_connect
detailed_placement

# CLOCK TREE
# One tree a clock over the register and macro clock pins. The skew bound keeps the tree from
# spending skew on data paths, since the port budgets count from the mean arrival.
# The tree builder sets its depth by the slew that its leaves aim at, and a small change of that aim
# or of the placement moves the last register by up to 1 ns, with no trend over the aim. The tree is
# built at each aim of clock_slew_aims in a session of its own, and the aim whose last clk register
# comes earliest at ss is built here. A second tree built in one session differs from a first one,
# so every trial starts from the placed database.
# Every level above the leaf nets gets the wider clock rule, which took 0.09 ns off the routed tree.
proc build_clock_tree {aim} {
    set options [expr {$aim eq "library" ? {} : [list -max_slew $aim]}]
    estimate_parasitics -placement
    clock_tree_synthesis -max_skew $::clock_max_skew -buf_list $::clock_cells -apply_ndr full {*}$options

    # The port delays follow the built tree only when the constraints are read again.
    set ::clock_tree_built 1
    read_constraints $::sdc
    estimate_parasitics -placement
    set latest 0.0
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    puts [format "CLOCK TREE: aim %s, last clk register at %.3f ns" $aim $latest]
    return $latest
}

proc aim_file {aim} {
    return $::build/reports/9_cts_aim_$aim.txt
}

if {[info exists ::env(CTS_TRIAL_AIM)]} {
    set aim $::env(CTS_TRIAL_AIM)
    set file [open [aim_file $aim] w]
    puts $file [format "%s %.4f" $aim [build_clock_tree $aim]]
    close $file
    exit
}

set trials {}
foreach aim $clock_slew_aims {
    if {![file exists [aim_file $aim]]} {
        stop_flow "no trial of the clock tree at aim $aim ([aim_file $aim])"
    }
    set file [open [aim_file $aim]]
    lappend trials [split [string trim [read $file]]]
    close $file
}
lassign [lindex [lsort -real -index 1 $trials] 0] best_aim best_latest
set latest [build_clock_tree $best_aim]
if {abs($latest - $best_latest) > 0.001} {
    stop_flow [format "the tree at aim %s came out at %.3f ns, %.3f ns in its trial" $best_aim $latest $best_latest]
}
puts "CLOCK TREE: kept aim $best_aim of [llength $trials]"

# PORT BUFFERS AT THE PINS
# Timing-driven global placement buffers some input ports with one cell next to their far flops,
# and buffer_ports (flow/place.tcl) leaves a port whose only load is a buffer as it is. Such a
# port drives the whole wire to that buffer: a heavy pin load for the chip (up to 0.18 pF at
# flash_rsp_data[14] in r18) that the block's timing model lumps into the pin, up to 91 ps off the
# routed slack at ss. A buffer that an input port drives alone, farther than port_buffer_reach from the
# pin, is removed first, so that buffer_ports puts the port's buffer at its pin and repair buffers
# the wire behind it. This runs after the tree is built, so that the tree stays as the placement
# gave it: done before the tree, the same change moved the tree's latest leaf 0.14 ns later.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set far_buffers {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {
        expr {[string match *diode* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm }
    }]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match {sky130_fd_sc_hd__*buf_*} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set reach [microns [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2)
                              + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)}]]
    if {$reach > $port_buffer_reach} {
        puts [format "far port buffer %s %s %.0f um" [$bterm getName] [$inst getName] $reach]
        lappend far_buffers [get_cells [$inst getName]]
    }
}
puts "far port buffers [llength $far_buffers]"
if {[llength $far_buffers]} {
    remove_buffers $far_buffers
}
buffer_ports -inputs
estimate_parasitics -placement

# REPAIR
# The tree leaves some clock gate enables over the slew limit, so the limits are repaired again.
repair_limits {*}$repair_design_options
repair_timing -setup
repair_hold

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set summary [open $build/reports/9_cts_summary.txt w]
report_corner_timing 9_cts $summary
report_clock_tree 9_cts $summary
close $summary
report_loops 9_cts

save_stage 9_cts
