# Flat timing of the top with the partition's netlist inside, one mode at one corner

proc stop {message} {
  puts "Error: flat timing: $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set mode [require FLAT_MODE]
set corner [require FLAT_CORNER]
set sdc [require FLAT_SDC]
set out_dir [require FLAT_OUT_DIR]
set top [require FLAT_TOP]
set instance [require FLAT_INSTANCE]
file mkdir $out_dir

# Libraries of the corner, and the macros' typical views
set libraries [concat [require FLAT_LIBS] [require FLAT_MACRO_LIBS]]
foreach lib $libraries {
  if {![file readable $lib]} {
    stop "library $lib of corner $corner is missing"
  }
}
foreach lib $libraries {
  if {[catch {read_liberty $lib} message]} {
    stop "library $lib of corner $corner: $message"
  }
}

# Both netlists, linked as one hierarchy
foreach netlist [list [require FLAT_TOP_NETLIST] [require FLAT_BLOCK_NETLIST]] {
  if {![file readable $netlist]} {
    stop "netlist $netlist is missing"
  }
  read_verilog $netlist
}
if {![link_design $top]} {
  stop "$top does not link"
}
if {[llength [get_cells -quiet $instance]] != 1 || [get_property [get_cells $instance] is_hierarchical] != 1} {
  stop "$instance is not linked as a netlist"
}

# Parasitics: the top's, then the partition's under its instance
foreach {spef path} [list [require FLAT_TOP_SPEF] "" [require FLAT_BLOCK_SPEF] $instance] {
  if {![file readable $spef]} {
    stop "parasitics $spef are missing"
  }
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $spef} message]} {
    stop "parasitics $spef: $message"
  }
}

# Port budgets
# The constraints count each budget from the mean clock arrival through a
# reference pin on the register nearest that mean (at_mean_arrival). This
# timer takes a reference pin's clock as a capture clock, early for setup and
# late for hold, which moves every budget off the mean by half the derated
# spread of that register's clock path (about 34 ps at the slow corner). Such
# a delay is set against the clock's edge instead and moved by the mean. Any
# other reference pin fails the run, since its delay means something else.
set port_means {}

proc budget_from_mean {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [::sta::$command {*}$arguments]
  }
  set clock_at [lsearch -exact $arguments -clock]
  if {$clock_at < 0} {
    error "$command: a reference pin without a clock"
  }
  set clock [lindex $arguments $clock_at+1]
  if {![dict exists $::port_means $clock]} {
    dict set ::port_means $clock [list [lindex [at_mean_arrival $clock] 3] [mean_clock_arrival $clock]]
  }
  lassign [dict get $::port_means $clock] nearest mean
  set reference [lindex $arguments $at+1]
  if {$reference ne $nearest} {
    error "$command: reference pin [get_full_name $reference] is not the register nearest the mean arrival of $clock"
  }
  set arguments [lreplace $arguments $at $at+1]

  set delay -1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word]} {
      set delay $index
      break
    }
  }
  if {$delay < 0} {
    error "$command: no delay in '$arguments'"
  }
  set shift [expr {$command eq "set_input_delay" ? $mean : -$mean}]
  lset arguments $delay [expr {[lindex $arguments $delay] + $shift}]
  ::sta::$command {*}$arguments
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  proc ::$command {args} "budget_from_mean $command \$args"
}

# Constraints, read from the project's root as sign-off reads them; a
# warning while reading fails the run too, since a query that matches
# nothing leaves its constraint out
if {![file readable $sdc]} {
  stop "mode $mode: no constraints at $sdc"
}
if {[info exists ::env(FLAT_CLOCK_TREE_BUILT)] && $::env(FLAT_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
set sdc_log [file join $out_dir sdc.log]
sta::redirect_file_begin $sdc_log
set failed [catch {read_sdc -echo $sdc} message]
sta::redirect_file_end
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
if {$failed} {
  stop "mode $mode: $message"
}
if {[regexp -line {^(\[(WARNING|ERROR)|Warning|Error).*$} $sdc_text line]} {
  stop "mode $mode: $line"
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
dict for {clock found} $port_means {
  lassign $found nearest mean
  puts [format "Port budgets: %s from its mean arrival, %.1f ps (nearest register %s)" \
    $clock $mean [get_full_name $nearest]]
}

# The partition's register holds in this mode, taken from its own
# constraints, since the top's patterns do not reach inside the instance
if {[info exists ::env(FLAT_BLOCK_SDC)] && $::env(FLAT_BLOCK_SDC) ne ""} {
  set handle [open $::env(FLAT_BLOCK_SDC)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*rxcfg_hold_registers\s+(\S+)\s+(\S+)\s*$} $line -> value pattern]} {
      if {[catch {rxcfg_hold_registers $value $instance/$pattern} message]} {
        stop "mode $mode: $message"
      }
    }
  }
  close $handle
}

# Registers the clocks reach
set registers [llength [all_registers -edge_triggered]]
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -edge_triggered -clock $clock]]
}

proc slack_text {path_end} {
  set slack [get_property $path_end slack]
  return [format %.1f $slack]
}

# Worst slack over every endpoint
proc worst {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  return [slack_text [lindex $ends 0]]
}

proc failing {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
}

set setup [worst max]
set hold [worst min]
set setup_failing [failing max]
set hold_failing [failing min]

# Paths across the partition's edge, each way
set boundary_in [get_pins -quiet $instance/* -filter "direction == input"]
set boundary_out [get_pins -quiet $instance/* -filter "direction == output"]
if {![llength $boundary_in] || ![llength $boundary_out]} {
  stop "no pins on $instance"
}
set crossing_count 5
set crossings {}
foreach {direction pins} [list into $boundary_in out_of $boundary_out] {
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count $crossing_count \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    foreach path_end [lrange $ends 0 [expr {$crossing_count - 1}]] {
      lappend crossings [list $direction [expr {$delay eq "max" ? "setup" : "hold"}] [slack_text $path_end] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

# Reports
set handle [open [file join $out_dir summary.txt] w]
puts $handle [format "%-12s %-5s setup %9s ps (%d failing)  hold %9s ps (%d failing)  registers clocked %d of %d" \
  $mode $corner $setup $setup_failing $hold $hold_failing $clocked $registers]
foreach crossing $crossings {
  lassign $crossing direction check slack from to
  puts $handle [format "%-12s %-5s %-6s %-6s %9s ps  %s -> %s" $mode $corner $direction $check $slack $from $to]
}
close $handle

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > [file join $out_dir hold.rpt]
report_checks -path_delay max -through $boundary_in -group_path_count 3 -digits 1 \
  > [file join $out_dir crossing_setup.rpt]
report_checks -path_delay max -through $boundary_out -group_path_count 3 -digits 1 \
  >> [file join $out_dir crossing_setup.rpt]
report_checks -path_delay min -through $boundary_in -group_path_count 3 -digits 1 \
  > [file join $out_dir crossing_hold.rpt]
report_checks -path_delay min -through $boundary_out -group_path_count 3 -digits 1 \
  >> [file join $out_dir crossing_hold.rpt]
check_setup -verbose > [file join $out_dir check_setup.rpt]

puts "Result: $mode $corner setup $setup ps ($setup_failing failing), hold $hold ps ($hold_failing failing),\
  registers clocked $clocked of $registers"
exit 0
