# Top ECO repair of release 1.2 with laypnr's own commands: release 1.1's
# hook, then the registers' clock arrivals evened on the routed tree

source [file join [file dirname [info script]] top_eco_repair.tcl]

# With the gates in the tree, the routed top spreads its registers' arrivals
# over 21 to 24 ps at the slow corner, while the tree step had them within
# 10 ps. The south band comes last: its branch ends in a BUFx12 that drives
# about 29 fF of wire along the band, and the 50 ps slew there slows the
# leaves behind it. Lane 0's gated registers come first. The release's pass
# only makes early BUFx12 leaves smaller, so three kinds of move follow, each
# tried on all its cells at once and kept only if it narrows the spread: the
# parents of late leaves one size larger (a larger leaf would load its parent
# and make its siblings later; behind a clock gate, whose size stays, the leaf
# itself is made larger), early clock gates one threshold flavour
# slower (a gate keeps its size, so its load on the tree), and early BUFx12
# leaves BUFx8. The slow corner has the south band last and the fast corner
# lane 0's gated registers, so moves are chosen at both corners and judged by
# the wider spread of the two.
proc larger_parent {master} {
  switch $master {
    BUFx4_ASAP7_75t_R { return BUFx8_ASAP7_75t_R }
    BUFx8_ASAP7_75t_R { return BUFx12_ASAP7_75t_R }
    BUFx12_ASAP7_75t_R { return BUFx16f_ASAP7_75t_R }
  }
  return ""
}

proc slower_leaf {master} {
  if {$master eq "BUFx12_ASAP7_75t_R"} {
    return BUFx8_ASAP7_75t_R
  }
  if {[regexp {^ICGx(\d+)_ASAP7_75t_(SL|L)$} $master -> size flavour]} {
    return [expr {$flavour eq "SL" ? "ICGx${size}_ASAP7_75t_L" : "ICGx${size}_ASAP7_75t_R"}]
  }
  return ""
}

