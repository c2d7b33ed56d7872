# Top ECO repair with laypnr's own commands, sourced by flow/rxcfg/eco.tcl

# Extracted, the tree put the south band's branches up to 30 ps after lane 0's
# column, against the floorplan document's 20 ps, though the tree step had
# estimated 6 ps. We even it on the routed wires, each round judged by the
# worst slack and kept only if it gains.
repair_clock_tree -max_skew 20 -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"

# Timing on extracted wires, with 15 ps of hold in hand as in the partition
repair_routed_timing -setup_margin 5 -hold_margin 15
