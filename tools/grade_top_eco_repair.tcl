# Top ECO repair of the 1.2 GHz grade with laypnr's own commands: release
# 1.2's hook, then the grade's evening of the routed tree

source [file join [file dirname [info script]] lp_top_eco_repair.tcl]
source [file join [file dirname [info script]] grade_even_tree.tcl]
