# Metal-only ECO, routing: a scratch session from the trimmed DEF in which
# every net but the changed ones is held as special wiring, so the router
# can move nothing else. Only the changed nets' wiring is taken from here.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO2_TRIMMED_DEF)
set block [ord::get_db_block]

set routed {}
set gained {}
set changes [open $::env(ECO2_CHANGES)]
foreach line [split [read $changes] "\n"] {
  switch [lindex $line 0] {
    route {
      dict set routed [lindex $line 1] 1
    }
    gain {
      dict lappend gained [lindex $line 1] [lrange $line 2 3]
    }
  }
}
close $changes

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A stub from a changed net's new pins to the nearest of its old pins, as a
# net of its own, while the net keeps its whole wire
proc stub_net {net pins} {
  set block [$net getBlock]
  set stub [odb::dbNet_create $block "[$net getName]__stub"]
  set new {}
  foreach pin $pins {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    dict set new [$iterm getId] $iterm
  }
  lassign [center [lindex [dict values $new] 0]] x y
  set anchor {}
  set best inf
  foreach iterm [$net getITerms] {
    if {[dict exists $new [$iterm getId]]} {
      continue
    }
    lassign [center $iterm] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best} {
      set best $distance
      set anchor $iterm
    }
  }
  if {$anchor eq ""} {
    error "eco2: net [$net getName] has no old pin for its stub"
  }
  foreach iterm [concat [dict values $new] [list $anchor]] {
    $iterm disconnect
    $iterm connect $stub
  }
}

# Held nets
proc hold_wire {net} {
  set special [odb::dbSWire_create $net ROUTED]
  $::shapes begin [$net getWire]
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      lassign [$::shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$::shape getBox]
      odb::dbSBox_create $special [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
}

proc upper_wire {net} {
  $::shapes begin [$net getWire]
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] > 4} {
        return 1
      }
    } elseif {[[$::shape getTechLayer] getRoutingLevel] > 4} {
      return 1
    }
  }
  return 0
}

set held 0
set stubs 0
set kept {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $routed [$net getName]]} {
    hold_wire $net
    $net setSpecial
    incr held
  } elseif {[upper_wire $net]} {
    # A changed net with wire from V4 up keeps all of it, and the router
    # adds only the branch to its new pins
    if {![dict exists $gained [$net getName]]} {
      # Only trimmed: it keeps the rest of its wire as it is
      hold_wire $net
      $net setSpecial
      lappend kept [$net getName]
      continue
    }
    set stub_pins([$net getName]) [dict get $gained [$net getName]]
    hold_wire $net
    $net setSpecial
    incr stubs
  }
}
set out [open [file join $::env(ECO2_DIR) kept.txt] w]
puts $out [join $kept "\n"]
close $out
foreach name [array names stub_pins] {
  stub_net [$block findNet $name] $stub_pins($name)
}
puts "Result held nets $held, nets to route [dict size $routed], of which $stubs by a stub on their kept wire and [llength $kept] only trimmed"

# The changed nets stay on the masks up to M4
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc [file rootname $::env(ECO2_CHECK)]_last.rpt -droute_end_iter 64 -no_timing
detailed_route -check_only -output_drc $::env(ECO2_CHECK)
write_def $::env(ECO2_ROUTED_DEF)
