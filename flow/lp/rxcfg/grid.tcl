# Top grid of release 1.2: the release's grid, and the release's bump map in
# place of a new choice, so that chip integration keeps its bumps

source [file join [file dirname [info script]] .. common release.tcl]

run_release_stage rxcfg grid "# Grid analysis on a spread copy of the cells"

# Grid analysis at the release's bumps
set volts $::env(SUPPLY_VOLTS)
spread_for_analysis
set always_on_power [set_top_power $::env(POWER_ACTIVITY)]
report_power > [file join [stage_dir grid] power.rpt]
set bumps [read_bumps $::env(LP_RELEASE_BUMPS)]
report_drops [file join [stage_dir grid] ir.rpt] $bumps $volts [stage_dir grid] $::partition_power $always_on_power
file copy -force $::env(LP_RELEASE_BUMPS) [file join [stage_dir grid] bumps.csv]

# Feed points for sign-off's [power] table
set table [open [file join [stage_dir grid] sources.toml] w]
foreach net {VDD_SC VSS VDD_AO} {
  set points {}
  foreach point [bump_sources $bumps $net] {
    lassign $point x y
    lappend points [format {["M9", %.3f, %.3f]} $x $y]
  }
  puts $table "sources.$net = \[[join $points {, }]\]"
}
close $table
