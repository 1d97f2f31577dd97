set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers stay under their RTL names, also constant and equal ones, so that the
# equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The units keep their borders, so the cells are counted by unit and their names carry the unit's path.
set_keep_hierarchy $::env(SYNTH_UNITS)
# ENGINES other than the RTL's default only for the sizing trials
set rtl_options {}
if {[info exists ::env(MIE_ENGINES)] && $::env(MIE_ENGINES) ne ""} {
    lappend rtl_options -parameter ENGINES=$::env(MIE_ENGINES)
}
# A build for the proof against release 1.0 fixes the values that the language leaves open (reads past
# the end of an array) by the rule that the proof's reference also takes, so that neither side is free there.
if {[info exists ::env(SYNTH_PROOF)] && $::env(SYNTH_PROOF) ne ""} {
    lappend rtl_options -undefined fixed
}
read_rtl -top $::env(TOP) {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

synthesize -stages $::env(OUT)/stages

# REPORTS
report_cell_usage > $::env(OUT)/cells.rpt
report_design_area > $::env(OUT)/area.rpt
report_checks -path_count 20 > $::env(OUT)/timing.rpt
report_wns > $::env(OUT)/wns.rpt
report_tns > $::env(OUT)/tns.rpt

write_netlist -flat -paths $::env(OUT)/$::env(TOP).v
