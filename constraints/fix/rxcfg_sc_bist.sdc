# Hokitika-RXCFG partition rxcfg_sc, release 1.3.1, memory BIST: release 1.3's mode as it stands

source [file join [file dirname [info script]] .. rxcfg_sc_bist.sdc]
