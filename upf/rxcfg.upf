# Power intent of rxcfg: the top on VDD_AO, the partition u_sc on the switched VDD_SC
upf_version 2.1
set_design_top rxcfg

# Supplies
create_supply_port VDD_AO
create_supply_port VDD_SC
create_supply_port VSS
create_supply_net VDD_AO
create_supply_net VDD_SC
create_supply_net VSS
connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SC -ports VDD_SC
connect_supply_net VSS -ports VSS

# Both sets share VSS, which is joined in metal at the partition's edge.
create_supply_set ss_ao -function {power VDD_AO} -function {ground VSS}
create_supply_set ss_sc -function {power VDD_SC} -function {ground VSS}

# Domains
create_power_domain TOP -supply {primary ss_ao}
create_power_domain SC -elements {u_sc} -supply {primary ss_sc}

# VDD_SC is switched off the chip, by the PMIC, so no switch is described here.
# The domain controller gates the partition's clock and holds its reset
# before software has the PMIC lower the rail.

# Isolation
# Every output of u_sc passes a clamp in the top (rxcfg_clamp, an AND2 of the
# kit per bit), so the outputs read 0 while clamp_n is low. clamp_n is low
# whenever the domain controller's clamp_active is set, unless test_mode is
# high. The clamps are in the RTL and powered by VDD_AO: the strategy is
# stated for checks, and no cell is to be inserted for it.
set_isolation sc_outputs -domain SC -applies_to outputs \
  -isolation_supply ss_ao -clamp_value 0 \
  -isolation_signal clamp_n -isolation_sense low -location parent

# Inputs of u_sc need no isolation: the always-on side holds them static while
# the domain is off.

# Power states
add_power_state ss_ao \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state ss_sc \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_port_state VDD_AO -state {ON 0.7}
add_port_state VDD_SC -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst rxcfg_pst -supplies {VDD_AO VDD_SC VSS}
add_pst_state all_on -pst rxcfg_pst -state {ON ON GND}
add_pst_state sc_off -pst rxcfg_pst -state {ON OFF GND}
