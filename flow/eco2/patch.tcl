# Metal-only ECO, first step: the map's connections on the release's routed
# database, written as DEF with every wire as it was

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] edit.tcl]
source $::env(ECO2_MAP)

file mkdir [stage_dir patch]
eco2_apply [file join [stage_dir patch] changes.txt]
write_def [file join [stage_dir patch] edit.def]
