# Partition ECO hook of the 1.2 GHz grade: the scan enable tree repaired, then
# the routed tree evened and timing repaired again
source [file join [file dirname [info script]] scan_enable_repair.tcl]
source [file join [file dirname [info script]] grade_even_tree.tcl]
