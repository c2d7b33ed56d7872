# Abstract and timing view of a routed level at the one corner loaded

source [file join [file dirname [info script]] .. common setup.tcl]
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS)} {
  source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) partition.tcl]
}
source [file join [file dirname [info script]] .. common finish.tcl]

set folder $::env(VIEW_DIR)
file mkdir $folder
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_view $folder $::env(DESIGN_NAME) $::env(VIEW_CORNER) $::env(VIEW_SPEF)
