source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEWS_CORNER)

# ONE CORNER
# Each model is written in a session of its own corner. With several corners loaded, every model
# takes the slow corner's clock-to-output.
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# MODEL
set ::clock_tree_built 1
read_constraints $::env(VIEWS_MODEL_SDC)

# The layout tool times the inputs of a gate that carry one signal as switching together, which
# speeds the early edge. The chip's static timer, and the views check that stands in for it, time
# them one by one, so the model is written as they read the block, by the tool's hook below: with
# the inputs switching together, the slow model's hold arc of ahb_htrans[1] was 29.4 ps under the
# routed block's slack, since the AHB decoder takes that input into one AND-OR gate on two pins
# (runs/r27).
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
if {![llength [info procs timing_model_setup]]} {
    stop_flow "no timing_model_setup in the layout tool's hook"
}
timing_model_setup
write_timing_model -library_name mie_$corner -cell_name $top $::env(VIEWS_LIBERTY)
