# Hokitika-RXCFG top level, 1.2 GHz grade, memory BIST

set core_period 833
set cfg_period 2500
set here [file join [file dirname [info script]] ..]
set grade [file dirname [info script]]
source $here/rxcfg_top_clocks.sdc
source $here/rxcfg_queries.sdc

# Mode
# BIST runs in functional mode, with test logic off.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# Each macro of lane 0 is with the BIST engine.
rxcfg_hold_registers 1 *u_mbist.running*

source $here/rxcfg_environment.sdc
source $here/rxcfg_top_ports.sdc
source $grade/rxcfg_top_crossings.sdc
