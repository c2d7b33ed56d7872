# Top grid: followpins and M5 to M7 straps on VDD_AO, M8 and M9 over the
# whole die, VDD_SC over the partition

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common grid.tcl]
source [file join [file dirname [info script]] supply.tcl]

add_global_connection -net VDD_AO -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SC -inst_pattern $::env(PARTITION_INSTANCE) -pin_pattern {^VDD_SC$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AO -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_core_straps core {VDD_AO VSS}
add_pdn_stripe -grid core -layer M8 -width $::grid_upper_width -pitch $::grid_m8_pitch -offset 2.0 \
  -nets {VDD_AO VSS}
add_pdn_stripe -grid core -layer M9 -width $::grid_upper_width -pitch $::grid_m9_pitch -offset 2.0 \
  -nets {VDD_AO VSS}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

add_memory_grid CORE

define_pdn_grid -name partition -macro -instances $::env(PARTITION_INSTANCE) -voltage_domains CORE
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.08
pdngen

# pdngen runs one supply per strap over the whole die. Over the partition,
# the VDD_AO straps of M8 and M9 are handed to VDD_SC and cut 0.4 um short
# of its edge on either side, VSS runs through, and VDD_SC gets the M7 to
# M8 vias that its pins need.
proc strap_pieces {low high edge_low edge_high gap} {
  set pieces {}
  if {$low < $edge_low - $gap} {
    lappend pieces [list outside $low [expr {min($high, $edge_low - $gap)}]]
  }
  set inner_low [expr {$low < $edge_low ? $edge_low + $gap : $low}]
  set inner_high [expr {$high > $edge_high ? $edge_high - $gap : $high}]
  if {$inner_low < $inner_high} {
    lappend pieces [list inside $inner_low $inner_high]
  }
  if {$high > $edge_high + $gap} {
    lappend pieces [list outside [expr {max($low, $edge_high + $gap)}] $high]
  }
  return $pieces
}

proc hand_over_partition_straps {from to gap} {
  set block [ord::get_db_block]
  set partition [$block findInst $::env(PARTITION_INSTANCE)]
  set edge [$partition getBBox]
  set gap [um $gap]
  set from_wire [odb::dbSWire_create [$block findNet $from] ROUTED]
  set to_wire [odb::dbSWire_create [$block findNet $to] ROUTED]
  set moved 0
  foreach swire [[$block findNet $from] getSWires] {
    if {$swire eq $from_wire} {
      continue
    }
    foreach box [$swire getWires] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 <= [$edge xMin] - $gap || $x0 >= [$edge xMax] + $gap
          || $y1 <= [$edge yMin] - $gap || $y0 >= [$edge yMax] + $gap} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
          continue
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        # A via belongs to straps that stay whole only if it lies half a strap
        # beyond the cut
        set margin [expr {$gap + [um [expr {$::grid_upper_width / 2.0}]]}]
        if {$x > [$edge xMin] + $margin && $x < [$edge xMax] - $margin
            && $y > [$edge yMin] + $margin && $y < [$edge yMax] - $margin} {
          odb::dbSBox_create $to_wire $via $x $y STRIPE
        }
        odb::dbSBox_destroy $box
        incr moved
        continue
      }
      set layer [$box getTechLayer]
      if {[lsearch {M8 M9} [$layer getName]] < 0} {
        continue
      }
      # A strap that lies across the partition's side edge can belong to
      # neither rail there, so its piece beside the partition is dropped
      if {[$layer getName] eq "M8"} {
        set across [expr {$y0 < [$edge yMin] + $gap && $y1 > [$edge yMin] - $gap
          || $y0 < [$edge yMax] + $gap && $y1 > [$edge yMax] - $gap}]
        set inside [expr {$y0 >= [$edge yMin] && $y1 <= [$edge yMax]}]
        if {!$across && !$inside} {
          continue
        }
        foreach piece [strap_pieces $x0 $x1 [$edge xMin] [$edge xMax] $gap] {
          lassign $piece side low high
          if {$side eq "outside"} {
            odb::dbSBox_create $from_wire $layer $low $y0 $high $y1 STRIPE
          } elseif {!$across} {
            odb::dbSBox_create $to_wire $layer $low $y0 $high $y1 STRIPE
          }
        }
      } else {
        set across [expr {$x0 < [$edge xMin] + $gap && $x1 > [$edge xMin] - $gap
          || $x0 < [$edge xMax] + $gap && $x1 > [$edge xMax] - $gap}]
        set inside [expr {$x0 >= [$edge xMin] && $x1 <= [$edge xMax]}]
        if {!$across && !$inside} {
          continue
        }
        foreach piece [strap_pieces $y0 $y1 [$edge yMin] [$edge yMax] $gap] {
          lassign $piece side low high
          if {$side eq "outside"} {
            odb::dbSBox_create $from_wire $layer $x0 $low $x1 $high STRIPE
          } elseif {!$across} {
            odb::dbSBox_create $to_wire $layer $x0 $low $x1 $high STRIPE
          }
        }
      }
      odb::dbSBox_destroy $box
      incr moved
    }
  }
  puts "Result: $moved shapes of $from over the partition cut or handed to $to"
  return $to_wire
}

