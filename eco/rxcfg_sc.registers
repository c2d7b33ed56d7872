# Registers that ECO 1 adds or whose logic it changes, in lanes 1 to 3

# PDSCH bit 6 and its copy in the grant's snapshot
g_lane*.u_lane.u_regs.settings[74]$*
g_lane*.u_lane.settings[74]$*

# The second DMRS symbol of pos1, and the PDSCH read-back
g_lane*.u_lane.u_tb_pipe.u_symbol_plan.dmrs[11]$*
g_lane*.u_lane.u_tb_pipe.u_symbol_plan.dmrs[12]$*
g_lane*.u_lane.u_regs.reg_rdata[6]$*
