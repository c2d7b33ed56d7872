# Top clock tree: the top's registers, lane 0's memories and the partition's clock pin in one balanced tree

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] partition.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]

# Tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -apply_ndr half {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir [stage_dir clock]
report_clock_tree clock clk_core
report_clock_balance clock

# Repair behind the tree
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock
save_stage clock
