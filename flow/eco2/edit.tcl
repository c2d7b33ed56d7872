# Connections of a metal-only ECO on a routed database: spare gates wired to
# the release's nets, loads moved to new nets, and the list of nets whose
# pins changed, for the trim and the route

set ::eco2_block [ord::get_db_block]
set ::eco2_edits {}

proc eco2_iterm {inst pin} {
  set instance [$::eco2_block findInst $inst]
  if {$instance eq "NULL"} {
    error "eco2: no instance $inst"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: $inst has no pin $pin"
  }
  return $iterm
}

# connect INST PIN KIND VALUE: KIND is "net" for a new net of that name, "pin"
# for the release's net on INST/PIN (given as {INST PIN}), "release" for a
# release net by name, or "tie" for the spare cluster's low or high tie net.
# A dead cell's input takes a cluster's tie with "tie_of CLUSTER LEVEL".
proc connect {inst pin kind value {level {}}} {
  if {$kind eq "tie_of"} {
    lappend ::eco2_edits [list $inst $pin release ${value}_$level]
    return
  }
  lappend ::eco2_edits [list $inst $pin $kind $value]
}

# The first code-block flag of one lane: eq14 is the descriptor address at 14,
# decoded from the address flip-flops' inverted outputs (q), and the macro
# path's load of bit 58's inverted output takes q58 and not(eq14)
proc first_cb_flag {lane ratematch cluster loads {side load}} {
  set spare spare_$cluster
  foreach bit {0 1 2 3 4 5 6 7} {
    set q($bit) [list "$ratematch.desc_addr\[$bit\]\$_DFF_P_" QN]
  }
  set q58 [list "$ratematch.desc_wdata\[58\]\$_DFF_P_" QN]
  set prefix eco2_lane${lane}

  # q7 q6 and q5 q4 high, q3 q2 low
  connect ${spare}_nand2_0 A pin $q(7)
  connect ${spare}_nand2_0 B pin $q(6)
  connect ${spare}_nand2_1 A pin $q(5)
  connect ${spare}_nand2_1 B pin $q(4)
  connect ${spare}_nand2_0 Y net ${prefix}_q76_n
  connect ${spare}_nand2_1 Y net ${prefix}_q54_n
  connect ${spare}_nor2_0 A net ${prefix}_q76_n
  connect ${spare}_nor2_0 B net ${prefix}_q54_n
  connect ${spare}_nor2_0 Y net ${prefix}_high_4
  connect ${spare}_nor2_1 A pin $q(3)
  connect ${spare}_nor2_1 B pin $q(2)
  connect ${spare}_nor2_1 Y net ${prefix}_low_2

  # q1 low and q0 high
  connect ${spare}_inv_0 A pin $q(1)
  connect ${spare}_inv_0 Y net ${prefix}_bit1
  connect ${spare}_oai22_0 A1 net ${prefix}_bit1
  connect ${spare}_oai22_0 A2 tie low
  connect ${spare}_oai22_0 B1 pin $q(0)
  connect ${spare}_oai22_0 B2 tie low
  connect ${spare}_oai22_0 Y net ${prefix}_low_bits_n

  # Not eq14 on either half, then q58 held where the address is 14
  connect ${spare}_aoi22_0 A1 net ${prefix}_high_4
  connect ${spare}_aoi22_0 A2 net ${prefix}_low_2
  connect ${spare}_aoi22_0 B1 tie low
  connect ${spare}_aoi22_0 Y net ${prefix}_high_bits_n
  connect ${spare}_ao22_0 A2 net ${prefix}_high_bits_n
  connect ${spare}_ao22_0 B2 net ${prefix}_low_bits_n
  if {$side eq "load"} {
    connect ${spare}_ao22_0 A1 pin $q58
    connect ${spare}_ao22_0 B1 pin $q58
    connect ${spare}_ao22_0 Y net ${prefix}_flag_n
    foreach load $loads {
      connect {*}$load net ${prefix}_flag_n
    }
    return
  }

  # Where bit 58's net reaches the macro path's load from V4 up, the flag
  # drives that net instead, and the flip-flop with its other loads (the
  # scan path) moves to a new net
  connect ${spare}_ao22_0 Y pin $q58
  connect {*}$q58 net ${prefix}_q58
  foreach load $loads {
    connect {*}$load net ${prefix}_q58
  }
  connect ${spare}_ao22_0 A1 net ${prefix}_q58
  connect ${spare}_ao22_0 B1 net ${prefix}_q58
}

