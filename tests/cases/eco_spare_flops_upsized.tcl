# SPARE FLOPS RESIZED
# Appended to the generated ECO patch. Every spare flop of the scan twin's own drive is taken out
# of the spares by a new name, as if repair had resized them all, so that only the spare flops of
# another drive are left. The patch stage must take those for the new registers.
set case_hidden 0
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfrtp_1"} {
        $inst rename case_hidden_[$inst getName]
        incr case_hidden
    }
}
if {!$case_hidden} {
    stop_flow "ECO case: no spare sdfrtp_1 to hide"
}
puts "ECO case: $case_hidden spare sdfrtp_1 flops hidden"
