# Partition ECO of the 1.2 GHz grade: release 1.2's stage, then the tool's hook:
# the scan enable tree repaired, the routed tree evened and timing repaired again

source [file join [file dirname [info script]] .. .. rxcfg_sc eco.tcl]

remove_fillers
source $::env(ECO_REPAIR_TCL)
place_fillers
set violations [count_drc eco]
if {$violations > 0} {
  detailed_route -output_drc [file join [stage_dir eco] drc_again.rpt]
  set violations [count_drc eco]
}
set antennas [count_antennas eco]
save_stage eco

extract_routed eco
report_clock_tree eco clk_core
report_stage eco [list "antenna violations" $antennas "router violations" $violations]
