# Clock gates that synthesis put in

# The test enable of every gate that synthesis tied low goes to the scan
# enable, so that each gated flip-flop shifts. A gate whose test enable a
# port drives (the partition's domain gate at the top, on test_mode) stays as
# it is, and any other test enable stops the stage.
proc connect_gate_test_enables {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set connected 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      incr kept
      continue
    }
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "clock gate [$inst getName] has its test enable neither tied low nor on a port"
    }
    $pin disconnect
    $pin connect $enable_net
    incr connected
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  if {$connected == 0} {
    error "no clock gate of synthesis found"
  }
  puts "Result: clock gates on the scan enable $connected, on a port already $kept"
  return $connected
}
