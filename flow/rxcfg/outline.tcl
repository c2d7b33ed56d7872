# Regions of the fixed die: west column, partition, east strip and south band

source [file join [file dirname [info script]] .. common procs.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]
source [file join [file dirname [info script]] .. common grid.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set db [ord::get_db]

# The die was sized once, at RTL freeze, for 62% utilization after scan
# insertion. It no longer follows the netlists, and the locked limits hold
# its area.
set die_width 266.976
set die_height 133.38
set margin 1.08

set partition_lanes 3
set south_min 12.0
set tap_distance 25.0
set channel_min 14.0
set band_min 44.0
set stack_gap 0.576

# Placement grid of the partition's origin: rows, sites and the M3 to M5 tracks
set x_grid 0.432
set y_grid 2.16

# South band, then the partition flush with the core's north edge. Lane
# 0's bus runs east through the band and may take 60% of its tracks on M4
# and M6, M6 less what its straps take.
set bus_bits [llength [lane0_bus_ports]]
set band_tracks 0.0
foreach {layer blocked} {M4 0.0 M6 0.27} {
  set pitch [from_dbu [[[$db getTech] findLayer $layer] getPitch]]
  set band_tracks [expr {$band_tracks + (1.0 - $blocked) / $pitch}]
}
set bus_height [expr {$bus_bits / (0.6 * $band_tracks)}]
set partition_y [snap_up [expr {$margin + max($south_min, $bus_height)}] $y_grid]
set partition_height [expr {$die_height - $margin - $partition_y}]

# West column: lane 0's four large memories two high and two wide, lifted
# where they stand on each other, the two small ones on top, and a channel
# on either side wide enough for rows of the channel's width between the
# keep-outs
set large [$db findMaster fakeram_256x64]
set small [$db findMaster fakeram_32x46]
set block_width [expr {2 * [from_dbu [$large getWidth]]}]
set block_height [expr {2 * [from_dbu [$large getHeight]] + [from_dbu [$small getHeight]] + 2 * $stack_gap}]
set channel [expr {$channel_min + 2.0 * $::env(MACRO_HALO_X)}]
set partition_x [snap_up [expr {$margin + $block_width + 2.0 * $channel + 1.0}] $x_grid]
# Rows snap to sites at both ends, so the east channel gets half a micron
# more than the least, or its rows fall under the tap minimum and are cut
set block_x [snap_down [expr {$partition_x - $channel - 0.5 - $block_width}] 0.054]

# East strip: its rows beside the partition's keep-out must reach the tap
# minimum, with the half micron that snapping to sites takes, and the last
# bump column stands over it on VDD_AO, clear of the cut of the top's straps
# at the partition's edge
set bump_columns [expr {int(floor(($die_width - $::bump_size) / $::bump_pitch)) + 1}]
set last_bump_x [expr {($die_width + ($bump_columns - 1) * $::bump_pitch) / 2.0}]
set core_east [expr {$die_width - $margin}]
set east_rows_min [expr {$channel_min + $::env(MACRO_HALO_X) + 0.5}]
set east_bump_min [expr {$core_east - ($last_bump_x - $::bump_size / 2.0 - $::grid_partition_cut)}]
set partition_width [snap_down [expr {$core_east - max($east_rows_min, $east_bump_min) - $partition_x}] $x_grid]
set east_x [expr {$partition_x + $partition_width}]
set east_width [expr {$core_east - $east_x}]

# Lane 0's memories stand on the band, so the ingress and the partition's
# grant and strobe pins share the room north of them. Lane 0's east pins
# sit at the south end of the east edge, where its bus leaves the band,
# below the partition's lowest pin.
set block_y $partition_y
set grant_low [expr {$block_y + $block_height + $::env(MACRO_HALO_Y) + 1.0}]
set lane0_pins_high [expr {$partition_y + 2.0}]

set lane_height [expr {($partition_height - 2.0 * $margin) / $partition_lanes}]
set lane_layout [expr {$lane_height >= $band_min ? "bands" : "columns"}]

set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]

file mkdir [file dirname $::env(OUTLINE_TCL)]
set out [open $::env(OUTLINE_TCL) w]
puts $out "# Written by flow/rxcfg/outline.tcl"
foreach {key value} [list \
  margin $margin die_width $die_width die_height $die_height \
  partition_x $partition_x partition_y $partition_y \
  partition_width $partition_width partition_height $partition_height \
  west_width [expr {$partition_x - $margin}] south_height [expr {$partition_y - $margin}] \
  east_x $east_x east_width $east_width lane_layout $lane_layout channel $channel row_min $channel_min \
  tap_distance $tap_distance lane0_x $block_x lane0_y $block_y stack_gap $stack_gap \
  grant_low $grant_low grant_high [expr {$die_height - $margin}] \
  partition_grant_low [expr {$grant_low - $partition_y}] \
  partition_grant_high [expr {$partition_height - $margin}] \
  lane0_pins_high $lane0_pins_high] {
  if {[string is double -strict $value]} {
    set value [format %.3f $value]
  }
  puts $out "set ::outline($key) $value"
}
close $out

set report [open [file rootname $::env(OUTLINE_TCL)].rpt w]
foreach {name value} [list \
  "die um" "$die_width x $die_height" \
  "die area um2" [expr {$die_width * $die_height}] \
  "aspect" [expr {$die_width / $die_height}] \
  "core um" "$core_width x $core_height" \
  "partition origin um" "$partition_x $partition_y" \
  "partition um" "$partition_width x $partition_height" \
  "partition core um2" [expr {($partition_width - 2.0 * $margin) * ($partition_height - 2.0 * $margin)}] \
  "lane 0 bus bits" $bus_bits \
  "band tracks per um" $band_tracks \
  "band height for the bus um" $bus_height \
  "south band height um" [expr {$partition_y - $margin}] \
  "west column width um" [expr {$partition_x - $margin}] \
  "lane 0 memories um" "$block_x $block_y" \
  "last bump column x um" $last_bump_x \
  "east strip for its rows um" $east_rows_min \
  "east strip for the bumps um" $east_bump_min \
  "east strip width um" $east_width \
  "lane layout" $lane_layout] {
  set formatted {}
  foreach number $value {
    if {[string is double -strict $number] && ![string is integer -strict $number]} {
      set number [format %.3f $number]
    }
    lappend formatted $number
  }
  report_value $report $name [join $formatted " "]
}
close $report
