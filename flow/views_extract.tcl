source [file join [file dirname [info script]] common.tcl]
read_db $::env(VIEWS_DB)

# VIA RESISTANCE
set_cut_resistances

# EXTRACTION
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