# Vias from the new VDD_SC straps of M8 to the partition's M7 pins, of the
# kind that pdngen used for VSS there
proc connect_partition_pins {net wire} {
  set block [ord::get_db_block]
  set partition [$block findInst $::env(PARTITION_INSTANCE)]
  lassign [$partition getLocation] origin_x origin_y
  set via_kind NULL
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"
          && [[[$partition getBBox] getBox] intersects [$box getBox]]} {
        set via_kind [$box getBlockVia]
        break
      }
    }
    if {$via_kind ne "NULL"} {
      break
    }
  }
  set pins {}
  foreach mpin [[[$partition getMaster] findMTerm $net] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq "M7"} {
        lappend pins [list [expr {$origin_x + [$geometry xMin]}] [expr {$origin_x + [$geometry xMax]}] \
          [expr {$origin_y + [$geometry yMin]}] [expr {$origin_y + [$geometry yMax]}]]
      }
    }
  }
  set count 0
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pin $pins {
      lassign $pin pin_x0 pin_x1 pin_y0 pin_y1
      set x [expr {($pin_x0 + $pin_x1) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > $pin_y0 && $y < $pin_y1} {
        odb::dbSBox_create $wire $via_kind $x $y STRIPE
        incr count
      }
    }
  }
  puts "Result: $count vias from $net on M8 to the partition's pins"
}

set partition_wire [hand_over_partition_straps VDD_AO VDD_SC $::grid_partition_cut]
connect_partition_pins VDD_SC $partition_wire

