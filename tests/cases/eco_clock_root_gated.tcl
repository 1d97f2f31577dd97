# CLOCK ROOT GATED
# Appended to the generated ECO patch. A clock gate between the clk port and the root of its tree
# leaves no free-running leaf in the core clock domain, so the first new flop (nb_epoch_q of
# engine 0) has no leaf to join and the patch stage must stop there.
set root_port_net [[[block] findBTerm clk] getNet]
set root_loads [$root_port_net getITerms]
set root_place [[[lindex $root_loads 0] getInst] getLocation]
set root_gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set room [expr {[$root_gate_master getWidth] + 4 * $site_width}]

# ROOM FOR THE GATE
# The gate takes the place of the nearest run of fill and decap cells that holds it with two sites
# to spare on each side, so that the layout stays legal and only the clock leaves are at fault.
set fill_rows [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        lassign [$inst getLocation] x y
        dict lappend fill_rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
set best_run {}
set best_distance 1e12
dict for {y cells} $fill_rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {[llength $run] && [lindex $cell 0] != [lindex $run end 1]} {
            set run {}
        }
        lappend run $cell
        while {[llength $run] && [lindex $run end 1] - [lindex $run 0 0] >= $room} {
            set distance [expr {abs([lindex $run 0 0] - [lindex $root_place 0]) + abs($y - [lindex $root_place 1])}]
            if {$distance < $best_distance} {
                set best_run $run
                set best_distance $distance
            }
            set run [lrange $run 1 end]
        }
    }
}
if {![llength $best_run]} {
    stop_flow "ECO case: no room for the root clock gate"
}
set root_gate_orient [[lindex $best_run 0 2] getOrient]
lassign [[lindex $best_run 0 2] getLocation] root_gate_x root_gate_y
foreach cell $best_run {
    odb::dbInst_destroy [lindex $cell 2]
}

# GATE IN FRONT OF THE ROOT
set root_gate [odb::dbInst_create [block] $root_gate_master case_root_gate]
$root_gate setOrient $root_gate_orient
$root_gate setLocation [expr {$root_gate_x + 2 * $site_width}] $root_gate_y
$root_gate setPlacementStatus PLACED

set gated_root_net [odb::dbNet_create [block] case_gated_clk]
foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $gated_root_net
}
[$root_gate findITerm CLK] connect $root_port_net
[$root_gate findITerm GCLK] connect $gated_root_net
puts "ECO case: [llength $root_loads] load of clk moved behind [$root_gate getName] at [$root_gate getLocation]"
