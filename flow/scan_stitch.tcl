source [file join [file dirname [info script]] common.tcl]
load_stage 6_spares

source [file join [file dirname [info script]] port_registers.tcl]
set scan_masters [dict values [dict create {*}$scan_map]]

# CLOCK DOMAINS
# A register belongs to the port at the root of its clock net, through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            if {[set input [$inst findITerm $pin]] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# A register is a first synchronizer stage if its data comes straight from an asynchronous input,
# from a register of the other clock, or from a tie cell (the first stage of a reset synchronizer).
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::async_inputs} {
            return 1
        }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 1
    }
    set source [$driver getInst]
    if {[[$source getMaster] getName] eq $::spare_tie || [string match *__conb* [[$source getMaster] getName]]} {
        return 1
    }
    if {[$source findITerm CLK] ne "NULL" && [[$source getMaster] isSequential]} {
        return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $domain}]
    }
    return 0
}

set registers [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $domain]} {
        stop_flow "register [$inst getName] is clocked from '$domain', which has no chain"
    }
    dict lappend registers $domain $inst
}

# CHAIN ENDS AT THE PINS
# Each chain starts at the register of its clock nearest its scan input and ends at the one nearest
# its scan output, so that both port registers sit by their pins. The last register needs a reset,
# so that the scan output is known after reset, and is no first synchronizer stage. A register
# that stands farther than the reach is moved next to the pin; detailed placement makes it legal.
proc port_centre {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stop_flow "no port $name"
    }
    return [pin_centre $bterm]
}

proc reach {inst point} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
}

# Port registers stay at their own pins.
set ::port_flops [dict create]
foreach pair [port_registers] {
    dict set ::port_flops [[lindex $pair 0] getName] 1
}

proc chain_end {members point domain last} {
    set best NULL
    foreach inst $members {
        if {[dict exists $::port_flops [$inst getName]]} continue
        if {$last && ([$inst findITerm RESET_B] eq "NULL" || [first_stage $inst $domain])} continue
        if {$best eq "NULL" || [reach $inst $point] < [reach $best $point]} {
            set best $inst
        }
    }
    if {$best eq "NULL"} {
        stop_flow "no register of $domain can end a chain"
    }
    if {[reach $best $point] > [dbu $::port_register_reach]} {
        puts [format "scan register %s moved %.0f um to its pin" [$best getName] [microns [reach $best $point]]]
        $best setLocation {*}[inside_core $point [dbu 25.0]]
    }
    return $best
}

set ends [dict create]
dict for {domain chain_numbers} $scan_chains {
    set members [dict get $registers $domain]
    foreach number $chain_numbers {
        set head [chain_end $members [port_centre ${scan_inputs}\[$number\]] $domain 0]
        set members [lsearch -all -inline -not -exact $members $head]
        set tail [chain_end $members [port_centre ${scan_outputs}\[$number\]] $domain 1]
        set members [lsearch -all -inline -not -exact $members $tail]
        dict set ends $number [list $head $tail]
    }
    dict set registers $domain $members
}

# ORDER BY LOCATION
# A clock's other registers are cut into vertical strips of equal count, one a chain, and each strip
# is walked in bands from south to north, turning at each band.
set band [dbu 40.0]
set chains [dict create]
dict for {domain chain_numbers} $scan_chains {
    set members [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $registers $domain]]
    set count [llength $chain_numbers]
    set total [llength $members]
    for {set part 0} {$part < $count} {incr part} {
        set strip [lrange $members [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        set keyed [lmap inst $strip {
            lassign [$inst getLocation] x y
            set row [expr {$y / $band}]
            list $row [expr {$row % 2 ? -$x : $x}] $inst
        }]
        set number [lindex $chain_numbers $part]
        lassign [dict get $ends $number] head tail
        set ordered [concat [list $head] [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }] [list $tail]]
        dict set chains $number [list $domain $ordered]
    }
}

# STITCH
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stop_flow "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] ${name}_net]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_scan]
        $q connect $net
    }
    return $net
}

set summary [open $build/reports/scan_chains.txt w]
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] domain ordered
    set previous [port_net ${scan_inputs}\[$number\]]
    foreach inst $ordered {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
    }

    # The scan output leaves the constant it had in the netlist and takes the last register's output.
    set out [[block] findBTerm ${scan_outputs}\[$number\]]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
        # A buffer that drove only the old constant onto the port goes with it, or a netlist
        # written from the database would drive the port's name twice.
        set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads] && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    set last [lindex $ordered end]
    puts $summary [format "chain %d %s %d %s %s %d" $number $domain [llength $ordered] \
        [[lindex $ordered 0] getName] [$last getName] [first_stage $last $domain]]
}
close $summary

# Tie cells whose every load went to the scan outputs are left unread; they go.
foreach inst [[block] getInsts] {
    if {![string match *__conb* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

save_stage 7_scan_stitch
