# Floorplan of release 1.2: the release's, with the release's pins

source [file join [file dirname [info script]] .. common release.tcl]

run_release_stage rxcfg_sc floorplan
copy_release_pins $::env(LP_RELEASE_SC_DEF)
save_stage floorplan
