# Spare map of the partition: lane, rate-matching instance, spare cluster and
# the load of bit 58's inverted output on the way to the descriptor macros

first_cb_flag 1 {g_lane[0].u_lane.u_ratematch} lane1_2_2 {{_36397_ A1}}
first_cb_flag 2 {g_lane[1].u_lane.u_ratematch} lane2_2_4 {{hold8866 A}}
first_cb_flag 3 {g_lane[2].u_lane.u_ratematch} lane3_2_2 {{hold8760 A}}
