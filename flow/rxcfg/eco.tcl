# Top ECO on the routed database: the last timing and router faults

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] partition.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] .. common route.tcl]

file mkdir [stage_dir eco]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

remove_fillers

# The tree on its routed wires. Extracted, it put the south band's branches up
# to 30 ps after lane 0's column, against the 20 ps bound of the floorplan
# document, though the tree step had estimated 6 ps. The tree is evened on the
# routed wires, each round judged by the worst slack and kept only if it gains.
repair_clock_tree -max_skew 20 -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"

# Hand edits, when a round needs them
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}

# Timing on extracted wires, with 15 ps of hold in hand as in the partition
repair_routed_timing -setup_margin 5 -hold_margin 15

place_fillers
set violations [count_drc eco]
if {$violations > 0} {
  finish_route
  set violations [count_drc eco]
}
set antennas [count_antennas eco]
save_stage eco

extract_parasitics -for_timing
report_clock_tree eco clk_core
report_clock_balance eco
report_stage eco [list "antenna violations" $antennas "router violations" $violations]
