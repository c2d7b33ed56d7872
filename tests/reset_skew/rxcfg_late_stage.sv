// Reset synchronizer stages resolving late, for the testbench's reset_late run
`timescale 1ns/1ps

module rxcfg_late_stage;

  initial begin
    #1;
    rxcfg_tb.late_stage_present = 1'b1;
  end

  // The first stage keeps its old level (high) while held
  always @(rxcfg_tb.core_stage_hold)
    if (rxcfg_tb.core_stage_hold)
      force rxcfg_tb.dut.u_core_reset.u_sync.meta = 1'b1;
    else
      release rxcfg_tb.dut.u_core_reset.u_sync.meta;

  always @(rxcfg_tb.cfg_stage_hold)
    if (rxcfg_tb.cfg_stage_hold)
      force rxcfg_tb.dut.u_cfg_reset.u_sync.meta = 1'b1;
    else
      release rxcfg_tb.dut.u_cfg_reset.u_sync.meta;

endmodule