foreach net {VDD_AO VDD_SC VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

save_stage grid

# Bump sites on a 50 um grid, centred on the die; the first two columns
# lie over the west column and the last over the east strip
proc bump_sites {} {
  set columns [expr {int(floor(($::outline(die_width) - $::bump_size) / $::bump_pitch)) + 1}]
  set rows [expr {int(floor(($::outline(die_height) - $::bump_size) / $::bump_pitch)) + 1}]
  set x0 [expr {($::outline(die_width) - ($columns - 1) * $::bump_pitch) / 2.0}]
  set y0 [expr {($::outline(die_height) - ($rows - 1) * $::bump_pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list $column $row [expr {$x0 + $column * $::bump_pitch}] [expr {$y0 + $row * $::bump_pitch}]]
    }
  }
  return $sites
}

proc site_region {x y} {
  set partition_x1 [expr {$::outline(partition_x) + $::outline(partition_width)}]
  if {$y >= $::outline(partition_y) && $x >= $::outline(partition_x) && $x <= $partition_x1} {
    return partition
  }
  if {$x < $::outline(partition_x)} {
    return west
  }
  if {$x > $partition_x1} {
    return east
  }
  return south
}

# Sites of a region in checkerboard order, so that a rail's bumps spread
proc checkerboard {sites} {
  set keyed {}
  foreach site $sites {
    lassign $site column row
    lappend keyed [list [expr {($column + $row) % 2}] $site]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Sites over the partition give their first partition_vdd sites to VDD_SC,
# the always-on sites their first always_on_vdd to VDD_AO, and the rest
# return on VSS. Each always-on region comes first once, so that every
# region with load has a VDD_AO bump, the west column with lane 0 first.
# The band has no site of its own. The partition site of the lowest row in
# band_column may serve it instead, since that footprint reaches 5 um into
# the band and the band's VDD_AO straps of M9 end there.
proc assign_bumps {sites partition_vdd always_on_vdd band_column} {
  set by_region [dict create partition {} east {} west {} south {}]
  foreach site $sites {
    lassign $site column row x y
    set region [site_region $x $y]
    if {$region eq "partition" && $row == 0 && $column == $band_column} {
      set region south
    }
    dict lappend by_region $region $site
  }
  set assigned {}
  set count 0
  foreach site [checkerboard [dict get $by_region partition]] {
    lappend assigned [list {*}$site partition [expr {[incr count] <= $partition_vdd ? "VDD_SC" : "VSS"}]]
  }
  set firsts {}
  set rest {}
  foreach region {west east south} {
    set ordered [checkerboard [dict get $by_region $region]]
    if {[llength $ordered] > 0} {
      lappend firsts [list $region [lindex $ordered 0]]
    }
    foreach site [lrange $ordered 1 end] {
      lappend rest [list $region $site]
    }
  }
  set count 0
  foreach entry [concat $firsts $rest] {
    lassign $entry region site
    lappend assigned [list {*}$site $region [expr {[incr count] <= $always_on_vdd ? "VDD_AO" : "VSS"}]]
  }
  return $assigned
}

# Grid analysis on a spread copy of the cells
set volts $::env(SUPPLY_VOLTS)
spread_for_analysis
set always_on_power [set_top_power $::env(POWER_ACTIVITY)]
report_power > [file join [stage_dir grid] power.rpt]

# Bump counts and the band's site are tried in turn. Of the trials within
# 0.1 mV of the least worst drop over the three nets, the one with the
# least sum of the three is kept, so that a rail that is not the worst
# still gets the bump that helps it.
set sites [bump_sites]
set results {}
set trials [open [file join [stage_dir grid] bump_trials.rpt] w]
puts $trials [format "%-8s %-8s %-6s %10s %10s %10s" VDD_SC VDD_AO band "VDD_AO mV" "VDD_SC mV" "VSS mV"]
foreach partition_vdd {4 5 6} {
  foreach always_on_vdd {2 3 4 5 6} {
    foreach band_column {none 2 3 4} {
      set bumps [assign_bumps $sites $partition_vdd $always_on_vdd $band_column]
      set drops {}
      foreach net {VDD_AO VDD_SC VSS} {
        lappend drops [lindex [worst_node $net $bumps $volts [stage_dir grid]] 0]
      }
      puts $trials [format "%-8d %-8d %-6s %10.2f %10.2f %10.2f" $partition_vdd $always_on_vdd $band_column \
        {*}[lmap drop $drops {expr {1000 * $drop}}]]
      lappend results [list [tcl::mathfunc::max {*}$drops] [tcl::mathop::+ {*}$drops] $bumps]
    }
  }
}
close $trials
set least [lindex [lsort -real -index 0 $results] 0 0]
set best {}
foreach result $results {
  lassign $result worst total
  if {$worst < $least + 1e-4 && ($best eq "" || $total < [lindex $best 1])} {
    set best $result
  }
}

set bumps [lindex $best 2]
report_drops [file join [stage_dir grid] ir.rpt] $bumps $volts [stage_dir grid] $::partition_power $always_on_power
set map [open [file join [stage_dir grid] bumps.csv] w]
puts $map "column,row,x_um,y_um,region,net"
foreach bump $bumps {
  lassign $bump column row x y region net
  puts $map [format "%d,%d,%.3f,%.3f,%s,%s" $column $row $x $y $region $net]
}
close $map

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
