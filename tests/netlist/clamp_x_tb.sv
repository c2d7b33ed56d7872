// Netlist with VDD_SC off: no unknown passes the clamps while lane 0 streams, and lanes 1 to 3 restart clean
`timescale 1ns/1ps

module clamp_x_tb;
  import rxcfg_pkg::*;

  netlist_harness harness ();

`define TOP harness.dut
`define PARTITION harness.dut.u_sc
`include "partition_state.svh"
`include "clamp_gates.svh"

  localparam int EXPECTED_CLAMPS = SC_CHAINS + SC_LANES * (1 + 129 + 49 + 65) + 34 + 2 * SC_LANES;
  localparam int SLOT_CYCLES = SYMBOLS * STROBE_SPACING;
  localparam int STREAM_CYCLES = 20000;
  localparam int STREAM_SLOTS = (STREAM_CYCLES + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int LANE0_GRANTS = 6;
  localparam int COMMIT_WAIT = 1000;
  localparam int SPEC_RESET_EDGES = 16;

  int slot = 0;

  // Unpowered partition: every output unknown, at the pins and behind them
  bit powered_off = 0;

  task automatic cut_power();
    force `PARTITION.scan_out = 'x;
    force `PARTITION.grant_ready = 'x;
    force `PARTITION.dmap_valid = 'x;
    force `PARTITION.dmap_data = 'x;
    force `PARTITION.dscr_valid = 'x;
    force `PARTITION.dscr_data = 'x;
    force `PARTITION.ldpc_valid = 'x;
    force `PARTITION.ldpc_data = 'x;
    force `PARTITION.reg_ack = 'x;
    force `PARTITION.reg_error = 'x;
    force `PARTITION.reg_rdata = 'x;
    force `PARTITION.lane_available = 'x;
    force `PARTITION.lane_idle = 'x;
    lose_partition_state(1'b1);
    powered_off = 1;
  endtask

  // The registers and macros stay unknown after the release, as after a real power cycle
  task automatic restore_power();
    release `PARTITION.scan_out;
    release `PARTITION.grant_ready;
    release `PARTITION.dmap_valid;
    release `PARTITION.dmap_data;
    release `PARTITION.dscr_valid;
    release `PARTITION.dscr_data;
    release `PARTITION.ldpc_valid;
    release `PARTITION.ldpc_data;
    release `PARTITION.reg_ack;
    release `PARTITION.reg_error;
    release `PARTITION.reg_rdata;
    release `PARTITION.lane_available;
    release `PARTITION.lane_idle;
    powered_off = 0;
  endtask

  // Clamp gates, every cycle
  int clamp_cycles = 0;
  int leak_cycles = 0;

  always @(negedge harness.clk_core) begin
    if (harness.check_core) begin
      int inputs;
      int outputs;
      clamp_unknowns(inputs, outputs);
      if (outputs != 0) begin
        leak_cycles++;
        harness.fail($sformatf("clamp gate outputs unknown: %0d of %0d", outputs, CLAMP_GATES));
      end
      if (powered_off) begin
        clamp_cycles++;
        if (inputs != CLAMP_GATES)
          harness.fail($sformatf("only %0d of %0d clamp inputs unknown while the partition is off", inputs,
                                 CLAMP_GATES));
      end
    end
  end

  // Power-up: partition clock edges in reset before the clamps open
  logic reset_mid;
  logic clamp_mid;
  int reset_edges = 0;
  int reset_edges_at_open = -1;
  bit watch_power_up = 0;

  always @(posedge `PARTITION.clk_core)
    if (watch_power_up && reset_mid === 1'b0)
      reset_edges++;

  always @(negedge harness.clk_core) begin
    logic clamp_now;
    reset_mid <= `PARTITION.rst_sc_n;
    clamp_now = `TOP.\u_clamp_status.g_bit[0].u_and .B;
    // Scan outputs are left out: outside scan shift they show the last
    // flip-flop of each chain, which the partition's reset need not clear
    if (watch_power_up && clamp_mid === 1'b0 && clamp_now === 1'b1) begin
      reset_edges_at_open = reset_edges;
      if ($isunknown({`PARTITION.grant_ready, `PARTITION.dmap_valid, `PARTITION.dmap_data,
                      `PARTITION.dscr_valid, `PARTITION.dscr_data, `PARTITION.ldpc_valid,
                      `PARTITION.ldpc_data, `PARTITION.reg_ack, `PARTITION.reg_error,
                      `PARTITION.reg_rdata, `PARTITION.lane_available, `PARTITION.lane_idle}))
        harness.fail("partition outputs unknown when the clamps open");
    end
    clamp_mid <= clamp_now;
  end

  // Lane 0 takes the set's lane 0 grants in turn, two slots ahead
  function automatic int lane0_vector(int n);
    return LANES * (n % LANE0_GRANTS);
  endfunction

  task automatic stream_lane0();
    int t0;
    harness.program_lane(0, 0);
    harness.reg_write(1, LREG_CTRL, 1);
    harness.send_grant(0, lane0_vector(slot), slot);
    harness.send_grant(0, lane0_vector(slot + 1), slot + 1);
    harness.idle_cycles(COMMIT_WAIT);
    t0 = harness.cycle + 8;
    for (int k = 0; k < STREAM_SLOTS; k++) begin
      for (int l = 0; l < SYMBOLS; l++) begin
        harness.strobe_at(t0 + STROBE_SPACING * l, slot, l);
        if (l == 0 && k + 2 < STREAM_SLOTS)
          harness.send_grant(0, lane0_vector(slot + 2), slot + 2);
      end
      slot++;
      t0 += SLOT_CYCLES;
    end
    harness.drain_streams();
  endtask

  int bursts_before [LANES];
  int start_cycle;

  initial begin
    harness.bench = "clamp_x";
    if (CLAMP_GATES != EXPECTED_CLAMPS)
      harness.abort($sformatf("%0d clamp gates in the netlist, expected %0d", CLAMP_GATES, EXPECTED_CLAMPS));
    if (PARTITION_MACROS != 18 || PARTITION_REGISTERS == 0)
      harness.abort($sformatf("partition netlist holds %0d registers and %0d macros", PARTITION_REGISTERS,
                              PARTITION_MACROS));
    harness.load_vectors();
    harness.reset_both(24);
    harness.check_core = 1;
    harness.check_cfg = 1;
    harness.check_streams = 1;

    // Lanes 1 to 3 in use for one slot
    harness.power_up();
    for (int l = 1; l < LANES; l++) begin
      harness.program_lane(l, l);
      harness.reg_write(l + 1, LREG_CTRL, 1);
    end
    for (int l = 1; l < LANES; l++)
      harness.send_grant(l, l, slot);
    harness.idle_cycles(COMMIT_WAIT);
    harness.run_slot(harness.cycle + 8, slot);
    slot++;
    harness.strobe_at(harness.cycle + STROBE_SPACING, slot, 0);
    harness.drain_streams();
    for (int l = 1; l < LANES; l++)
      if (harness.bursts_checked[l] != SYMBOLS)
        harness.fail($sformatf("lane %0d streamed %0d symbols before power-down", l,
                               harness.bursts_checked[l]));

    // Power-down, then the partition loses its state
    harness.power_down();
    cut_power();
    $display("clamp_x: partition off at cycle %0d, %0d registers%s and %0d macros set unknown", harness.cycle,
             PARTITION_REGISTERS,
             PARTITION_CLOCK_GATES ? $sformatf(", %0d clock gates", PARTITION_CLOCK_GATES) : "",
             PARTITION_MACROS);
    harness.reg_read_refused(3, LREG_STATUS, "lane 2 STATUS read while off");

    start_cycle = harness.cycle;
    stream_lane0();
    $display("clamp_x: lane 0 streamed %0d slots (%0d symbols, %0d words) in %0d cycles, partition off",
             STREAM_SLOTS, harness.bursts_checked[0], harness.words_checked[0], harness.cycle - start_cycle);
    if (harness.bursts_checked[0] != STREAM_SLOTS * SYMBOLS)
      harness.fail($sformatf("lane 0 streamed %0d symbols, expected %0d", harness.bursts_checked[0],
                             STREAM_SLOTS * SYMBOLS));
    harness.reg_read_refused(4, LREG_STATUS, "lane 3 STATUS read while off");

    // Power returns: the partition must come out of its own reset clean
    restore_power();
    harness.idle_cycles(2);
    if (!$isunknown(`PARTITION.lane_idle) || !$isunknown(`PARTITION.dmap_valid))
      harness.fail("partition outputs known after the release, so its state was not lost");
    watch_power_up = 1;
    harness.power_up();
    watch_power_up = 0;
    if (reset_edges_at_open < 0)
      harness.fail("the clamps never opened");
    else if (reset_edges_at_open < SPEC_RESET_EDGES)
      harness.fail($sformatf("clamps opened after %0d partition clock edges in reset, expected %0d",
                             reset_edges_at_open, SPEC_RESET_EDGES));
    $display("clamp_x: clamps opened after %0d partition clock edges in reset (%0d required), %0d in all",
             reset_edges_at_open, SPEC_RESET_EDGES, reset_edges);

    foreach (bursts_before[l])
      bursts_before[l] = harness.bursts_checked[l];
    for (int l = 1; l < LANES; l++) begin
      harness.program_lane(l, l);
      harness.reg_write(l + 1, LREG_CTRL, 1);
    end
    for (int l = 1; l < LANES; l++)
      harness.send_grant(l, LANES + l, slot);
    harness.idle_cycles(COMMIT_WAIT);
    harness.run_slot(harness.cycle + 8, slot);
    harness.drain_streams();
    for (int l = 1; l < LANES; l++)
      if (harness.bursts_checked[l] - bursts_before[l] != SYMBOLS)
        harness.fail($sformatf("lane %0d streamed %0d symbols after power-up", l,
                               harness.bursts_checked[l] - bursts_before[l]));

    $display("clamp_x: %0d cycles with the clamps holding unknown inputs, %0d with unknown clamp outputs",
             clamp_cycles, leak_cycles);
    $display("clamp_x: words checked per lane: %0d %0d %0d %0d", harness.words_checked[0],
             harness.words_checked[1], harness.words_checked[2], harness.words_checked[3]);
    harness.finish_run();
  end

endmodule
