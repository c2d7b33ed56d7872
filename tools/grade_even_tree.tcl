# Registers' clock arrivals evened on the routed tree of the 1.2 GHz grade,
# with laypnr's own commands; sourced by the ECO stage of either level

# Routing spread the partition's registers over 21 ps at the slow corner and
# 23 ps at the fast one, where the tree step had them within 13 ps, against
# the floorplan document's 20 ps. Two groups of leaves set it: one branch's
# leaves come 10 ps early at both corners and another's 10 ps late, and where
# clock gates are the leaves, the gates' own inputs differ by as much. We make
# late leaves earlier (the parent one size larger, else a gate one threshold
# flavour faster, and in a round of its own a buffer leaf one size larger, for
# leaves late by their own long wire) and early leaves later (a gate one flavour slower, a buffer
# one size smaller), each kind on all its cells at once, and keep a round only if the
# wider of the two corners' spreads narrows while setup stays above 1 ps and
# hold above 4 ps (or within 1 ps of where they were, if lower). Timing is
# repaired again on the extracted wires at the end.
proc even_clock_driver {inst} {
  set master [[$inst getMaster] getName]
  set pin [expr {[string match BUF* $master] ? "A" : "CLK"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc even_leaves {corner} {
  set block [ord::get_db_block]
  set leaves [dict create]
  dict for {pin value} [dict get [::clock_arrival::sinks clk_core] $corner] {
    if {[is_block_pin $pin]} { continue }
    set leaf [even_clock_driver [$block findInst [get_full_name [$pin instance]]]]
    dict lappend leaves [$leaf getName] $value
  }
  return $leaves
}

proc even_spread {} {
  set widest 0.0
  foreach corner {slow fast} {
    set all [concat {*}[dict values [even_leaves $corner]]]
    set widest [tcl::mathfunc::max $widest [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  return $widest
}

proc even_size {master step} {
  set sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  set index [lsearch $sizes $master]
  if {$index < 0 || $index + $step < 0 || $index + $step >= [llength $sizes]} { return "" }
  return [lindex $sizes [expr {$index + $step}]]
}

# A clock gate keeps its size, since that is its load on the tree, and
# changes its threshold flavour instead: step -1 is slower, 1 faster
proc even_flavour {master step} {
  if {![regexp {^(ICGx\d+_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
  set flavours {R L SL}
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} { return "" }
  return $stem[lindex $flavours $index]
}

# Moves of one kind: pairs of cell and new master
proc even_moves {kind} {
  set block [ord::get_db_block]
  set slow [even_leaves slow]
  set fast [even_leaves fast]
  set moves [dict create]
  foreach corner {slow fast} {
    set all [concat {*}[dict values [set $corner]]]
    set low($corner) [tcl::mathfunc::min {*}$all]
    set high($corner) [tcl::mathfunc::max {*}$all]
  }
  dict for {leaf arrivals} $slow {
    if {![dict exists $fast $leaf]} { continue }
    set inst [$block findInst $leaf]
    set late [expr {[tcl::mathfunc::max {*}$arrivals] > $high(slow) - 3.0
      && [tcl::mathfunc::max {*}[dict get $fast $leaf]] > $high(fast) - 5.0}]
    set early [expr {[tcl::mathfunc::min {*}$arrivals] < $low(slow) + 3.0
      && [tcl::mathfunc::min {*}[dict get $fast $leaf]] < $low(fast) + 5.0}]
    set master [[$inst getMaster] getName]
    if {$kind eq "late" && $late && !$early} {
      # The nearest buffer above the leaf that can grow, up to three levels
      set parent [even_clock_driver $inst]
      for {set level 0} {$level < 3 && $parent ne ""} {incr level} {
        if {[even_size [[$parent getMaster] getName] 1] ne ""} {
          break
        }
        set parent [even_clock_driver $parent]
      }
      if {$parent ne "" && [even_size [[$parent getMaster] getName] 1] ne ""} {
        dict set moves [$parent getName] [even_size [[$parent getMaster] getName] 1]
      } elseif {[even_flavour $master 1] ne ""} {
        dict set moves $leaf [even_flavour $master 1]
      }
    } elseif {$kind eq "late_leaf" && $late && !$early} {
      if {[even_size $master 1] ne ""} {
        dict set moves $leaf [even_size $master 1]
      }
    } elseif {$kind eq "early" && $early && !$late} {
      if {[even_flavour $master -1] ne ""} {
        dict set moves $leaf [even_flavour $master -1]
      } elseif {[even_size $master -1] ne ""} {
        dict set moves $leaf [even_size $master -1]
      }
    }
  }
  return $moves
}

set extract "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
follow_edits
set spread [even_spread]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "even: spread [format %.1f $spread] ps, setup [format %.1f $setup], hold [format %.1f $hold]"
set in_vain 0
for {set round 0} {$round < 15 && $in_vain < 3} {incr round} {
  set kind [lindex {late early late_leaf} [expr {$round % 3}]]
  set moves [even_moves $kind]
  if {[dict size $moves] == 0} {
    incr in_vain
    continue
  }
  set undo [dict create]
  dict for {name master} $moves {
    dict set undo $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
    replace_cell [get_cells $name] $master
  }
  follow_edits -detailed -extract_args $extract
  set trial [even_spread]
  set trial_setup [sta::worst_slack -max]
  set trial_hold [sta::worst_slack -min]
  puts "even: $kind, [dict size $moves] cells, spread [format %.1f $trial], setup [format %.1f $trial_setup], hold [format %.1f $trial_hold]"
  if {$trial < $spread - 0.2 && $trial_setup > min($setup, 2.0) - 1.0 && $trial_hold > min($hold, 5.0) - 1.0} {
    set spread $trial
    set setup $trial_setup
    set hold $trial_hold
    set in_vain 0
    continue
  }
  dict for {name master} $undo { replace_cell [get_cells $name] $master }
  follow_edits -detailed -extract_args $extract
  puts "even: $kind taken back"
  incr in_vain
}
global_route -end_incremental
puts "even: end spread [format %.1f [even_spread]]"

# Timing on the extracted wires once more, with 15 ps of hold in hand
repair_routed_timing -setup_margin 5 -hold_margin 15
