source [file join [file dirname [info script]] common.tcl]
load_stage eco_0_base both

# Setup repair may touch only the failing paths of the patch: no pin swaps, clones, removed buffers,
# smaller cells or clock tree changes, so that the count of changed cells stays small.
set eco_timing_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down -skip_last_gasp}
set eco_slew_margin 30
# The late change's gates read the sealer's epoch bit across the floorplan of release 1.2; repaired to
# zero slack on the placement estimate, that path missed by 0.30 ns once routed, and met by 0.01 ns
# with a margin of 0.6 ns (r23, trial t15).
set eco_setup_margin 1.0
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
source $::env(ECO_PATCH)

# Fill and decap go first so that new cells find room, and the router records every change from
# here on.
set fill_removed 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "ECO: $fill_removed fill and decap cells removed"
global_route -start_incremental

set scan_twin [dict create {*}$scan_map]
set base_cells [dict create]
foreach inst [[block] getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set base_nets [dict create]
foreach net [[block] getNets] {
    dict set base_nets [$net getName] 1
}

# NAMES AND PLACES
proc db_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} [db_name $name]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc average {points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_place {net} {
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
        return [centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return {}
}

# BASE REFERENCES
# A reference names the base driver, whose output net is found first; the net's own name serves
# where the driver is gone.
proc base_net {reference} {
    lassign $reference kind name
    switch $kind {
        base {
            foreach {name inst pin} [lrange $reference 1 end] {
                set found [[block] findInst [db_name $inst]]
                if {$found ne "NULL" && [set iterm [$found findITerm $pin]] ne "NULL" && [$iterm getNet] ne "NULL"} {
                    return [$iterm getNet]
                }
            }
            foreach {name inst pin} [lrange $reference 1 end] {
                set net [[block] findNet [db_name $name]]
                if {$net ne "NULL" && [driver_iterm $net] ne "NULL"} {
                    return $net
                }
            }
            stop_flow "ECO reference $reference: neither driver nor net in the base"
        }
        port {
            set bterm [[block] findBTerm [db_name $name]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                stop_flow "ECO reference $reference: no port net"
            }
            return [$bterm getNet]
        }
    }
    return NULL
}

# A load of a net with a buffer tree joins the copy of the net nearest to it.
proc nearest_copy {net place} {
    set best $net
    set best_distance [expr {[llength [net_place $net]] ? [distance [net_place $net] $place] : 1e12}]
    set queue [list $net]
    set seen 0
    while {[llength $queue] && $seen < 2000} {
        set queue [lassign $queue current]
        incr seen
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match sky130_fd_sc_hd__buf_* [$master getName]] || [$master isSequential]} continue
            set output [[$iterm getInst] findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set copy [$output getNet]
            lappend queue $copy
            set gap [distance [centre [$iterm getInst]] $place]
            if {$gap < $best_distance} {
                set best $copy
                set best_distance $gap
            }
        }
    }
    return $best
}

# GATE PLACES
# Each new gate goes to the centre of the base cells that it connects to, or of its new neighbours.
set gate_master [dict create]
set gate_pins [dict create]
foreach gate $eco_gates {
    lassign $gate name master pins
    dict set gate_master $name $master
    dict set gate_pins $name $pins
}
set net_driver [dict create]
dict for {name pins} $gate_pins {
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "new" && [[[ord::get_db] findMaster [dict get $gate_master $name]] findMTerm $pin] ne "NULL"
            && [[[[ord::get_db] findMaster [dict get $gate_master $name]] findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set net_driver [lindex $reference 1] $name
        }
    }
}
set driven_base [dict create]
foreach target $eco_targets {
    lassign $target action endpoint reference
    if {$action eq "drive" && [lindex $reference 0] eq "new"} {
        dict set driven_base [lindex $reference 1] [base_net $endpoint]
    }
}

