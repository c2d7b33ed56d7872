# Functional and BIST modes of the partition at once, 1.2 GHz grade

source [file join [file dirname [info script]] .. .. .. constraints grade rxcfg_sc_func.sdc]
