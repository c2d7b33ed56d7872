# ECO 1 on the released partition: the patched cones, sweep, placement with
# every other cell locked, incremental route and fill

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
source [file join [file dirname [info script]] .. eco eco_edit.tcl]

file mkdir [stage_dir patch]
set fillers_before [llength [lsearch -all -inline -regexp \
  [lmap inst [$::eco_block getInsts] {[$inst getMaster] getName}] {^FILLER}]]
remove_fillers

# Edits, between the two halves of the incremental global route
global_route -start_incremental
if {[catch {source $::env(ECO_CONES_TCL)} message]} {
  puts $::errorInfo
  error "eco: the edits stopped: $message"
}
eco_sweep
eco_place
eco_unroute
global_route -end_incremental

route_detailed patch

# Setup and hold of the new paths on their extracted wires, with 35 ps of
# setup and the release's 15 ps of hold in hand, and a second incremental route
# for the hold buffers
extract_routed patch
eco_report_roots [file join [stage_dir patch] roots_before.rpt]
set faster_cells [eco_repair_setup 35]
set hold_buffers [eco_repair_hold 15]
route_detailed patch

place_fillers
set violations [count_drc patch]
if {$violations > 0} {
  detailed_route -output_drc [file join [stage_dir patch] drc_again.rpt]
  set violations [count_drc patch]
}
set antennas [count_antennas patch]
save_stage patch

extract_routed patch
eco_report_roots [file join [stage_dir patch] roots.rpt]
report_clock_tree patch clk_core
report_stage patch [list "cells added" [llength $::eco_added] "cells removed" [llength $::eco_removed] \
  "nets rerouted" [dict size $::eco_touched] "faster cells" $faster_cells "hold buffers" $hold_buffers "fillers before" $fillers_before \
  "antenna violations" $antennas "router violations" $violations]

set out [open [file join [stage_dir patch] changes.txt] w]
foreach name $::eco_added {
  puts $out "added $name"
}
foreach name $::eco_removed {
  puts $out "removed $name"
}
close $out

# The patch stops the flow on a router violation or on negative slack at
# either corner, as the release's routed checks would
if {$violations > 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  error "eco: $violations router violations, setup [slack_ns [sta::worst_slack_cmd max]] ns,\
    hold [slack_ns [sta::worst_slack_cmd min]] ns"
}
