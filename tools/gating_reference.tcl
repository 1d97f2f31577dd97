# LIBRARIES
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DESIGN
# Open values are fixed as in the proof's synthesis of the candidate, so that both releases take the
# same value at each read past the end of an array.
read_rtl -top $::env(TOP) -undefined fixed {*}$::env(RTL_FILES)
write_elaborated_rtl $::env(OUT)
