# Functional, BIST and scan shift paths of the top at once, 1.2 GHz grade

source [file join [file dirname [info script]] .. .. .. constraints grade rxcfg_func.sdc]

# The functional mode holds lane 0's BIST flag at 0, which hides the
# engine's paths into the memories. Left free, the flag lets repair see the
# paths of both modes, as sign-off times them one mode at a time.
foreach cell [get_cells *u_mbist.running*] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        unset_case_analysis $pin
    }
}

# A free scan enable lets hold repair see the shift paths between flops
unset_case_analysis [get_ports scan_en]

# Scan inputs are false paths in the functional mode, but sign-off times
# their hold in scan shift, from the registers' mean clock arrival. Taking
# the hold side back lets repair pad the first flop of each chain.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
