# Release 1.2 on the routed database, ahead of the stage's own repair: spare
# cells, then cell recovery

source [file join [file dirname [info script]] spares.tcl]

insert_spares $::env(DESIGN_NAME)

# Cell power at the stage's uniform activity, in mW
proc cell_power_mw {} {
  with_output_to_variable text {report_power -corner slow -digits 6}
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    error "no total in report_power"
  }
  return [format %.3f [expr {$total * 1e3}]]
}

# Cell recovery
# The cells on paths with slack are made smaller and needless buffers go,
# within each cell's threshold flavour, so the SLVT share cannot grow. Paths
# keep 30 ps of setup slack, about release 1.1's margin in the partition:
# with none kept, the partition's recovery gave 0.01 mW more and left 13 ps.
if {$::env(DESIGN_NAME) eq "rxcfg"} {
  extract_routed eco
}
set_power_activity -input -activity $::env(POWER_ACTIVITY)
set before [cell_power_mw]
set cells_before [llength [get_cells *]]
repair_timing -recover_power 100 -skip_vt_swap -setup_margin 30
set after [cell_power_mw]
puts "Result: recovery cell power $before mW to $after mW, cells $cells_before to [llength [get_cells *]]"
