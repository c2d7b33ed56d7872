# Synthesis of release 1.3.1 and the 1.2 GHz grade with gatesyn: release
# 1.2's script with clock gating (tools/synth_gated.tcl), whose options it
# takes unchanged. Their mode files in constraints/fix and constraints/grade
# source the shared files one folder up, so read_sdc may read there too.

rename read_sdc ::gatesyn_read_sdc
proc read_sdc {args} {
    set shared [file dirname [file dirname [file normalize [lindex $args end]]]]
    ::gatesyn_read_sdc -read_dir $shared {*}$args
}

source [file join [file dirname [info script]] synth_gated.tcl]
