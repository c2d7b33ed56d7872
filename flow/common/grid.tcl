# Power grid layers that both levels share, and the grid analysis

# Strap pitches and bumps
set ::grid_m7_pitch 5.4
set ::grid_m8_pitch 5.4
set ::grid_m9_pitch 5.4
set ::grid_upper_width 1.6
set ::bump_pitch 50.0
set ::bump_size 14.0

# The top's M8 and M9 straps over the partition stop this far short of its
# edges. At 0.4 um the band's top VDD_AO strap of M8 (y 13.08 to 14.68,
# 0.44 um below the partition) stays whole under the partition.
set ::grid_partition_cut 0.4

proc add_core_straps {grid nets {m7_offset 2.0}} {
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3 -nets $nets
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -nets $nets
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch $::grid_m7_pitch -offset $m7_offset -nets $nets
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  # Vias of pdngen's default array stand 34 nm apart on V6, under the
  # 45 nm that the deck wants
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.08
}

# The memories' supply pins run on M4. Denser M5 straps over them carry a
# small memory's current, which one core strap alone would not.
proc add_memory_grid {domain} {
  set masters {}
  foreach inst [block_instances] {
    set name [[$inst getMaster] getName]
    if {[lsearch $masters $name] < 0 && $name ne $::env(PARTITION_NAME)} {
      lappend masters $name
    }
  }
  # The grid's halo stays inside the rows' keep-out, or the first rail
  # beyond it gets no via up to M5
  define_pdn_grid -name memories -macro -cells $masters -voltage_domains $domain \
    -halo [list [expr {$::env(MACRO_HALO_X) / 2.0}] [expr {$::env(MACRO_HALO_Y) / 2.0}]]
  # The supply pins stop 48 nm inside the memory's side edges, and a strap
  # must lie wholly on a pin to get its via. At an offset of 0.3 um the
  # sixteenth VDD strap over a 256x64 memory overhung its pins by 80 nm.
  # Offsets from 0.108 to 0.22 um keep every strap on the pins of both
  # memories.
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.2
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

# Source file for analyze_power_grid: one line a feed point
proc write_sources {file points volts} {
  set out [open $file w]
  foreach point $points {
    lassign $point x y size
    puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $out
}

# Power that the analysis counts for each instance: cells by the timer at
# a uniform activity, memories at the specification's figures
proc set_estimated_power {activity} {
  # Before the tree the clock port drives every flop, and the timer's slew
  # there would swell the flops' internal power: a built tree's slew stands in
  set_clock_transition $::env(CLOCK_SLEW) [all_clocks]
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
  foreach inst [block_instances] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(MACRO_POWER_W) $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::env(MACRO_POWER_W) $master]
    }
  }
}

# Cells spread and legalized once, so that their current lands about where
# it will be; the stage is saved before this and not after
proc spread_for_analysis {} {
  global_placement -density $::env(PLACE_DENSITY)
  detailed_placement
}

# Worst drop of a net from its sources, read from the voltage of every pin
proc worst_drop {net sources volts folder} {
  analyze_power_grid -net $net -vsrc $sources \
    -voltage_file [file join $folder $net.voltage.csv] \
    -error_file [file join $folder $net.errors.txt]
  set worst 0.0
  set out [open [file join $folder $net.voltage.csv]]
  gets $out
  while {[gets $out line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[string is double -strict $voltage]} {
      set drop [expr {abs($volts - $voltage)}]
      set worst [expr {max($worst, $drop)}]
    }
  }
  close $out
  return $worst
}
