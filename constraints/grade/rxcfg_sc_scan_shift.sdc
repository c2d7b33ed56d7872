# Hokitika-RXCFG partition rxcfg_sc, 1.2 GHz grade, scan shift: as release 1.3,
# since shift runs at 100 MHz in both grades

source [file join [file dirname [info script]] .. rxcfg_sc_scan_shift.sdc]