set anchors [dict create]
dict for {name pins} $gate_pins {
    set points {}
    foreach {pin reference} $pins {
        set net [base_net $reference]
        if {$net ne "NULL" && [llength [set place [net_place $net]]]} {
            lappend points $place
        }
        if {[lindex $reference 0] eq "new" && [dict exists $driven_base [lindex $reference 1]]} {
            foreach iterm [[dict get $driven_base [lindex $reference 1]] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend points [centre [$iterm getInst]]
                }
            }
        }
    }
    dict set anchors $name $points
}
set places [dict create]
for {set round 0} {$round < 6} {incr round} {
    dict for {name pins} $gate_pins {
        set points [dict get $anchors $name]
        foreach {pin reference} $pins {
            if {[lindex $reference 0] ne "new"} continue
            set net_name [lindex $reference 1]
            foreach {other other_pins} $gate_pins {
                if {$other ne $name && [dict exists $places $other] && [lsearch -exact $other_pins "new $net_name"] >= 0} {
                    lappend points [dict get $places $other]
                }
            }
        }
        if {[llength $points]} {
            dict set places $name [average $points]
        }
    }
}

# NEW REGISTERS
# A new register takes over the unused spare scan flop nearest to its logic, which is already on a
# clock leaf and in a scan chain. Its clock stays on that leaf when the leaf also clocks registers
# of the register's own unit; otherwise it joins the leaf of the nearest such register. Only
# free-running leaves serve, because a clock gate's enable covers none of the new register's loads.
proc gated_leaf {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match $::clock_gate_master [$master getName]]} {
            return 1
        }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    stop_flow "ECO clock leaf [$net getName]: no root within 64 cells"
}

# The nearest unused spare flop to a place: with 'exact', only the scan twin itself; with
# 'function', any drive of the twin's function, since repair may have resized spare flops.
proc same_function {master twin} {
    expr {[regsub {_[0-9]+$} $master ""] eq [regsub {_[0-9]+$} $twin ""]}
}

proc nearest_spare {twin place match} {
    set spare NULL
    foreach inst [instances_matching spare_*] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::renamed [$inst getName]]} continue
        if {$match eq "exact" ? $master ne $twin : ![same_function $master $twin]} continue
        if {$spare eq "NULL" || [distance [centre $inst] $place] < [distance [centre $spare] $place]} {
            set spare $inst
        }
    }
    return $spare
}

set register_nets [dict create]
set renamed [dict create]
set report [open $build/reports/eco_registers.txt w]
foreach register $eco_registers {
    lassign $register name master unit
    set twin [dict get $scan_twin $master]
    set points {}
    dict for {gate pins} $gate_pins {
        foreach {pin reference} $pins {
            if {[lindex $reference 0] eq "register" && [db_name [lindex $reference 1]] eq [db_name $name]
                && [dict exists $places $gate]} {
                lappend points [dict get $places $gate]
            }
        }
    }
    foreach target $eco_targets {
        lassign $target action endpoint reference
        if {[db_name [lindex $endpoint 1]] eq [db_name $name] && [lindex $reference 0] eq "new"
            && [dict exists $net_driver [lindex $reference 1]]} {
            set gate [dict get $net_driver [lindex $reference 1]]
            if {[dict exists $places $gate]} {
                lappend points [dict get $places $gate]
            }
        }
    }
    if {![llength $points]} {
        stop_flow "ECO register $name has no placed logic around it"
    }
    set place [average $points]
    set spare [nearest_spare $twin $place exact]
    if {$spare eq "NULL"} {
        set spare [nearest_spare $twin $place function]
    }
    if {$spare eq "NULL"} {
        stop_flow "ECO register $name: no spare $twin left, nor one of its function"
    }
    set spare_name [$spare getName]
    $spare rename [escaped $name]
    dict set renamed $spare_name [$spare getName]

    set clock [[$spare findITerm CLK] getNet]
    set own 0
    foreach iterm [expr {[gated_leaf $clock] ? {} : [$clock getITerms]}] {
        if {[string first "$unit." [db_name [[$iterm getInst] getName]]] == 0 && [[[$iterm getInst] getMaster] isSequential]} {
            incr own
        }
    }
    if {!$own} {
        set nearest NULL
        set nearest_distance 1e12
        foreach inst [[block] getInsts] {
            if {[string first "$unit." [db_name [$inst getName]]] != 0} continue
            if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" || $inst eq $spare} continue
            if {[distance [centre $inst] [centre $spare]] >= $nearest_distance} continue
            if {[gated_leaf [[$inst findITerm CLK] getNet]]} continue
            set nearest $inst
            set nearest_distance [distance [centre $inst] [centre $spare]]
        }
        if {$nearest eq "NULL"} {
            stop_flow "ECO register $name: no free-running leaf of $unit"
        }
        set clock [[$nearest findITerm CLK] getNet]
        [$spare findITerm CLK] disconnect
        [$spare findITerm CLK] connect $clock
    }
    if {[gated_leaf $clock]} {
        stop_flow "ECO register $name: clock leaf [$clock getName] is behind a clock gate"
    }
    set leaf_registers [llength [lmap iterm [$clock getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    set leaf_driver [driver_iterm $clock]
    puts $report [format "%s %s from %s at %.1f %.1f, clock %s (%s, %d sinks, %d of %s)" $name [[$spare getMaster] getName] $spare_name \
        [microns [lindex [centre $spare] 0]] [microns [lindex [centre $spare] 1]] [$clock getName] \
        [expr {$leaf_driver ne "NULL" ? [[$leaf_driver getInst] getName] : "no driver"}] $leaf_registers $own $unit]
    puts "ECO register $name on $spare_name, clock [$clock getName]"

    set q [$spare findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [block] [escaped $name]_q]
        $q connect $net
    }
    dict set register_nets [db_name $name] $spare
}
close $report

# NEW GATES
set new_nets [dict create]
set touched_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create [block] [escaped $name]]
    }
    return [dict get $::new_nets $name]
}

