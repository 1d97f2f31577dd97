source [file join [file dirname [info script]] common.tcl]
load_stage 4_scan_swap

source [file join [file dirname [info script]] port_registers.tcl]

# PORT REGISTERS
set port_flops [place_at_pins [port_registers] $port_register_rows $port_register_padding]

# UNIT REGIONS
# Each unit's cells are held to its boxes while they are spread. The placer keeps cells of no region
# out of every region, so the top level's few cells join the region of the unit they connect to most.
set regions [dict create]
set unit_of [dict create]
foreach {unit patterns boxes} $unit_regions {
    set region [odb::dbRegion_create [block] $unit]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    dict set regions $unit $region
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set unit_of [$inst getName] $unit
                break
            }
        }
    }
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $unit_of [$inst getName]]} continue
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $unit_of $name]} {
                dict incr votes [dict get $unit_of $name]
            }
        }
    }
    if {[dict size $votes]} {
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set unit_of [$inst getName] $unit
    }
}
set members [dict create]
foreach inst [[block] getInsts] {
    if {[dict exists $unit_of [$inst getName]]} {
        set unit [dict get $unit_of [$inst getName]]
        [dict get $regions $unit] addInst $inst
        dict incr members $unit
    }
}
dict for {unit region} $regions {
    if {![dict exists $members $unit]} {
        stop_flow "region $unit: no cell matches its patterns"
    }
    puts "region $unit: [dict get $members $unit] cells"
}

# GLOBAL PLACEMENT
# The netlist is left as it is here, since the placer's buffers would belong to no region.
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 -random_seed $place_seed
foreach inst $port_flops {
    $inst setPlacementStatus PLACED
}
dict for {unit region} $regions {
    odb::dbRegion_destroy $region
}

# MACROS
# Every macro stays where the floorplan put it: placed, fixed, on the site and manufacturing grids,
# inside the core and clear of the others.
set core [[block] getCoreArea]
set site_step [[lindex [[block] getRows] 0] getSpacing]
set grid_step [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set macros [lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 8} {
    stop_flow "[llength $macros] macros, 8 expected"
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        stop_flow "macro [$inst getName] is not fixed"
    }
    if {([$box xMin] - [$core xMin]) % $site_step || [$box xMin] % $grid_step || [$box yMin] % $grid_step} {
        stop_flow "macro [$inst getName] at [microns [$box xMin]] [microns [$box yMin]] is off the site or manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop_flow "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            stop_flow "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# SUPPLIES
set unconnected 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    stop_flow "$unconnected supply pins are unconnected"
}

# The cells are not on their rows yet, so the grid is checked as at the floorplan: every strap, ring
# and macro supply pin must reach the block's pins.
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} result]} {
        stop_flow "power grid of $net: $result"
    }
}

# CONSTRAINTS
# Scan data pins are left out here, since the chains are stitched at the next stages.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $build/reports/5_check_setup.rpt
set open_ends {}
set listed 0
set counted 0
set reading 0
set report [open $build/reports/5_check_setup.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoint} $line -> counted]} {
        set reading 1
        continue
    }
    if {$reading && [regexp {^\s+(\S+)$} $line -> pin]} {
        incr listed
        if {![string match */SCD $pin]} {
            lappend open_ends $pin
        }
    } else {
        set reading 0
    }
}
close $report
if {$listed != $counted} {
    stop_flow "check_setup counts $counted unconstrained endpoints and lists $listed"
}
if {[llength $open_ends]} {
    stop_flow "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/reports/5_global_place_setup.rpt
report_worst_slack -max -digits 3 > $build/reports/5_global_place_wns.rpt
report_tns -digits 3 > $build/reports/5_global_place_tns.rpt

save_stage 5_global_place
write_def $build/5_global_place.def
