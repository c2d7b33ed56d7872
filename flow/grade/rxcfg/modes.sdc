# Functional, BIST and scan shift paths of the top at once, 1.2 GHz grade

source [file join [file dirname [info script]] .. .. .. constraints grade rxcfg_func.sdc]

# A free scan enable lets hold repair see the shift paths between flops
unset_case_analysis [get_ports scan_en]

# Scan inputs are false paths in the functional mode, but sign-off times
# their hold in scan shift, from the registers' mean clock arrival. Taking
# the hold side back lets repair pad the first flop of each chain.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
