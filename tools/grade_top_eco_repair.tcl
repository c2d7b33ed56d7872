# Top ECO repair of the 1.2 GHz grade with laypnr's own commands: release
# 1.2's hook, then the grade's evening of the routed tree

# Release 1.2's hook ends by sizing the buffers that every top register lies
# behind, below the root. Where the grade's tree has fewer than two such
# buffers there is nothing to size, the hook stops with that message, and its
# two closing steps run here instead.
if {[catch {source [file join [file dirname [info script]] lp_top_eco_repair.tcl]} message]} {
  if {![string match "*has no buffer below its root*" $message]} {
    error $message
  }
  puts "grade: $message, so the trunk keeps its sizes"
  global_route -end_incremental
  repair_routed_timing -setup_margin 5 -hold_margin 15
}
source [file join [file dirname [info script]] grade_even_tree.tcl]
