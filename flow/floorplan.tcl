source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_layout_views
read_libraries
read_verilog $netlist
link_design $top
read_constraints $sdc

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set twin [dict create {*}$scan_map]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $twin [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_master {}
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_master $found
    }
}
set row_height [microns [$site_master getHeight]]
set site_width [microns [$site_master getWidth]]
lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
set columns [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($columns - round($columns)) > 1e-6 || abs($rows - round($rows)) > 1e-6
    || abs($core_left / $site_width - round($core_left / $site_width)) > 1e-6
    || abs($core_bottom / $row_height - round($core_bottom / $row_height)) > 1e-6} {
    stop_flow [format "core box %s is off the site grid (%.3f sites, %.3f rows)" $core_box $columns $rows]
}
puts [format "outline: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%% with taps" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area * (1.0 - $tap_density) + $tap_density * $core_area) / $core_area}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform/make_tracks.tcl

# MACROS
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc find_macro {pattern master} {
    set found [lmap inst [instances_matching $pattern] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
    if {[llength $found] != 1} {
        stop_flow "macro $pattern of $master: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

proc snap {value pitch origin} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set data_width 0.0
set data_height 0.0
set data_masters [[ord::get_db] findMaster $data_master]
set data_width [microns [$data_masters getWidth]]
set data_height [microns [$data_masters getHeight]]
set row_length [expr {3 * $data_width + 2 * $macro_gap}]
set row_west [snap [expr {$core_right - $row_length}] $site_width $core_left]

# North row faces its port 0 edge south, and the south row is mirrored to face north.
set x $row_west
foreach north $north_row south $south_row {
    set x [snap $x $site_width $core_left]
    place_at [find_macro $north $data_master] $x [expr {$core_top - $data_height}] R0
    place_at [find_macro $south $data_master] $x $core_bottom MX
    set x [expr {$x + $data_width + $macro_gap}]
}

# The tags stand at the east edge with their pin edges facing each other across the compare channel.
set tag [[ord::get_db] findMaster $tag_master]
set tag_width [microns [$tag getWidth]]
set tag_height [microns [$tag getHeight]]
set tag_x [snap [expr {$core_right - $tag_width}] $site_width $core_left]
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_at [find_macro $tag_north $tag_master] $tag_x [snap [expr {$middle + $tag_channel / 2.0}] $row_height $core_bottom] R0
place_at [find_macro $tag_south $tag_master] $tag_x [snap [expr {$middle - $tag_channel / 2.0 - $tag_height}] $row_height $core_bottom] MX

set placed 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            stop_flow "macro [$inst getName] has no place in the floorplan"
        }
        incr placed
    }
}
if {$placed != 8} {
    stop_flow "$placed macros placed, 8 expected"
}

# KEEP-OUTS
# Each macro gets a hard halo; the channels between macros of one row get soft blockages so that
# only buffers land there. The tag channel stays open for the tag compare.
set halo [dbu $macro_halo]
set rows {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach row [list $north_row $south_row] {
    set boxes [lmap pattern $row { [find_macro $pattern $data_master] getBBox }]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set channel [odb::dbBlockage_create [block] [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        $channel setSoft
    }
}

# PINS
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set pin_end [expr {min($pin_span, $row_west - $macro_halo)}]
set north_pins [ports_matching {s_axi_*}]
set south_pins [ports_matching {m_axi_*}]
set flash_pins [ports_matching {flash_*}]
# The hclk chain's scan pins stand with the AHB pins, beside its registers.
set control_patterns {ahb_* hclk hresetn}
foreach chain [dict get $scan_chains hclk] {
    lappend control_patterns ${scan_inputs}\\\[$chain\\\] ${scan_outputs}\\\[$chain\\\]
}
set control_pins [ports_matching $control_patterns]
set test_pins [lmap name [ports_matching {rst_n brownout_warn test_mode scan_*}] { expr {$name in $control_pins ? [continue] : $name} }]
set clock_pin [ports_matching {clk}]

set grouped [concat $north_pins $south_pins $flash_pins $control_pins $test_pins $clock_pin]
foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $grouped} {
        stop_flow "port [$bterm getName] has no side in the floorplan"
    }
}

proc band {fraction} {
    return [format %.2f [expr {$fraction * $::die_height}]]
}

set_io_pin_constraint -pin_names $north_pins -region top:[format %.2f $core_left]-[format %.2f $pin_end]
set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.2f $core_left]-[format %.2f $pin_end]
set_io_pin_constraint -pin_names $flash_pins -region left:[band [lindex $flash_band 0]]-[band [lindex $flash_band 1]]
set_io_pin_constraint -pin_names $control_pins -region left:[band [lindex $control_band 0]]-[band [lindex $control_band 1]]
set_io_pin_constraint -pin_names $test_pins -region left:[band [lindex $test_band 0]]-[band [lindex $test_band 1]]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [band $clock_height]] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 1_floorplan
write_def $build/1_floorplan.def
