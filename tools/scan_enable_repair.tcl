# Scan enable tree of the partition, repaired for slew and capacitance on the
# routed database with laypnr's own commands; sourced by the ECO stage
#
# The partition's functional mode holds scan_en at 0, so the repair and the
# cell recovery take its tree for a constant net: recovery sizes the tree's
# inverters down, and the repair passes them by. Sign-off checks slew on every
# net in every mode, and read up to 0.42 ns against 0.32 ns at the last
# inverters of the tree in release 1.3.1 and 0.38 ns in the grade. With
# scan_en free for this step, repair_design sees the tree's limits; it fixes
# design rules only, so no hold buffer joins the shift paths.
set se_extract "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
follow_edits
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set se_result [follow_edits -detailed -extract_args $se_extract]
global_route -end_incremental
puts "Result: scan enable tree repaired, [dict get $se_result violations] router violations"