proc eco2_box {iterm} {
  set box [$iterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Apply the edits: every "pin" source is read from the release before any
# connection changes. Every net whose pins changed must end with one driver.
proc eco2_apply {changes_file} {
  set sources {}
  foreach edit $::eco2_edits {
    lassign $edit inst pin kind value
    if {$kind eq "pin"} {
      set net [[eco2_iterm {*}$value] getNet]
      if {$net eq "NULL"} {
        error "eco2: [join $value /] has no net"
      }
      dict set sources $value [$net getName]
    }
  }

  # The spares and their ties are dont_touch, which keeps them through the
  # flow's repairs, so the edit lifts it for its own connections
  set untouched {}
  foreach edit $::eco2_edits {
    set instance [[eco2_iterm {*}[lrange $edit 0 1]] getInst]
    if {[$instance isDoNotTouch]} {
      $instance setDoNotTouch 0
      dict set untouched [$instance getName] $instance
    }
  }

  set lost {}
  set gained {}
  set created [dict create]
  foreach edit $::eco2_edits {
    lassign $edit inst pin kind value
    set iterm [eco2_iterm $inst $pin]
    switch $kind {
      net {
        set name $value
        if {[$::eco2_block findNet $name] eq "NULL"} {
          odb::dbNet_create $::eco2_block $name
          dict set created $name 1
        }
      }
      pin {
        set name [dict get $sources $value]
      }
      release {
        if {[string match eco2_* $value]} {
          error "eco2: $value is no release net"
        }
        set name $value
      }
      tie {
        if {![regexp {^(spare_[a-z0-9]+_[0-9]+_[0-9]+)_} $inst -> cluster]} {
          error "eco2: $inst is no spare gate, so it has no tie"
        }
        set name ${cluster}_$value
      }
      default {
        error "eco2: unknown source $kind"
      }
    }
    set net [$::eco2_block findNet $name]
    if {$net eq "NULL"} {
      error "eco2: no net $name for $inst/$pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq $name} {
      continue
    }
    foreach touched [list $old $net] {
      if {$touched ne "NULL" && [$touched isDoNotTouch]} {
        $touched setDoNotTouch 0
        dict set untouched net:[$touched getName] $touched
      }
    }
    if {$old ne "NULL"} {
      dict lappend lost [$old getName] [concat $inst $pin [eco2_box $iterm]]
      $iterm disconnect
    }
    $iterm connect $net
    dict lappend gained $name "$inst $pin"
  }
  foreach object [dict values $untouched] {
    $object setDoNotTouch 1
  }

  set faults {}
  foreach name [lsort -unique [concat [dict keys $lost] [dict keys $gained]]] {
    set net [$::eco2_block findNet $name]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [$bterm getName]
      }
    }
    if {[llength $drivers] != 1} {
      lappend faults "$name has [llength $drivers] drivers: [join $drivers {, }]"
    }
  }
  if {[llength $faults] > 0} {
    error "eco2: [join $faults {; }]"
  }

  set out [open $changes_file w]
  puts $out "# pins lost and kept of every net whose pins changed, in database units"
  set routed [lsort -unique [concat [dict keys $lost] [dict keys $gained]]]
  foreach name [lsort [dict keys $lost]] {
    foreach entry [dict get $lost $name] {
      puts $out "lost $name $entry"
    }
    foreach iterm [[$::eco2_block findNet $name] getITerms] {
      puts $out "pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [eco2_box $iterm]"
    }
  }
  foreach name [lsort [dict keys $gained]] {
    foreach entry [dict get $gained $name] {
      puts $out "gain $name $entry"
    }
  }
  foreach name $routed {
    puts $out "route $name"
  }
  close $out
  puts "Result eco2: [llength $::eco2_edits] connections, [dict size $created] new nets, [llength $routed] nets to route"
  return $routed
}
