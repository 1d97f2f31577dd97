# Ports under case analysis (scan_en in functional mode) are buffered too; laypnr leaves them alone by default.
set repair_design_options {-case_ports}
# ECO setup repair changes only cells of failing paths.
if {[info exists eco_timing_options]} {
    lappend eco_timing_options -few_cells
}
# So does the setup repair on the routed layout.
if {[info exists routed_timing_options]} {
    lappend routed_timing_options -few_cells
}
# Hand-off timing models are written as OpenSTA times the block: laypnr's joint-input timing,
# which speeds the early edge where inputs of a gate carry one signal, is off (help set_joint_inputs).
proc timing_model_setup {} {
    set_joint_inputs 0
}
