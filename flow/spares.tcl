source [file join [file dirname [info script]] common.tcl]
load_stage 5_global_place

# SPARE ISLANDS
# Each island sits at the centre of the cells that the late change will touch. Gate inputs are tied
# low and the gates are kept as they are; the flops stay free, so that the clock tree and the scan
# chains take them in.
set ::scan_net [[[block] findBTerm $scan_enable] getNet]
set ::clock_net [[[block] findBTerm clk] getNet]

set engines 0
for {set engine 0} {$engine < 3} {incr engine} {
    set pattern [format $spare_engine_pattern $engine]
    if {[llength [instances_matching $pattern]]} {
        lappend spare_islands engine$engine $pattern
        incr engines
    }
}
if {!$engines} {
    stop_flow "spare islands: no engine load select matches $spare_engine_pattern"
}

# One group of spare cells around a point: a tie cell, then the cells on a grid six wide.
proc place_spare_group {group x y cells spread} {
    set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $::spare_tie] spare_${group}_tie]
    set low [odb::dbNet_create [block] spare_${group}_low]
    set high [odb::dbNet_create [block] spare_${group}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
    set_dont_touch [get_cells spare_${group}_tie]

    set index 0
    set step [dbu [expr {$spread / 6.0}]]
    foreach {name count} $cells {
        set master [[ord::get_db] findMaster $name]
        for {set n 0} {$n < $count} {incr n} {
            set spare [odb::dbInst_create [block] $master spare_${group}_$index]
            set column [expr {$index % 6 - 3}]
            set row [expr {$index / 6 - 2}]
            $spare setLocation [expr {round($x) + $column * $step}] [expr {round($y) + $row * $step}]
            $spare setPlacementStatus PLACED
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $::clock_net }
                        SCE { $iterm connect $::scan_net }
                        RESET_B { $iterm connect $high }
                        SCD {}
                        default { $iterm connect $low }
                    }
                }
            }
            if {![[$spare getMaster] isSequential]} {
                set_dont_touch [get_cells spare_${group}_$index]
            }
            incr index
        }
    }
}

foreach {island pattern} $spare_islands {
    set anchors [lmap inst [instances_matching $pattern] {
        expr {[$inst isPlaced] && ![[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    if {![llength $anchors]} {
        stop_flow "spare island $island: no placed cell matches $pattern"
    }
    set x 0.0
    set y 0.0
    foreach inst $anchors {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set x [expr {$x / [llength $anchors]}]
    set y [expr {$y / [llength $anchors]}]
    puts [format "spare island %s at %.1f %.1f, centred on %d cells" $island [microns $x] [microns $y] [llength $anchors]]
    place_spare_group $island $x $y $spare_cells $spare_spread
}

# SPARE GROUPS
# Groups for a later change in metal alone are shared out over the units by cell count and spread
# on a grid over each unit's largest box.
set unit_cells [dict create]
set all_cells 0
foreach {unit patterns boxes} $unit_regions {
    dict set unit_cells $unit 0
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    foreach {unit patterns boxes} $unit_regions {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
                break
            }
        }
        if {$matched} {
            dict incr unit_cells $unit
            incr all_cells
            break
        }
    }
}
set group_size [tcl::mathop::+ {*}[dict values [dict create {*}$spare_group_cells]]]
set group_count [expr {round($spare_share * $all_cells / $group_size)}]
set placed_groups 0
foreach {unit patterns boxes} $unit_regions {
    set count [expr {max(1, round(double($group_count) * [dict get $unit_cells $unit] / $all_cells))}]
    set largest [lindex [lsort -real -decreasing -command {apply {{a b} {
        expr {([lindex $a 2] - [lindex $a 0]) * ([lindex $a 3] - [lindex $a 1]) - ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1]) > 0 ? 1 : -1}
    }}} $boxes] 0]
    lassign $largest x0 y0 x1 y1
    set columns [expr {max(1, round(sqrt($count * ($x1 - $x0) / ($y1 - $y0))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    for {set n 0} {$n < $count} {incr n} {
        set x [expr {$x0 + ($n % $columns + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($n / $columns + 0.5) * ($y1 - $y0) / $rows}]
        place_spare_group ${unit}_$n [dbu $x] [dbu $y] $spare_group_cells $spare_spread
        puts [format "spare group %s_%d at %.1f %.1f" $unit $n $x $y]
        incr placed_groups
    }
}
puts "spare groups: $placed_groups of [expr {$group_size}] cells, for [expr {$spare_share * 100}]% of $all_cells unit cells"

global_connect

save_stage 6_spares
