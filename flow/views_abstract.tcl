source [file join [file dirname [info script]] common.tcl]
read_db $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/mie.lef.full

# The met5 straps are the block's supply pins, and the chip may route on met5 between them, so the
# abstract's blanket obstruction on met5 is taken out. Signals stay on met1 to met4.
set full [open $out/mie.lef.full]
set lef [open $out/mie.lef w]
set in_obstruction 0
set skip 0
set removed 0
foreach line [split [string trimright [read $full] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skip [expr {$layer eq "met5"}]
        incr removed $skip
    }
    if {!$skip || !$in_obstruction} {
        puts $lef $line
    }
}
close $full
close $lef
file delete $out/mie.lef.full
if {$removed != 1} {
    stop_flow "expected one met5 obstruction in the abstract, found $removed"
}

# NETLISTS
# The plain netlist leaves out taps, decaps and fill, as the routed netlist does. The powered one
# keeps every cell with devices, so only the two fill masters go.
write_verilog -remove_cells [concat $fill_masters $tap_master] $out/mie.v
write_verilog -include_pwr_gnd -remove_cells [lsearch -all -inline $fill_masters *__fill_*] $out/mie.pg.v
