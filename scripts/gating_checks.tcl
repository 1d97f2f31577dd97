set corner $::env(GATING_CORNER)
set mode $::env(GATING_MODE)
set min_slack $::env(GATING_MIN_SLACK)

# LIBRARIES
# The SRAM macros have a typical view only, which every corner takes.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(GATING_MACRO_LIBS) {
    read_liberty $lib
}

# LAYOUT
read_verilog $::env(GATING_NETLIST)
link_design mie
read_spef $::env(GATING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATING_SDC)
set_propagated_clock [all_clocks]

proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# CLOCK GATES
set gates [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
if {[llength $gates] == 0} {
    puts "ERROR: no clock gate found"
    exit 1
}
puts "gates $mode $corner [llength $gates]"

# The enable and the test enable of each gate are checked against the rising edge of its clock pin,
# setup at the latch closing and hold at its opening.
set failed 0
foreach pin_name {GATE SCE} {
    set pins [get_pins -of_objects $gates -filter "lib_pin_name == $pin_name"]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 100000 -endpoint_path_count 1 \
            -sort_by_slack]
        set timed 0
        set worst ""
        set worst_pin ""
        set worst_start ""
        foreach end $paths {
            set slack [$end slack]
            if {$slack > 1e20 || $slack < -1e20} continue
            incr timed
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name [$end pin]]
                set worst_start [get_full_name [[[$end path] start_path] pin]]
            }
        }
        if {$worst eq ""} {
            # The test enable is held by case analysis in both modes, so it has no path. Every enable
            # must be timed.
            puts "gating $mode $corner $pin_name $check untimed of [llength $pins]"
            if {$pin_name eq "GATE"} {
                incr failed
            }
            continue
        }
        set status PASS
        if {[ns $worst] < $min_slack} {
            set status FAIL
            incr failed
        }
        puts "gating $mode $corner $pin_name $check $status worst [ns $worst] timed $timed of [llength $pins] at $worst_pin from $worst_start"
    }
}
puts "gating report done, $failed failed"