set old_nets [dict create]
proc resolve {reference place} {
    lassign $reference kind name pin
    switch $kind {
        new { return [new_net $name] }
        old {
            if {![dict exists $::old_nets [db_name $name]]} {
                stop_flow "ECO reference $reference: the old net was not kept"
            }
            return [dict get $::old_nets [db_name $name]]
        }
        register {
            set inst [dict get $::register_nets [db_name $name]]
            return [[$inst findITerm $pin] getNet]
        }
        const:0 - const:1 {
            stop_flow "ECO reference $reference: constants are not expected"
        }
        default {
            set net [base_net $reference]
            return [expr {[llength $place] ? [nearest_copy $net $place] : $net}]
        }
    }
}

# An old driver that the patch still reads keeps its output on a net of its own.
set keep_old [dict create]
dict for {name pins} $gate_pins {
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "old"} {
            dict set keep_old [db_name [lindex $reference 1]] 1
        }
    }
}

set dead_candidates {}
set drive_nets [dict create]
set index 0
foreach target $eco_targets {
    lassign $target action endpoint reference
    if {$action ne "drive"} continue
    set net [base_net $endpoint]
    dict set drive_nets $endpoint $net
    set driver [driver_iterm $net]
    dict set touched_nets [$net getName] $net
    if {[dict exists $keep_old [db_name [lindex $endpoint 1]]]} {
        set old [odb::dbNet_create [block] [$net getName]_eco_old[incr index]]
        $driver disconnect
        $driver connect $old
        dict set old_nets [db_name [lindex $endpoint 1]] $old
        dict set touched_nets [$old getName] $old
    } else {
        $driver disconnect
        lappend dead_candidates [$driver getInst]
    }
}

set created {}
dict for {name pins} $gate_pins {
    set master [[ord::get_db] findMaster [dict get $gate_master $name]]
    set inst [odb::dbInst_create [block] $master [escaped $name]]
    set place [dict get $places $name]
    $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend created $inst
    foreach {pin reference} $pins {
        set net [resolve $reference $place]
        [$inst findITerm $pin] connect $net
        dict set touched_nets [$net getName] $net
    }
}

