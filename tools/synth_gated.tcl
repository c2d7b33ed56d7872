# Synthesis of release 1.2 with gatesyn: the release's script (tools/synth.tcl)
# with clock gating. Its own options come first and are taken off the word
# list before the release's script reads it:
#   -gate CELL           the kit's integrated clock gate that gates enables
#   -gate_min_bits N     the fewest register bits that share one gate
#   -gate_except FILE    registers that keep their enable multiplexer, one
#                        pattern a line, '#' comments
# The release's script calls synthesize once; this script puts the gating in
# front of that call, frees the gate cell that the release bars, and writes
# the hints that the equivalence checker needs behind it. Nothing else of the
# release's synthesis changes.

set gating [dict create -gate ICGx1_ASAP7_75t_R -gate_min_bits 4 -gate_max_bits 0 -gate_except {}]
set words {}
foreach {key value} $argv {
    if {[dict exists $gating $key]} {
        dict set gating $key $value
    } else {
        lappend words $key $value
    }
}

set ::gating_except {}
if {[dict get $gating -gate_except] ne ""} {
    set handle [open [dict get $gating -gate_except]]
    foreach line [split [read $handle] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line ne ""} {
            lappend ::gating_except $line
        }
    }
    close $handle
}
set ::gating $gating

rename synthesize ::release_synthesize
proc synthesize {args} {
    set cell [dict get $::gating -gate]
    unset_dont_use $cell
    set_clock_gating -cells $cell -min_bits [dict get $::gating -gate_min_bits] -max_bits [dict get $::gating -gate_max_bits] \
        -except $::gating_except
    puts "synth_gated.tcl: gating with $cell, at least [dict get $::gating -gate_min_bits] bits a gate,\
        [llength $::gating_except] patterns kept ungated"
    ::release_synthesize {*}$args
    set out [dict get $::options -out]
    write_hints $out/hints
    set gates [llength [get_cells -quiet -filter "ref_name == $cell" *]]
    puts "synth_gated.tcl: $gates clock gates"
}

set argv $words
source [file join [file dirname [info script]] synth.tcl]
