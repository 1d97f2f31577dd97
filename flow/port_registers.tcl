# PORT REGISTERS
# A port's register is the first flop past buffers, inverters and load-enable multiplexers on an
# input, and the flop that drives an output through buffers and inverters.
proc pass_through {master} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdly)} [$master getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net and the nets that buffers and inverters drive from it.
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![pass_through [$inst getMaster]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $nets
}

# A multiplexer or and-or gate in front of a flop whose output returns to the gate is the flop's
# load enable.
proc enable_mux_register {gate} {
    if {![regexp {__(mux2i?|a2\d*oi?|o2\d*ai?)_\d+$} [[$gate getMaster] getName]]} {
        return NULL
    }
    set inputs [lmap iterm [$gate getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    foreach out [$gate getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $gate || ![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} continue
            set q [$inst findITerm Q]
            if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
            foreach net [buffered_nets [$q getNet]] {
                if {$net in $inputs} {
                    return $inst
                }
            }
        }
    }
    return NULL
}

proc input_registers {net} {
    set found {}
    set front [list $net]
    set seen [dict create $net 1]
    while {[llength $front]} {
        set following {}
        foreach each $front {
            foreach iterm [$each getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {$pin in {CLK GATE GATE_N SCE DE}} continue
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    lappend found $inst
                } elseif {[pass_through $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [$out getNet]]} {
                            dict set seen [$out getNet] 1
                            lappend following [$out getNet]
                        }
                    }
                } elseif {[set register [enable_mux_register $inst]] ne "NULL"} {
                    lappend found $register
                }
            }
        }
        set front $following
    }
    return [lsort -unique $found]
}

proc output_register {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![pass_through [$inst getMaster]]} {
            return NULL
        }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return NULL
}

# A pin's centre, and a point moved inside the core with room for a cell of the given width.
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_core {point width} {
    set core [[block] getCoreArea]
    lassign $point x y
    return [list [expr {min(max($x, [$core xMin] + [dbu 5.0]), [$core xMax] - $width)}] \
        [expr {min(max($y, [$core yMin] + [dbu 5.0]), [$core yMax] - [dbu 5.0])}]]
}

# Each port's registers with the pin's centre, in pin order along the edge.
proc port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set pairs {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
        set pin [pin_centre $bterm]
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [input_registers $net]
        } else {
            set register [output_register $net]
            set registers [expr {$register eq "NULL" ? {} : [list $register]}]
        }
        foreach register $registers {
            lappend pairs [list $register {*}$pin [$bterm getName]]
        }
    }
    return $pairs
}

# FREE SITES
# Rows are cut at the macro halos, so each row height holds one or more row pieces, each kept as a
# list of taken site spans from placed cells and placement blockages.
proc row_levels {} {
    set pieces [dict create]
    foreach row [[block] getRows] {
        set box [$row getBBox]
        dict lappend pieces [$box yMin] [dict create x [$box xMin] right [$box xMax] y [$box yMin] \
            site [$row getSpacing] sites [$row getSiteCount] orient [$row getOrient] taken {}]
    }
    set heights [lsort -integer [dict keys $pieces]]
    set bottom [lindex $heights 0]
    set height [expr {[lindex $heights 1] - $bottom}]
    set levels [lmap y $heights { dict get $pieces $y }]
    set obstacles [lmap inst [[block] getInsts] { expr {[$inst isPlaced] ? [$inst getBBox] : [continue]} }]
    foreach blockage [[block] getBlockages] {
        lappend obstacles [$blockage getBBox]
    }
    foreach box $obstacles {
        set first_level [expr {max(0, ([$box yMin] - $bottom) / $height)}]
        set last_level [expr {min([llength $levels] - 1, ([$box yMax] - $bottom - 1) / $height)}]
        for {set level $first_level} {$level <= $last_level} {incr level} {
            set row_pieces [lindex $levels $level]
            set index 0
            foreach entry $row_pieces {
                if {[$box xMax] > [dict get $entry x] && [$box xMin] < [dict get $entry right]} {
                    set site [dict get $entry site]
                    set first [expr {([$box xMin] - [dict get $entry x]) / $site}]
                    set last [expr {([$box xMax] - [dict get $entry x] + $site - 1) / $site}]
                    dict lappend entry taken [list $first $last]
                    lset row_pieces $index $entry
                }
                incr index
            }
            lset levels $level $row_pieces
        }
    }
    set levels [lmap row_pieces $levels {
        lmap entry $row_pieces { dict set entry taken [lsort -integer -index 0 [dict get $entry taken]] }
    }]
    return [list $bottom $height $levels]
}

# The nearest free start site for a cell of width sites centred on x, with padding sites kept free
# on each side, or nothing.
proc nearest_site {entry x width padding} {
    set site [dict get $entry site]
    set want [expr {round(double($x - [dict get $entry x]) / $site - $width / 2.0)}]
    set best {}
    set start 0
    foreach span [concat [dict get $entry taken] [list [list [dict get $entry sites] [dict get $entry sites]]]] {
        lassign $span first last
        set low [expr {$start + $padding}]
        set high [expr {$first - $padding - $width}]
        if {$high >= $low} {
            set at [expr {min(max($want, $low), $high)}]
            if {$best eq "" || abs($at - $want) < abs($best - $want)} {
                set best $at
            }
        }
        set start [expr {max($start, $last)}]
    }
    return $best
}

# Each register goes to the free site nearest its pin, searched over the rows within reach rows of
# the pin's row, and is fixed there.
proc place_at_pins {pairs reach padding} {
    lassign [row_levels] bottom height levels
    set placed [dict create]
    set worst 0
    foreach pair $pairs {
        lassign $pair inst x y port
        if {[dict exists $placed [$inst getName]]} continue
        set centre [expr {min(max(0, ($y - $bottom) / $height), [llength $levels] - 1)}]
        set best {}
        for {set level [expr {max(0, $centre - $reach)}]} {$level <= min([llength $levels] - 1, $centre + $reach)} {incr level} {
            set index 0
            foreach entry [lindex $levels $level] {
                set width [expr {[[$inst getMaster] getWidth] / [dict get $entry site]}]
                set at [nearest_site $entry $x $width $padding]
                if {$at ne ""} {
                    set cell_x [expr {[dict get $entry x] + ($at + $width / 2.0) * [dict get $entry site]}]
                    set cost [expr {abs($cell_x - $x) + abs([dict get $entry y] + $height / 2.0 - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $level $index $at $width]
                    }
                }
                incr index
            }
        }
        if {$best eq ""} {
            stop_flow "port register [$inst getName] of $port: no free site within $reach rows of the pin"
        }
        lassign $best cost level index at width
        set row_pieces [lindex $levels $level]
        set entry [lindex $row_pieces $index]
        $inst setOrient [dict get $entry orient]
        $inst setLocation [expr {[dict get $entry x] + $at * [dict get $entry site]}] [dict get $entry y]
        $inst setPlacementStatus FIRM
        dict lappend entry taken [list [expr {$at - $padding}] [expr {$at + $width + $padding}]]
        dict set entry taken [lsort -integer -index 0 [dict get $entry taken]]
        lset row_pieces $index $entry
        lset levels $level $row_pieces
        dict set placed [$inst getName] $inst
        set worst [expr {max($worst, $cost)}]
    }
    puts [format "port registers: %d fixed at their pins, farthest %.1f um" [dict size $placed] [microns $worst]]
    return [dict values $placed]
}
