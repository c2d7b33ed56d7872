# Hokitika-RXCFG partition rxcfg_sc, 1.2 GHz grade, functional mode

set core_period 833
set here [file join [file dirname [info script]] ..]
set grade [file dirname [info script]]
source $here/rxcfg_core_clock.sdc
source $here/rxcfg_queries.sdc

# Mode
# Functional mode runs with test logic off.
set_case_analysis 0 [get_ports scan_en]
# Each macro of lanes 1 to 3 is with its lane, not the BIST engine.
rxcfg_hold_registers 0 *u_mbist.running*

source $here/rxcfg_environment.sdc
source $grade/rxcfg_sc_ports.sdc
