# Functional ECO on a routed database: the cones of the patched netlist, the
# sweep of the gates that die, and placement with every other cell locked.
# The edits file of flow/eco/eco_cones.py calls the eco_* procedures.

set ::eco_block [ord::get_db_block]
set ::eco_nets [dict create]
set ::eco_touched [dict create]
set ::eco_old_nets {}
set ::eco_added {}
set ::eco_removed {}
set ::eco_flops {}
set ::eco_roots {}
set ::eco_taps {}

proc eco_instance {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

# The database net of a cone net, made on first use
proc eco_net {name} {
  if {![dict exists $::eco_nets $name]} {
    dict set ::eco_nets $name [odb::dbNet_create $::eco_block $name]
  }
  return [dict get $::eco_nets $name]
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# A new register: the scan twin of its master, clocked and scan-enabled from
# the sibling's nets, and stitched into the sibling's chain just ahead of it
proc eco_flop {name master sibling} {
  set twin [lindex [scan_twin $master] 0]
  if {$twin eq ""} {
    error "eco: $master has no scan twin"
  }
  set neighbour [eco_instance $sibling]
  # The database keeps the brackets of a flattened name escaped, as the
  # release's registers have them, so that every reader of the DEF and the
  # netlist takes the name as one instance and not as a bus bit
  set inst [odb::dbInst_create $::eco_block [eco_master $twin] [string map {[ \\[ ] \\]} $name]]
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added [$inst getName]
  lappend ::eco_flops [$inst getName]

  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $sibling/$pin is not connected"
    }
    eco_connect $inst $pin $net
  }

  set output [odb::dbNet_create $::eco_block "eco1_q_[llength $::eco_flops]"]
  eco_connect $inst QN $output
  set scan_in [[$neighbour findITerm SI] getNet]
  if {$scan_in eq "NULL"} {
    error "eco: $sibling/SI is not connected"
  }
  eco_connect $inst SI $scan_in
  eco_connect $neighbour SI $output
}

# Leaves: an input port, a pin of the release or the output of a new
# register. A port is tapped on a last net of its buffer tree, of the port's
# own polarity, whose nearest load lies closest to the register that reads
# it, so that the new loads neither slow the tree's trunk for the release's
# paths nor cross the level. A net with no last net of that polarity is
# tapped where it is closest.
proc eco_leaf_port {target port near} {
  set bterm [$::eco_block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  lassign [[eco_instance $near] getLocation] near_x near_y
  set queue [list [list [$bterm getNet] 0 0]]
  set seen [dict create]
  set best [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || $depth > 12} {
      continue
    }
    dict set seen [$net getName] 1
    set closest ""
    set last 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
      if {$closest eq "" || $distance < $closest} {
        set closest $distance
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
          set last 0
          lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}] [expr {$depth + 1}]]
        }
      }
    }
    if {$inverted || $closest eq ""} {
      continue
    }
    foreach kind [expr {$last ? {last any} : {any}}] {
      if {![dict exists $best $kind] || $closest < [lindex [dict get $best $kind] 1]} {
        dict set best $kind [list $net $closest]
      }
    }
  }
  foreach kind {last any} {
    if {[dict exists $best $kind]} {
      set net [lindex [dict get $best $kind] 0]
      dict set ::eco_nets $target $net
      eco_touch $net
      return
    }
  }
  error "eco: no tap of $port near $near"
}

# A register's output feeds the new cone through a buffer of its own, placed
# at the register, so that the release's paths from that register see one
# small load more and not the cone's pins and wires
proc eco_leaf_cell {target name pin} {
  set driver [eco_instance $name]
  set iterm [$driver findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block "${target}_q"]
    $iterm connect $net
  }
  eco_touch $net
  set buffer [odb::dbInst_create $::eco_block [eco_master BUFx2_ASAP7_75t_R] "${target}_tap"]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_added [$buffer getName]
  lappend ::eco_taps [$buffer getName]
  eco_connect $buffer A $net
  eco_connect $buffer Y [eco_net $target]
}

proc eco_leaf_new {target name pin} {
  dict set ::eco_nets $target [[[eco_instance $name] findITerm $pin] getNet]
}

proc eco_cell {name master connections} {
  set inst [odb::dbInst_create $::eco_block [eco_master $master] $name]
  lappend ::eco_added $name
  foreach {pin net} $connections {
    eco_connect $inst $pin [eco_net $net]
  }
}

