# Scan flip-flops, and the clock gates open in scan shift

source [file join [file dirname [info script]] .. common release.tcl]
source [file join [file dirname [info script]] .. common gating.tcl]

run_release_stage rxcfg scan save_stage
connect_gate_test_enables scan_en
save_stage scan
