# Views of the routed partition for the top: the abstract and one timing model a corner

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common finish.tcl]

set folder $::env(ABSTRACT_DIR)
file mkdir $folder
write_view $folder $::env(DESIGN_NAME) $::env(ABSTRACT_CORNER) \
  [file join [stage_dir final] $::env(DESIGN_NAME).spef]

# The abstract comes last, so that make finds it no older than the slow view
# that it is listed behind
if {$::env(ABSTRACT_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $::env(DESIGN_NAME).lef]
}
