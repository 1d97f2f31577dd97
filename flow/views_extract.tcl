source [file join [file dirname [info script]] common.tcl]
read_db $::env(VIEWS_DB)

# VIA RESISTANCE
# The platform's technology LEF gives the cut layers no resistance, so each takes the value of the
# kit's nominal technology LEF before extraction.
set technology [open $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
set cut 0
foreach line [split [read $technology] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "via resistance $layer $ohms"
    }
}
close $technology

# EXTRACTION
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
