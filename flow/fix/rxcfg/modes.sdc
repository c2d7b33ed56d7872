# Functional, BIST and scan shift paths of the top at once, release 1.3.1

source [file join [file dirname [info script]] .. .. .. constraints fix rxcfg_func.sdc]

# A free scan enable lets hold repair see the shift paths between flops
unset_case_analysis [get_ports scan_en]

# Scan inputs are false paths in the functional mode, but sign-off times
# their hold in scan shift, from the registers' mean clock arrival. Taking
# the hold side back lets repair pad the first flop of each chain.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
