# Hokitika-RXCFG top level, release 1.3.1, functional mode with the partition's domain off

set core_period 952
set cfg_period 2500
set here [file join [file dirname [info script]] ..]
source $here/rxcfg_top_clocks.sdc
source $here/rxcfg_queries.sdc

# Mode
# Functional mode runs with test logic off.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# Software starts BIST by a register write on one lane while the others
# stream, so the BIST select of every lane switches in this mode and is left
# free: its paths into the memories and the lane's status are timed here.
# The domain controller holds the clamps active while VDD_SC is off, so every
# partition output reads 0 at the top.
rxcfg_hold_registers 1 u_domain.clamp_active*

source $here/rxcfg_environment.sdc
source $here/rxcfg_top_ports.sdc
source $here/rxcfg_top_crossings.sdc
