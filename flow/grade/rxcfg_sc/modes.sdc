# Functional and BIST modes of the partition at once, 1.2 GHz grade

source [file join [file dirname [info script]] .. .. .. constraints grade rxcfg_sc_func.sdc]

# The functional mode holds each BIST engine's running flag at 0, which hides
# the engines' paths into the memories. Left free, the flag lets repair see
# the paths of both modes, as sign-off times them one mode at a time.
foreach cell [get_cells *u_mbist.running*] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        unset_case_analysis $pin
    }
}