# A register's input moved to its new cone; the old net is swept later
proc eco_drive {name pin target} {
  lappend ::eco_roots $name
  set iterm [[eco_instance $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_old_nets [$old getName]
  }
  eco_connect [eco_instance $name] $pin [eco_net $target]
}

proc eco_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL)} [$master getName]]}]
}

# Gates whose outputs no longer drive anything, back through their inputs
proc eco_sweep {} {
  set work $::eco_old_nets
  while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$::eco_block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      if {![eco_is_logic $inst]} {
        continue
      }
      set others 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          incr others
        }
      }
      if {$others} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          lappend work [$input getName]
          eco_touch $input
        }
      }
      lappend ::eco_removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    dict set ::eco_touched $name 1
    odb::dbNet_destroy $net
  }
}

# New cells start at the mean place of the cells that share their nets, and
# the legalizer then finds them room with every other cell locked
proc eco_place {} {
  set added [lmap name $::eco_added {eco_instance $name}]
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || ([lsearch -exact $added $peer] >= 0 && $round == 0)} {
            continue
          }
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] && [lsearch -exact [concat $::eco_flops $::eco_taps] [$inst getName]] < 0} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }

  eco_legalize $added
}

# Legalize the given cells with every other placed cell locked
proc eco_legalize {movable} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc eco_root_pin {name} {
  return [get_pins "[string map {\[ \\[ \] \\]} $name]/D"]
}

# Setup and hold slack at the input of every register that the ECO drives
proc eco_report_roots {file} {
  set out [open $file w]
  foreach name $::eco_roots {
    set pin [eco_root_pin $name]
    puts $out [format "%-64s setup %8.2f  hold %8.2f" $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $out
}

# Setup of the new paths: the ECO's own cells on a path that keeps less than
# the margin move to a faster threshold flavour, the slowest stage first.
# Flavours share their footprint and pins, so the wires stay as routed.
proc eco_repair_setup {margin} {
  set count 0
  foreach name $::eco_roots {
    set pin [eco_root_pin $name]
    for {set round 0} {$round < 16 && [get_property $pin slack_max] < $margin} {incr round} {
      set path [find_timing_paths -to $pin -path_delay max]
      set slowest ""
      set slowest_delay -1
      set previous ""
      foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set full [get_full_name [get_property $point pin]]
        set inst_name [string range $full 0 [expr {[string last / $full] - 1}]]
        if {$previous ne "" && [lsearch -exact $::eco_added $inst_name] >= 0} {
          set master [[[eco_instance $inst_name] getMaster] getName]
          if {[regexp {_ASAP7_75t_(R|L)$} $master] && $arrival - $previous > $slowest_delay} {
            set slowest $inst_name
            set slowest_delay [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      if {$slowest eq ""} {
        break
      }
      set inst [eco_instance $slowest]
      set master [[$inst getMaster] getName]
      regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster
      regsub {_ASAP7_75t_R$} $faster {_ASAP7_75t_L} faster
      $inst swapMaster [eco_master $faster]
      incr count
    }
  }
  return $count
}

# Hold of the new paths: a buffer ahead of each register input that keeps
# less than the margin, as often as needed up to four times. Only the ECO's
# own paths are touched, so the release's cells and wires stay as they are.
proc eco_repair_hold {margin} {
  set count 0
  set nets {}
  global_route -start_incremental
  foreach name $::eco_roots {
    set pin [eco_root_pin $name]
    set inst [eco_instance $name]
    lassign [$inst getLocation] x y
    for {set round 0} {$round < 4 && [get_property $pin slack_min] < $margin} {incr round} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [from_dbu $x] [from_dbu $y]] -buffer_name eco1_hold -net_name eco1_hold]
      set added [$::eco_block findInst [get_full_name $buffer]]
      lappend ::eco_added [$added getName]
      foreach iterm [$added getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          eco_touch [$iterm getNet]
          lappend nets [$iterm getNet]
        }
      }
      incr count
    }
  }
  set buffers [lmap name [lrange $::eco_added end-[expr {$count - 1}] end] {eco_instance $name}]
  if {$count} {
    eco_legalize $buffers
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return $count
}

# Nets whose pins changed lose their wires, so that the router draws them again
proc eco_unroute {} {
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
