# Top ECO on the routed database: the last timing and router faults

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] partition.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] .. common route.tcl]

file mkdir [stage_dir eco]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

remove_fillers

# Hand edits, when a round needs them
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}

# The routed tree evened, then timing on extracted wires, by the tool's hook
source $::env(ECO_REPAIR_TCL)

place_fillers
set violations [count_drc eco]
if {$violations > 0} {
  detailed_route -output_drc [file join [stage_dir eco] drc_again.rpt]
  set violations [count_drc eco]
}
set antennas [count_antennas eco]
save_stage eco

extract_parasitics -for_timing
report_clock_tree eco clk_core
report_clock_balance eco
report_stage eco [list "antenna violations" $antennas "router violations" $violations]
