# Registers that ECO 1 adds or whose logic it changes, in lane 0

# PDSCH bit 6 and its copy in the grant's snapshot
u_lane0.u_regs.settings[74]$*
u_lane0.settings[74]$*

# The second DMRS symbol of pos1, and the PDSCH read-back
u_lane0.u_tb_pipe.u_symbol_plan.dmrs[11]$*
u_lane0.u_tb_pipe.u_symbol_plan.dmrs[12]$*
u_lane0.u_regs.reg_rdata[6]$*
