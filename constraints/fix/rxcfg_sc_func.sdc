# Hokitika-RXCFG partition rxcfg_sc, release 1.3.1, functional mode

set core_period 952
set here [file join [file dirname [info script]] ..]
source $here/rxcfg_core_clock.sdc
source $here/rxcfg_queries.sdc

# Mode
# Functional mode runs with test logic off.
set_case_analysis 0 [get_ports scan_en]
# Software starts BIST by a register write on one lane while the others
# stream, so the BIST select of every lane switches in this mode and is left
# free: its paths into the memories and the lane's status are timed here.

source $here/rxcfg_environment.sdc
source $here/rxcfg_sc_ports.sdc
