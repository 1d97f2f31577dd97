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
write_timing_model -library_name mie_$corner -cell_name $top $::env(VIEWS_LIBERTY)
