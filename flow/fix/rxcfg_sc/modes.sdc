# Functional and BIST modes of the partition at once, release 1.3.1

source [file join [file dirname [info script]] .. .. .. constraints fix rxcfg_sc_func.sdc]