# The cell that drives an instance's clock input, or "" at the port
proc clock_driver {inst} {
  set master [[$inst getMaster] getName]
  set pin [expr {[string match BUF* $master] || [string match INV* $master] ? "A" : "CLK"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc master_of {name} {
  return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

# The wider of the slow and the fast corner's spread of the top's registers
proc register_spread {} {
  set widest 0.0
  set sinks [::clock_arrival::sinks clk_core]
  foreach corner {slow fast} {
    set values {}
    dict for {pin value} [dict get $sinks $corner] {
      if {![is_block_pin $pin]} {
        lappend values $value
      }
    }
    set widest [tcl::mathfunc::max $widest [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  return $widest
}

# Arrivals of the top's registers by the leaf that drives them, at a corner
proc corner_leaves {corner} {
  set block [ord::get_db_block]
  set leaves [dict create]
  dict for {pin value} [dict get [::clock_arrival::sinks clk_core] $corner] {
    if {[is_block_pin $pin]} {
      continue
    }
    set leaf [clock_driver [$block findInst [get_full_name [$pin instance]]]]
    dict lappend leaves [$leaf getName] $value
  }
  return $leaves
}

# Where a leaf's registers stand at a corner: 1 late, -1 early, 0 neither
proc leaf_side {leaves leaf late early} {
  set all [concat {*}[dict values $leaves]]
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set latest [tcl::mathfunc::max {*}$all]
  set values [lsort -real [dict get $leaves $leaf]]
  if {[lindex $values [expr {[llength $values] / 2}]] > $mean + $late} {
    return 1
  }
  if {[lindex $values 0] < $latest - $early} {
    return -1
  }
  return 0
}

# Cells of one kind of move, as pairs of cell and new master. A leaf counts
# as late or early at one corner only where the other corner does not hold
# it at the opposite end.
proc leaf_moves {kind} {
  set slow [corner_leaves slow]
  set fast [corner_leaves fast]
  set moves [dict create]
  dict for {leaf arrivals} $slow {
    if {![dict exists $fast $leaf]} {
      continue
    }
    set sides [list [leaf_side $slow $leaf 6.0 15.0] [leaf_side $fast $leaf 6.0 15.0]]
    set master [master_of $leaf]
    switch $kind {
      late_parents {
        if {1 ni $sides || -1 in $sides} {
          continue
        }
        set parent [clock_driver [[ord::get_db_block] findInst $leaf]]
        if {$parent eq ""} {
          continue
        }
        if {[larger_parent [[$parent getMaster] getName]] ne ""} {
          dict set moves [$parent getName] [larger_parent [[$parent getMaster] getName]]
        } elseif {[string match ICG* [[$parent getMaster] getName]] && [larger_parent $master] ne ""} {
          dict set moves $leaf [larger_parent $master]
        }
      }
      early_leaves {
        if {-1 in $sides && 1 ni $sides && [slower_leaf $master] ne ""} {
          dict set moves $leaf [slower_leaf $master]
        }
      }
    }
  }
  return $moves
}

set extract "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
follow_edits
set spread [register_spread]
puts "clock balance: register spread [format %.1f $spread] ps"
set tried_in_vain 0
for {set round 0} {$round < 8 && $tried_in_vain < 2} {incr round} {
  set kind [lindex {late_parents early_leaves} [expr {$round % 2}]]
  set moves [leaf_moves $kind]
  if {[dict size $moves] == 0} {
    incr tried_in_vain
    continue
  }
  set undo [dict create]
  dict for {name master} $moves {
    dict set undo $name [master_of $name]
    replace_cell [get_cells $name] $master
  }
  follow_edits -detailed -extract_args $extract
  set trial_spread [register_spread]
  puts "clock balance: $kind, [dict size $moves] cells, spread [format %.1f $spread] to [format %.1f $trial_spread] ps"
  if {$trial_spread < $spread - 0.2} {
    set spread $trial_spread
    set tried_in_vain 0
    continue
  }
  dict for {name master} $undo {
    replace_cell [get_cells $name] $master
  }
  follow_edits -detailed -extract_args $extract
  set spread [register_spread]
  puts "clock balance: $kind taken back, spread [format %.1f $spread] ps"
  incr tried_in_vain
}

# The partition's registers sit behind its pin, which leaves the root through
# the ICGx1 domain gate; that gate keeps its cell, and the tree delays the
# top's side against it with single buffers below the root. Each size of
# each buffer that every top register lies behind is tried in turn, and the
# one that brings the partition's registers nearest the top's mean at the
# slow corner stays.
proc partition_offset {} {
  set values [dict values [dict get [::clock_arrival::sinks clk_core] slow]]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) / 1000.0}]
  lassign [partition_insertion slow] arrival insertion
  return [expr {1000.0 * ($arrival + $insertion - $mean)}]
}

proc top_trunk {} {
  set block [ord::get_db_block]
  set below [dict create]
  set registers 0
  dict for {pin value} [dict get [::clock_arrival::sinks clk_core] slow] {
    if {[is_block_pin $pin]} {
      continue
    }
    incr registers
    set node [clock_driver [$block findInst [get_full_name [$pin instance]]]]
    while {$node ne ""} {
      dict incr below [$node getName]
      set node [clock_driver $node]
    }
  }
  set trunk {}
  dict for {name count} $below {
    if {$count == $registers && [string match BUF* [master_of $name]]} {
      lappend trunk $name
    }
  }
  return $trunk
}

set trunk [top_trunk]
if {[llength $trunk] < 2} {
  error "the top's side of the clock tree has no buffer below its root"
}
foreach buffer [lrange $trunk 1 end] {
  set best [list [tcl::mathfunc::abs [partition_offset]] [master_of $buffer]]
  foreach size {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} {
    if {$size eq [lindex $best 1]} {
      continue
    }
    replace_cell [get_cells $buffer] $size
    follow_edits -detailed -extract_args $extract
    set offset [partition_offset]
    puts "top trunk: $buffer $size, partition registers [format %+.1f $offset] ps after the top's mean"
    if {abs($offset) < [lindex $best 0]} {
      set best [list [tcl::mathfunc::abs $offset] $size]
    }
  }
  if {[master_of $buffer] ne [lindex $best 1]} {
    replace_cell [get_cells $buffer] [lindex $best 1]
    follow_edits -detailed -extract_args $extract
  }
  puts "top trunk: $buffer [lindex $best 1] stays, partition registers [format %+.1f [partition_offset]] ps\
    after the top's mean, register spread [format %.1f [register_spread]] ps"
}
global_route -end_incremental
repair_routed_timing -setup_margin 5 -hold_margin 15
