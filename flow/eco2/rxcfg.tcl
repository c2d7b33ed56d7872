# Spare map of the top: lane 0's first code-block flag, and REVISION in the
# register block's response registers

first_cb_flag 0 {u_lane0.u_ratematch} west_2_3 {{hold12579 A}} driver

# REVISION. hit is a global access at offset 0x06 and read is hit with
# bus_write low and the core reset released, both decoded from the bus
# flip-flops' outputs, each literal taken where it is true when asserted.
# Read data bits 0, 1 and 8 take read in the gate that drives their
# register today, and the error flag drops on hit. The release's last gate
# of bits 0, 1 and 8 is left dead with its inputs tied low.
set a spare_south_4_0
set c spare_south_5_0
set d spare_south_3_0
proc addr_bit {bit} {
  list "u_bridge.u_cfg.link_addr\[$bit\]\$_DFFE_PP_" QN
}

# Address bits 0 and 3 to 7, 10 and 11 low (a3 from its buffered copy)
connect ${a}_nand2_0 A pin [addr_bit 4]
connect ${a}_nand2_0 B pin [addr_bit 5]
connect ${a}_nand2_0 Y net eco2_revision_a54_n
connect ${a}_nand2_1 A pin [addr_bit 6]
connect ${a}_nand2_1 B pin [addr_bit 7]
connect ${a}_nand2_1 Y net eco2_revision_a76_n
connect ${a}_oai22_0 A1 pin [addr_bit 10]
connect ${a}_oai22_0 A2 tie low
connect ${a}_oai22_0 B1 pin [addr_bit 11]
connect ${a}_oai22_0 B2 tie low
connect ${a}_oai22_0 Y net eco2_revision_window_n
connect ${a}_aoi22_0 A1 pin [addr_bit 0]
connect ${a}_aoi22_0 A2 release net2045
connect ${a}_aoi22_0 B1 tie low
connect ${a}_aoi22_0 B2 tie low
connect ${a}_aoi22_0 Y net eco2_revision_a30_n
connect ${a}_nor2_0 A net eco2_revision_a54_n
connect ${a}_nor2_0 B net eco2_revision_a76_n
connect ${a}_nor2_0 Y net eco2_revision_a74
connect ${a}_nor2_1 A net eco2_revision_window_n
connect ${a}_nor2_1 B net eco2_revision_a30_n
connect ${a}_nor2_1 Y net eco2_revision_a_low
connect ${a}_ao22_0 A1 net eco2_revision_a74
connect ${a}_ao22_0 A2 net eco2_revision_a_low
connect ${a}_ao22_0 B1 tie low
connect ${a}_ao22_0 B2 tie low
connect ${a}_ao22_0 Y net eco2_revision_low_bits
connect ${a}_inv_0 A net eco2_revision_low_bits
connect ${a}_inv_0 Y net eco2_revision_low_bits_n

# Bits 1 and 2 high (a2 from its buffered copy), bits 8 and 9 low, bus_valid.
# The long nets between the clusters each have a buffer or inverter pair.
connect ${c}_nand2_0 A pin [addr_bit 8]
connect ${c}_nand2_0 B pin [addr_bit 9]
connect ${c}_nand2_0 Y net eco2_revision_a98_n
connect ${c}_nor2_0 A pin [addr_bit 1]
connect ${c}_nor2_0 B release net2044
connect ${c}_nor2_0 Y net eco2_revision_a21
connect ${c}_nor2_1 A net eco2_revision_a98_n
connect ${c}_nor2_1 B pin {u_bridge.u_core.bus_valid$_SDFF_PP0_ QN}
connect ${c}_nor2_1 Y net eco2_revision_valid
connect ${c}_nand2_1 A net eco2_revision_a21
connect ${c}_nand2_1 B net eco2_revision_valid
connect ${c}_nand2_1 Y net eco2_revision_rest_near_n
connect ${c}_inv_0 A net eco2_revision_rest_near_n
connect ${c}_inv_0 Y net eco2_revision_rest
connect ${c}_inv_1 A net eco2_revision_rest
connect ${c}_inv_1 Y net eco2_revision_rest_n
connect ${d}_nor2_1 A net eco2_revision_low_bits_n
connect ${d}_nor2_1 B net eco2_revision_rest_n
connect ${d}_nor2_1 Y net eco2_revision_hit
connect ${d}_buf_0 A net eco2_revision_hit
connect ${d}_buf_0 Y net eco2_revision_hit_far

# Read: hit with bus_write low and the core reset released. Each pair of
# AOI22 inputs takes one net, so no tie runs between them.
connect ${c}_aoi22_0 A1 release _07503_
connect ${c}_aoi22_0 A2 release _07503_
connect ${c}_aoi22_0 B1 release _04263_
connect ${c}_aoi22_0 B2 release _04263_
connect ${c}_aoi22_0 Y net eco2_revision_quiet
connect ${c}_oai22_0 A1 net eco2_revision_hit_far
connect ${c}_oai22_0 A2 tie low
connect ${c}_oai22_0 B1 net eco2_revision_quiet
connect ${c}_oai22_0 B2 tie low
connect ${c}_oai22_0 Y net eco2_revision_read_near_n
connect ${c}_buf_0 A net eco2_revision_read_near_n
connect ${c}_buf_0 Y net eco2_revision_read_n

# Read data bit 0: the AOI21's output or read, in place of its buffer
connect ${d}_inv_0 A release _07509_
connect ${d}_inv_0 Y net eco2_revision_data0_n
connect ${d}_nand2_0 A net eco2_revision_data0_n
connect ${d}_nand2_0 B net eco2_revision_read_n
connect ${d}_nand2_0 Y net eco2_revision_data0
connect {u_regs.response_rdata[0]$_SDFF_PP0_} D net eco2_revision_data0
connect rebuffer11298 A tie_of $d low

# Read data bit 1: a NAND of the OA332's output and not read, in place of its inverter
connect ${d}_nand2_1 A release _07516_
connect ${d}_nand2_1 B net eco2_revision_read_n
connect ${d}_nand2_1 Y net eco2_revision_data1
connect {u_regs.response_rdata[1]$_SDFF_PP0_} D net eco2_revision_data1
connect _20187_ A tie_of $d low

# Read data bit 8: the NOR of net5143 and _07576_ or read, in place of the
# NOR and its buffer
connect ${d}_oai22_0 A1 release net5143
connect ${d}_oai22_0 A2 release _07576_
connect ${d}_oai22_0 B1 net eco2_revision_read_n
connect ${d}_oai22_0 B2 tie low
connect ${d}_oai22_0 Y net eco2_revision_data8
connect {u_regs.response_rdata[8]$_SDFF_PP0_} D net eco2_revision_data8
connect _20242_ A tie_of $d low
connect _20242_ B tie_of $d low
connect load_slew14598 A tie_of $d low

# Error flag: the release's next state, held low on hit
connect ${d}_inv_1 A pin {u_regs.response_error$_SDFF_PP0_ D}
connect ${d}_inv_1 Y net eco2_revision_error_n
connect ${d}_nor2_0 A net eco2_revision_error_n
connect ${d}_nor2_0 B net eco2_revision_hit
connect ${d}_nor2_0 Y net eco2_revision_error
connect {u_regs.response_error$_SDFF_PP0_} D net eco2_revision_error
