# Partition grid: followpins, M5 to M7 straps, the M7 straps as its supply pins

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common grid.tcl]

add_global_connection -net VDD_SC -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_SC -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7

# The M7 straps are centred on the core, so that the last VDD_SC strap lies
# as close to the east edge as the first to the west edge. At the top's
# offset of 2.0 um, a core 180.1 um wide ended 4.6 um past its last VDD_SC
# strap, and the cells there dropped 2.90 mV against 1.90 mV before.
set core [[ord::get_db_block] getCoreArea]
set core_width [from_dbu [expr {[$core xMax] - [$core xMin]}]]
set m7_pairs [expr {int(floor(($core_width - 1.0) / $::grid_m7_pitch))}]
add_core_straps core {VDD_SC VSS} [expr {($core_width - $m7_pairs * $::grid_m7_pitch) / 2.0}]
add_memory_grid CORE
pdngen

check_power_grid -net VDD_SC -floorplanning
check_power_grid -net VSS -floorplanning

save_stage grid

# Grid analysis on a spread copy of the cells. The top's M8 straps feed
# every M7 strap once a pitch, so the sources stand there.
set volts $::env(SUPPLY_VOLTS)
set report [open [file join [stage_dir grid] ir.rpt] w]
spread_for_analysis
set_estimated_power $::env(POWER_ACTIVITY)
report_power > [file join [stage_dir grid] power.rpt]

# Estimate for the top, which counts the partition as one current
set memory_power 0.0
foreach inst [block_instances] {
  set memory_power [expr {$memory_power + [dict get $::env(MACRO_POWER_W) [[$inst getMaster] getName]]}]
}
set cell_power [lindex [sta::design_power [sta::cmd_corner]] 3]
report_value $report "cell power mW (estimate)" [format %.2f [expr {1000 * $cell_power}]]
report_value $report "memory power mW" [format %.2f [expr {1000 * $memory_power}]]
set out [open [file join [stage_dir grid] power.tcl] w]
puts $out "set ::partition_power [expr {$cell_power + $memory_power}]"
close $out

foreach net {VDD_SC VSS} {
  set points {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [from_dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
      for {set y [expr {[from_dbu [$box yMin]] + 1.0}]} {$y < [from_dbu [$box yMax]]} \
          {set y [expr {$y + $::grid_m8_pitch}]} {
        lappend points [list $x $y 0.5]
      }
    }
  }
  set sources [file join [stage_dir grid] $net.sources]
  write_sources $sources $points $volts
  set drop [worst_drop $net $sources $volts [stage_dir grid]]
  report_value $report "$net feed points" [llength $points]
  report_value $report "$net worst drop mV" [format %.2f [expr {1000 * $drop}]]
  report_value $report "$net worst drop pct" [format %.3f [expr {100 * $drop / $volts}]]
}
report_value $report "limit pct" $::env(IR_LIMIT_PCT)
close $report
