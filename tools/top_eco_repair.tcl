# Top ECO repair with laypnr's own commands, sourced by flow/rxcfg/eco.tcl

# Extracted, the tree put the south band's branches up to 30 ps after lane 0's
# column, against the floorplan document's 20 ps, though the tree step had
# estimated 6 ps. We even it on the routed wires, each round judged by the
# worst slack and kept only if it gains.
repair_clock_tree -max_skew 20 -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"

# Slow-corner clock arrivals of the registers, by the leaf buffer that drives them
proc leaf_arrivals {} {
  set block [ord::get_db_block]
  set leaves {}
  dict for {pin value} [dict get [::clock_arrival::sinks clk_core] slow] {
    if {[is_block_pin $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [$pin instance]]]
    set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
    dict lappend leaves [[[$net getFirstOutput] getInst] getName] $value
  }
  return $leaves
}

# The south band's branches stay late because their delay is in long wires.
# Lane 0's column comes earliest, so its BUFx12 leaves more than 18.5 ps ahead
# of the latest register become BUFx8. A smaller leaf speeds up its parent for
# the others, so this is repeated until no leaf is left that early.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
follow_edits
for {set pass 0} {$pass < 3} {incr pass} {
  set leaves [leaf_arrivals]
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
  set changed 0
  dict for {leaf arrivals} $leaves {
    set inst [[ord::get_db_block] findInst $leaf]
    if {[tcl::mathfunc::min {*}$arrivals] < $latest - 18.5
        && [[$inst getMaster] getName] eq "BUFx12_ASAP7_75t_R"} {
      replace_cell [get_cells $leaf] BUFx8_ASAP7_75t_R
      incr changed
    }
  }
  puts "leaf pass $pass: $changed leaves made smaller"
  if {$changed == 0} {
    break
  }
  follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
}
global_route -end_incremental

# Timing on extracted wires, with 15 ps of hold in hand as in the partition
repair_routed_timing -setup_margin 5 -hold_margin 15
