# Hokitika-RXCFG top level, 1.2 GHz grade, scan shift: release 1.3's, with
# the grade's crossing bound in place of the release's

source [file join [file dirname [info script]] .. rxcfg_scan_shift.sdc]
source [file join [file dirname [info script]] rxcfg_top_crossings.sdc]
