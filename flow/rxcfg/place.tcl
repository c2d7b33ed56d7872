# Top placement: chains stitched after a first placement, then timing-driven placement and repair

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] partition.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common place.tcl]
source [file join [file dirname [info script]] .. common report.tcl]

global_placement -density $::env(PLACE_DENSITY)
# Columns, so that no link of a chain jumps across the partition
stitch_chains [chains_by_clock $::env(SC_CHAINS) $::env(AO_CHAINS)] scan_in scan_out 10.0 columns

# A buffer at every port, so that the level's logic sees one small load
# and drives its neighbour through a cell of known strength
buffer_ports -inputs -outputs
group_port_buffers east_strip {dmap_* dscr_* ldpc_*}
group_port_buffers west_column {grant_* strobe_*}

# The clamps and the partition's clock gate keep their cells and names,
# which the constraints and the checks look for; unheld, repair rebuilt 22
# clamps into other gates. They are held only once the ports have their
# buffers, since buffer_ports passes over a port whose driver is held.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clamp_* [$inst getName]] || [$inst getName] eq "u_sc_clock_gate.u_icg"} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "Result: $held clamps and clock gate held"

# Each partition output drives its clamp alone. A buffer or hold cell on that
# net would sit on VDD_AO with its input floating while VDD_SC is off, so
# repair works on the clamp's output instead.
set isolated 0
foreach iterm [[[ord::get_db_block] findInst u_sc] getITerms] {
  set net [$iterm getNet]
  if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
    $net setDoNotTouch 1
    incr isolated
  }
}
puts "Result: $isolated partition output nets held"

global_placement -timing_driven -density $::env(PLACE_DENSITY)
release_regions
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement

# Legalizing the first repair's rebuilt cones cost up to 0.36 ns on lane 0's
# deepest paths, so a second round repairs what the moves broke
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

report_scan_enable scan_en
file mkdir [stage_dir place]
estimate_parasitics -placement
report_stage place
save_stage place
