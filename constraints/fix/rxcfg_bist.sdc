# Hokitika-RXCFG top level, release 1.3.1, memory BIST: release 1.3's mode as it stands

source [file join [file dirname [info script]] .. rxcfg_bist.sdc]
