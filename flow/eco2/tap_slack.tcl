# Worst setup slack at the slow corner through each net of a list, on a
# level's final database and parasitics: the nets that the ECO taps, before
# and after, and its new nets after

source [file join [file dirname [info script]] .. common setup.tcl]

read_spef [file join [stage_dir final] $::env(DESIGN_NAME).spef]
set out [open $::env(ECO2_SLACK_OUT) w]
set names [open $::env(ECO2_SLACK_NETS)]
foreach name [split [string trim [read $names]] "\n"] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out "$name absent"
    continue
  }
  set path [lindex [find_timing_paths -through $net -path_delay max -group_path_count 1 -sort_by_slack -corner slow] 0]
  if {$path eq ""} {
    puts $out "$name untimed"
  } else {
    puts $out [format "%s %.1f %s" $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $names
close $out
