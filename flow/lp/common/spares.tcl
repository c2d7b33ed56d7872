# Spare gates for metal-only fixes, in clusters on a grid over every region

set ::spare_pitch 25.0
set ::spare_memory_margin 2.0

# Kind, cell, count, tie
# Each input is tied to the level at which the cell leaks least in the kit's
# Liberty, so NAND2 and BUF inputs are low and all others high.
set ::spare_gates {
  inv   INVx2_ASAP7_75t_R   2 high
  buf   BUFx4_ASAP7_75t_R   1 low
  nand2 NAND2x1_ASAP7_75t_R 2 low
  nor2  NOR2x1_ASAP7_75t_R  2 high
  aoi22 AOI22x1_ASAP7_75t_R 1 high
  oai22 OAI22x1_ASAP7_75t_R 1 high
  ao22  AO22x1_ASAP7_75t_R  1 high
}
set ::spare_ties {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}

# Regions of a level as name and box in microns
proc spare_regions {level} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [from_dbu [$core xMin]]
  set core_y0 [from_dbu [$core yMin]]
  set core_x1 [from_dbu [$core xMax]]
  set core_y1 [from_dbu [$core yMax]]
  if {$level eq "rxcfg"} {
    return [list \
      west [list $core_x0 $::outline(partition_y) $::outline(partition_x) $core_y1] \
      south [list $core_x0 $core_y0 $::outline(east_x) $::outline(partition_y)] \
      east [list $::outline(east_x) $core_y0 $core_x1 $core_y1]]
  }

  # Lanes of the partition split halfway between their memories
  set bands [expr {$::outline(lane_layout) eq "bands"}]
  set spans {}
  dict for {lane macros} [lane_macros] {
    set low inf
    set high -inf
    foreach inst [concat [dict get $macros large] [dict get $macros small]] {
      set box [$inst getBBox]
      set low [expr {min($low, [from_dbu [expr {$bands ? [$box yMin] : [$box xMin]}]])}]
      set high [expr {max($high, [from_dbu [expr {$bands ? [$box yMax] : [$box xMax]}]])}]
    }
    lappend spans [list $lane $low $high]
  }
  set spans [lsort -real -index 1 $spans]
  set start [expr {$bands ? $core_y0 : $core_x0}]
  set regions {}
  foreach span $spans next [lrange $spans 1 end] {
    lassign $span lane low high
    if {$next eq ""} {
      set end [expr {$bands ? $core_y1 : $core_x1}]
    } else {
      set end [expr {($high + [lindex $next 1]) / 2.0}]
    }
    if {$bands} {
      lappend regions lane$lane [list $core_x0 $start $core_x1 $end]
    } else {
      lappend regions lane$lane [list $start $core_y0 $end $core_y1]
    }
    set start $end
  }
  return $regions
}

proc spare_overlaps {x y half_x half_y box} {
  lassign $box x0 y0 x1 y1
  expr {$x + $half_x > $x0 && $x - $half_x < $x1 && $y + $half_y > $y0 && $y - $half_y < $y1}
}

proc spare_fits {x y half_x half_y region blockages} {
  lassign $region x0 y0 x1 y1
  if {$x - $half_x < $x0 || $x + $half_x > $x1 || $y - $half_y < $y0 || $y + $half_y > $y1} {
    return 0
  }
  foreach box $blockages {
    if {[spare_overlaps $x $y $half_x $half_y $box]} {
      return 0
    }
  }
  return 1
}

# Cluster centres of one region: column, row, x and y
# A grid point on a memory moves to the nearest clear side of it, which puts
# clusters into the channels beside the memories. It is dropped if another
# cluster is already within half a pitch.
proc spare_sites {region pitch blockages half_x half_y} {
  lassign $region x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch - 1e-6)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch - 1e-6)))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  set sites {}
  set moved {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + ($column + 0.5) * $step_x}]
      set y [expr {$y0 + ($row + 0.5) * $step_y}]
      if {[spare_fits $x $y $half_x $half_y $region $blockages]} {
        lappend sites [list $column $row $x $y]
        continue
      }
      set spots {}
      foreach box $blockages {
        if {[spare_overlaps $x $y $half_x $half_y $box]} {
          lassign $box bx0 by0 bx1 by1
          lappend spots [list [expr {$bx0 - $half_x}] $y] [list [expr {$bx1 + $half_x}] $y] \
            [list $x [expr {$by0 - $half_y}]] [list $x [expr {$by1 + $half_y}]]
        }
      }
      set spots [lsort -real -index 2 [lmap spot $spots {
        lassign $spot sx sy
        list $sx $sy [expr {abs($sx - $x) + abs($sy - $y)}]
      }]]
      foreach spot $spots {
        lassign $spot sx sy
        if {[spare_fits $sx $sy $half_x $half_y $region $blockages]} {
          lappend moved [list $column $row $sx $sy]
          break
        }
      }
    }
  }
  foreach site $moved {
    lassign $site column row x y
    set near 0
    foreach other $sites {
      if {max(abs([lindex $other 2] - $x), abs([lindex $other 3] - $y)) < $pitch / 2.0} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend sites $site
    }
  }
  return $sites
}

proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc spare_output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "[$master getName] has no output"
}

proc insert_spares {level} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {[llength [get_cells -quiet spare_*]] > 0} {
    error "the design already holds spare cells"
  }

  foreach name [concat [dict values $::spare_ties] [lmap {kind name count tie} $::spare_gates {set name}]] {
    if {[$db findMaster $name] eq "NULL"} {
      error "no cell $name in the libraries"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        error "spare cell $name is barred by $pattern"
      }
    }
  }

  # Cells of a cluster, ties first
  set cells {}
  dict for {tie name} $::spare_ties {
    lappend cells [list tie_$tie $name $tie [list [spare_output_pin [$db findMaster $name]]]]
  }
  foreach {kind name count tie} $::spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $name $tie [spare_input_pins [$db findMaster $name]]]
    }
  }
  set row_width 0.0
  foreach cell $cells {
    set row_width [expr {$row_width + [from_dbu [[$db findMaster [lindex $cell 1]] getWidth]] / 2.0}]
  }

  # Memories and, at the top, the partition, each with its keep-out and a margin
  set blockages {}
  set margin_x [expr {$::env(MACRO_HALO_X) + $::spare_memory_margin}]
  set margin_y [expr {$::env(MACRO_HALO_Y) + $::spare_memory_margin}]
  foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend blockages [list [expr {[from_dbu [$box xMin]] - $margin_x}] [expr {[from_dbu [$box yMin]] - $margin_y}] \
      [expr {[from_dbu [$box xMax]] + $margin_x}] [expr {[from_dbu [$box yMax]] + $margin_y}]]
  }

  # Row and site grid
  set core [$block getCoreArea]
  set core_x [from_dbu [$core xMin]]
  set core_y [from_dbu [$core yMin]]
  set first_row [lindex [$block getRows] 0]
  set site_width [from_dbu [[$first_row getSite] getWidth]]
  set row_height [from_dbu [[$first_row getSite] getHeight]]
  set orients [dict create]
  foreach row [$block getRows] {
    set index [expr {round(([from_dbu [lindex [$row getOrigin] 1]] - $core_y) / $row_height)}]
    dict set orients $index [$row getOrient]
  }

  # Two rows of cells a cluster
  set half_x [expr {$row_width / 2.0 + $site_width}]
  set half_y $row_height
  set clusters 0
  set gates 0
  set ties 0
  set regions [spare_regions $level]
  if {[llength $regions] != 6} {
    error "$level has [expr {[llength $regions] / 2}] regions for spare cells, not 3"
  }
  foreach {region box} $regions {
    set sites [spare_sites $box $::spare_pitch $blockages $half_x $half_y]
    if {[llength $sites] == 0} {
      error "region $region of $level got no spare cells"
    }
    foreach site $sites {
      lassign $site column row x y
      set prefix spare_${region}_${column}_$row
      set tie_nets [dict create]
      dict for {tie name} $::spare_ties {
        dict set tie_nets $tie [make_net ${prefix}_$tie]
      }
      set row_index [expr {round(($y - $core_y) / $row_height)}]
      set left [expr {$core_x + round(($x - $half_x + $site_width - $core_x) / $site_width) * $site_width}]
      set next_x [list $left $left]
      set count 0
      foreach cell $cells {
        lassign $cell kind name tie pins
        set inst_name ${prefix}_$kind
        make_instance $inst_name $name
        foreach pin $pins {
          connect_pin [dict get $tie_nets $tie] $inst_name/$pin
        }
        if {[string match tie_* $kind]} {
          incr ties
        } else {
          incr gates
        }
        set line [expr {$count % 2}]
        set cell_row [expr {$row_index + $line}]
        set orient [expr {[dict exists $orients $cell_row] ? [dict get $orients $cell_row] : "R0"}]
        place_inst -name $inst_name -location [list [lindex $next_x $line] [expr {$core_y + $cell_row * $row_height}]] \
          -orientation $orient -status PLACED
        lset next_x $line [expr {[lindex $next_x $line] + [from_dbu [[$db findMaster $name] getWidth]]}]
        incr count
      }
      incr clusters
    }
    puts "Spares: $region [llength $sites] clusters on a [format %.0f $::spare_pitch] um grid"
  }

  # Spares into free sites with every other cell held, so that no routed
  # wire has to move for them
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # The top extracts right after its edits, and an unrouted net stops the
  # extraction there, so the tie nets are routed at once
  global_route -start_incremental
  global_route -end_incremental
  detailed_route

  # Repair and recovery would size the spares and merge their ties, since
  # nothing reads them
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]

  # Supplies by the level's own global connections
  global_connect
  set supply [expr {$level eq "rxcfg" ? "VDD_AO" : "VDD_SC"}]
  foreach inst [get_cells spare_*] {
    set iterm [[$block findInst [get_full_name $inst]] findITerm VDD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
      error "spare cell [get_full_name $inst] is not on $supply"
    }
  }
  puts "Result: spare cells $gates in $clusters clusters"
  puts "Spares: $ties tie cells on $supply"
}
