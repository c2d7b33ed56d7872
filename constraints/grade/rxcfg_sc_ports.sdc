# Port budgets of the partition in the 1.2 GHz grade's functional modes, against
# the mean clock arrival at the registers
#
# Every input comes from a register of the top next to the partition's edge, and
# every output passes a clamp into a register of the top, which for the east buses
# lies across the always-on strip at the east edge. The top's share is its own
# delay, which does not shrink with the period: 380 ps on inputs and 570 ps on
# outputs, as in release 1.3. Of the 803 ps that an 833 ps period leaves after
# setup uncertainty, the partition then has 423 ps behind an input pin and 233 ps
# ahead of an output pin.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set inputs [get_ports {rst_sc_n grant_valid[*] grant_data[*] strobe_valid strobe_symbol[*] strobe_slot[*]
    reg_valid reg_write reg_lane[*] reg_addr[*] reg_wdata[*] scan_in[*]}]
set outputs [get_ports {grant_ready[*] dmap_* dscr_* ldpc_* reg_ack reg_error reg_rdata[*] lane_available[*] lane_idle[*]
    scan_out[*]}]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 380 $inputs
set_output_delay {*}$core -min 0 $outputs
set_output_delay {*}$core -max 570 $outputs
