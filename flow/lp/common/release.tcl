# Release 1.2's use of the release's stage scripts and layouts

set ::release_flow [file normalize [file join [file dirname [info script]] .. ..]]

# Runs a stage script of the release, whole or up to the first line that
# begins with the given text, as if it had been sourced
proc run_release_stage {level stage {until ""}} {
  set path [file join $::release_flow $level $stage.tcl]
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {$until ne ""} {
    set cut [string first "\n$until" $text]
    if {$cut < 0} {
      error "$path has no line that begins with '$until'"
    }
    set text [string range $text 0 $cut]
  }
  set caller [info script]
  info script $path
  uplevel #0 $text
  info script $caller
}

# Every signal pin of the level takes the shape, layer and place that it has
# in a DEF of the release, so that chip integration sees the same pins
proc copy_release_pins {def} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$def has no PINS section"
  }
  set block [ord::get_db_block]
  set scale [expr {double([$block getDefUnits]) / $def_units}]
  set tech [ord::get_db_tech]
  set copied 0
  foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+ NET} $entry -> name] || ![regexp {\+ USE SIGNAL} $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\M} $entry -> x y]} {
      error "$def: pin $name has no single placed shape"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      error "$def: pin $name is no port of this level"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$copied != $signals} {
    error "$def gave $copied of this level's $signals signal pins"
  }
  puts "Result: pins copied from the release $copied"
}