# TARGETS
# A substituted base net is driven by the new logic, so its loads and buffer tree stay as they are.
foreach target $eco_targets {
    lassign $target action endpoint reference
    switch $action {
        drive {
            set net [dict get $drive_nets $endpoint]
            if {[lindex $reference 0] eq "new"} {
                set source [new_net [lindex $reference 1]]
                foreach iterm [$source getITerms] {
                    $iterm disconnect
                    $iterm connect $net
                }
                dict unset new_nets [lindex $reference 1]
                dict unset touched_nets [$source getName]
                odb::dbNet_destroy $source
            } else {
                set source [resolve $reference {}]
                foreach iterm [$net getITerms] {
                    $iterm disconnect
                    $iterm connect $source
                }
                dict set touched_nets [$source getName] $source
            }
        }
        new - rewire {
            lassign $endpoint kind name pin
            set inst [expr {$action eq "new" ? [dict get $register_nets [db_name $name]] : [[block] findInst [db_name $name]]}]
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            if {$old ne "NULL"} {
                dict set touched_nets [$old getName] $old
                if {$action eq "rewire" && [driver_iterm $old] ne "NULL"} {
                    lappend dead_candidates [[driver_iterm $old] getInst]
                }
            }
            set net [resolve $reference [centre $inst]]
            $iterm connect $net
            dict set touched_nets [$net getName] $net
        }
    }
}
foreach name [dict keys $touched_nets] {
    if {[[block] findNet $name] eq "NULL"} {
        dict unset touched_nets $name
    }
}

# DEAD LOGIC
# Gates left with no load are removed, back through their inputs. Spares, ties, registers, clock
# cells and macros stay.
set removed {}
set destroyed [dict create]
while {[llength $dead_candidates]} {
    set dead_candidates [lassign $dead_candidates inst]
    if {[dict exists $destroyed $inst]} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]
        || [string match *clk* [$inst getName]] || [string match *__conb* [$master getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            set used 1
        }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            dict unset touched_nets [$net getName]
            odb::dbNet_destroy $net
        } else {
            lappend inputs $net
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    dict set destroyed $inst 1
    odb::dbInst_destroy $inst
    foreach net $inputs {
        dict set touched_nets [$net getName] $net
        set driver [driver_iterm $net]
        if {$driver ne "NULL"} {
            lappend dead_candidates [$driver getInst]
        }
    }
}
puts "ECO: [llength $created] gates added, [dict size $register_nets] spare flops taken, [llength $removed] gates removed"
foreach item $removed {
    puts "ECO removed [lindex $item 0] ([lindex $item 1])"
}

# LEGALIZATION
# Every cell that the base holds with the same master is locked, so that only new and resized
# cells move, and is placed again after.
proc legalize {} {
    global_connect
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::base_cells $name]
            && [lindex [dict get $::base_cells $name] 0] eq [[$inst getMaster] getName]} {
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
legalize
save_stage eco_1_patch

# REPAIR
# The copied gates keep the sizes that synthesis gave them, and some drive a long way now.
estimate_parasitics -placement
repair_limits {*}$repair_design_options

# The placement estimate read a new net of 130 um within the slew limit that it broke by 0.13 ns
# once routed, so the new nets are repaired again with a margin, the base nets held as they are.
set held {}
foreach net [[block] getNets] {
    if {[dict exists $base_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_limits -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
foreach net $held {
    $net setDoNotTouch 0
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_timing_options
repair_hold
legalize
save_stage eco_2_repair

# INCREMENTAL GLOBAL ROUTE
# Every net of a cell that is new, resized or moved is routed again.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[[$inst getMaster] getName] in $fill_masters} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
foreach name [dict keys $touched_nets] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        dict unset touched_nets $name
        continue
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
save_stage eco_3_global_route

# CHAINS
# The chain summary is walked again from each scan input, with the renamed flops in it. Hold repair
# may have put buffers or inverter pairs between a flop and the next one's scan input.
proc scan_load {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![$master isSequential] && [regexp {__(buf|inv|dly|clkbuf|clkinv|clkdly)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return NULL
}

set chains [open $build/reports/scan_chains.txt w]
set base_chains [open $::env(ECO_BASE_CHAINS)]
foreach line [split [string trim [read $base_chains]] \n] {
    lassign $line - number domain length first last flag
    set net [[[block] findBTerm ${scan_inputs}\[$number\]] getNet]
    set count 0
    set members {}
    while {$count <= 100000} {
        set next [scan_load $net]
        if {$next eq "NULL"} break
        incr count
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    foreach inst $members {
        if {[lsearch -exact [dict values $renamed] [$inst getName]] >= 0} {
            puts "ECO register [$inst getName] is flop [lsearch -exact $members $inst] of [llength $members] in chain $number"
        }
    }
    puts $chains [format "chain %d %s %d %s %s %s" $number $domain $count [[lindex $members 0] getName] \
        [[lindex $members end] getName] $flag]
}
close $base_chains
close $chains
