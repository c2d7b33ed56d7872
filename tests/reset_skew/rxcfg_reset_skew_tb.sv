// Grant link across a core reset whose two synchronizers resolve on different edges
`timescale 1ns/100fs

module rxcfg_reset_skew_tb;
  import rxcfg_pkg::*;

  localparam real CFG_PERIOD = 2.5;
  localparam real DRIVE_NS = 0.1;
  localparam int CFG_TIMEOUT = 400;
  localparam int COMMIT_WAIT = 900;
  localparam int STROBE_GAP = 40;
  localparam int OFFER_AFTER = 16;
  localparam real WATCHDOG_NS = 200000.0;
  localparam logic [11:0] LANE0_CTRL = {4'd1, LREG_CTRL};
  localparam logic [11:0] DROP_COUNT0 = {4'd0, GREG_DROP_COUNT0};

  // Settings
  real period_ns = 0.833;
  real lead_ns = 0.001;

  // Ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic grant_valid = 1'b0;
  logic [127:0] grant_data = '0;
  logic grant_ready;
  logic strobe_valid = 1'b0;
  logic [3:0] strobe_symbol = '0;
  logic [3:0] strobe_slot = '0;
  logic [3:0] dmap_valid;
  logic [511:0] dmap_data;
  logic [3:0] dscr_valid;
  logic [191:0] dscr_data;
  logic [3:0] ldpc_valid;
  logic [255:0] ldpc_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_error;
  logic [31:0] cfg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  rxcfg dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_ready(grant_ready),
    .strobe_valid(strobe_valid),
    .strobe_symbol(strobe_symbol),
    .strobe_slot(strobe_slot),
    .dmap_valid(dmap_valid),
    .dmap_data(dmap_data),
    .dscr_valid(dscr_valid),
    .dscr_data(dscr_data),
    .ldpc_valid(ldpc_valid),
    .ldpc_data(ldpc_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Clocks
  // The odd start keeps clk_cfg edges clear of clk_core edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  initial begin
    #0.371;
    forever #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;
  end

  // Grant records for lane 0: four PRBs on symbols 2 to 13, MCS 4, one CDM
  // group, and the rnti as the record's number
  function automatic logic [127:0] grant_record(int tag, int rnti);
    logic [127:0] record;
    record = '0;
    record[5:2] = tag[3:0];
    record[23:15] = 9'd4;
    record[27:24] = 4'd2;
    record[31:28] = 4'd12;
    record[36:32] = 5'd4;
    record[42:41] = 2'd1;
    record[58:43] = rnti[15:0];
    return record;
  endfunction

  // Case state, kept by the edge monitor
  int edge_count;
  bit watching;
  bit rise_done;
  int reset_edge;
  int release_edge;
  int last_take_before;
  int first_take_after;
  int takes_after;
  int quiet_until;
  int early_rnti;
  int early_edge;
  int streamed_edge;
  int allowed_rnti;
  int taken_in_reset;
  realtime taken_in_reset_time;
  int beat_after_reset;
  string beat_bus;
  int foreign_rnti;
  int foreign_edge;

  // Link driver
  // A record stays on the link until it is taken, as an upstream must hold
  // it while grant_ready is low. Queued records go first, then filler
  // records when filling is on.
  logic [127:0] queued [$];
  bit filling;
  int filler_tag;
  int next_rnti = 16'h1000;
  int last_taken_rnti = -1;

  function automatic int record_rnti(logic [127:0] record);
    return int'(record[58:43]);
  endfunction

  // Edge monitor
  // Every value is read as the edge samples it, and the bench drives its
  // inputs DRIVE_NS after the edge.
  always @(posedge clk_core) begin
    bit took;
    bit in_reset;
    bit east_beat;
    int rnti;

    edge_count++;
    took = grant_valid === 1'b1 && grant_ready === 1'b1;
    in_reset = dut.core_rst_n !== 1'b1;
    east_beat = dmap_valid !== '0 || dscr_valid !== '0 || ldpc_valid !== '0;

    if (watching && in_reset && reset_edge == 0) begin
      reset_edge = edge_count;
    end
    if (watching && rise_done && !in_reset && reset_edge != 0 && release_edge == 0) begin
      release_edge = edge_count;
    end

    if (took) begin
      last_taken_rnti = record_rnti(grant_data);
      if (in_reset) begin
        if (watching && taken_in_reset == 0) begin
          taken_in_reset = edge_count;
          taken_in_reset_time = $realtime;
        end
      end else if (watching && reset_edge == 0) begin
        last_take_before = edge_count;
      end else if (watching && release_edge != 0) begin
        takes_after++;
        if (first_take_after == 0) begin
          first_take_after = edge_count;
        end
      end
    end

    // East buses after the logic reset
    if (watching && reset_edge != 0 && edge_count > reset_edge) begin
      if (east_beat && edge_count <= quiet_until && beat_after_reset == 0) begin
        beat_after_reset = edge_count;
        beat_bus = dmap_valid !== '0 ? "demapper" : dscr_valid !== '0 ? "descrambler" : "LDPC";
      end
      if (ldpc_valid[0] === 1'b1 && ldpc_data[63:60] === 4'b0101) begin
        rnti = int'(ldpc_data[45:30]);
        if (rnti == allowed_rnti && streamed_edge == 0) begin
          streamed_edge = edge_count;
        end else if (rnti != allowed_rnti && foreign_edge == 0) begin
          foreign_rnti = rnti;
          foreign_edge = edge_count;
        end
      end
    end

    // Stream seen before the reset
    if (!watching && ldpc_valid[0] === 1'b1 && ldpc_data[63:60] === 4'b0101) begin
      early_rnti = int'(ldpc_data[45:30]);
      early_edge = edge_count;
    end

    #(DRIVE_NS);
    if (took || grant_valid !== 1'b1) begin
      if (queued.size() > 0) begin
        grant_data = queued.pop_front();
        grant_valid = 1'b1;
      end else if (filling) begin
        grant_data = grant_record(filler_tag, next_rnti);
        next_rnti++;
        grant_valid = 1'b1;
      end else begin
        grant_valid = 1'b0;
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) next_cycle();
  endtask

  // One record on the link, waited for until it is taken
  task automatic send_grant(int tag, output int rnti);
    rnti = next_rnti;
    next_rnti++;
    queued.push_back(grant_record(tag, rnti));
    while (last_taken_rnti != rnti) begin
      next_cycle();
    end
  endtask

  // Slot-start strobe; returns the edge that samples it
  task automatic slot_start(int slot, output int sampled);
    next_cycle();
    strobe_valid = 1'b1;
    strobe_slot = slot[3:0];
    strobe_symbol = 4'd0;
    sampled = edge_count + 1;
    next_cycle();
    strobe_valid = 1'b0;
  endtask

  // Register port
  task automatic cfg_next();
    @(posedge clk_cfg);
    #(DRIVE_NS);
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    cfg_next();
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      cfg_next();
      waited++;
      if (waited > CFG_TIMEOUT) begin
        $fatal(1, "reset skew: no cfg_ack for address 0x%03h", address);
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    error = cfg_error;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      cfg_next();
      waited++;
      if (waited > CFG_TIMEOUT) begin
        $fatal(1, "reset skew: cfg_ack stays high for address 0x%03h", address);
      end
    end while (cfg_ack !== 1'b0);
  endtask

  // A refusal right after a core reset is allowed, so an access is tried
  // again until it is performed
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit error;
    int tries;
    tries = 0;
    do begin
      cfg_access(write, address, wdata, rdata, error);
      tries++;
      if (tries > 4) begin
        $fatal(1, "reset skew: access to 0x%03h refused %0d times", address, tries);
      end
    end while (error);
  endtask

  // Reset edges
  // The edge is placed lead_ns before edge r1 (or s1), inside its setup
  // window. A synchronizer named late resolves to the old value there: its
  // first stage is held at that value across the edge and takes the new one
  // an edge later. The other samples the new value at once.
  typedef enum {EQUAL, CORE, INGRESS} resolution_t;

  function automatic string resolution_name(resolution_t late);
    case (late)
      CORE: return "core   ";
      INGRESS: return "ingress";
      default: return "equal  ";
    endcase
  endfunction

  task automatic reset_edge_at_next(bit level, resolution_t late, output int first_edge);
    @(posedge clk_core);
    #(period_ns - lead_ns);
    first_edge = edge_count + 1;
    case ({late == CORE, late == INGRESS, level})
      3'b100: force dut.u_core_reset.u_sync.meta = 1'b1;
      3'b101: force dut.u_core_reset.u_sync.meta = 1'b0;
      3'b010: force dut.u_ingress.u_sync.meta = 1'b1;
      3'b011: force dut.u_ingress.u_sync.meta = 1'b0;
      default: ;
    endcase
    rst_core_n = level;
    #(lead_ns + period_ns / 2.0);
    if (late == CORE) begin
      release dut.u_core_reset.u_sync.meta;
    end else if (late == INGRESS) begin
      release dut.u_ingress.u_sync.meta;
    end
  endtask

  // One case
  int cases;
  int failures;
  int slot;

  // Edges are named from the first one after each reset edge: r1 after the
  // fall, s1 after the rise
  function automatic string edge_name(int number, int fall_first, int rise_first);
    if (number == 0) begin
      return "none";
    end else if (number < rise_first) begin
      return $sformatf("r%0d", number - fall_first + 1);
    end
    return $sformatf("s%0d", number - rise_first + 1);
  endfunction

  task automatic run_case(int reset_cycles, resolution_t fall_late, resolution_t rise_late);
    int rnti_early;
    int rnti_cut;
    int rnti_after;
    int strobe_edge;
    int fall_first;
    int rise_first;
    int drops_expected;
    logic [31:0] drops;
    logic [31:0] unused;
    string failed;
    string label;

    // Traffic before the reset: one grant streamed, one active when the
    // reset falls and fillers in the queue and the free bank
    reg_access(1'b1, LANE0_CTRL, 32'h1, unused);
    send_grant(slot + 1, rnti_early);
    send_grant(slot + 2, rnti_cut);
    idle_cycles(COMMIT_WAIT);
    early_edge = 0;
    slot_start(slot + 1, strobe_edge);
    idle_cycles(STROBE_GAP);
    failed = "";
    if (early_edge == 0 || early_rnti != rnti_early) begin
      failed = {failed, " bench: first grant not streamed before the reset"};
    end

    watching = 1'b1;
    rise_done = 1'b0;
    reset_edge = 0;
    release_edge = 0;
    last_take_before = 0;
    first_take_after = 0;
    takes_after = 0;
    taken_in_reset = 0;
    beat_after_reset = 0;
    foreign_edge = 0;
    streamed_edge = 0;
    allowed_rnti = -1;
    quiet_until = 32'h7FFF_FFFF;
    filler_tag = slot + 3;
    filling = 1'b1;
    idle_cycles(8);
    slot_start(slot + 2, strobe_edge);

    // Core reset, in mid-burst and with a record on the link throughout
    idle_cycles(8);
    reset_edge_at_next(1'b0, fall_late, fall_first);
    idle_cycles(reset_cycles - 2);
    reset_edge_at_next(1'b1, rise_late, rise_first);
    rise_done = 1'b1;
    wait (first_take_after != 0 || edge_count > rise_first + 40);
    idle_cycles(OFFER_AFTER);
    filling = 1'b0;
    while (grant_valid === 1'b1) begin
      next_cycle();
    end
    idle_cycles(4);
    drops_expected = takes_after;

    // Slots of the grants that the reset cut
    for (int step = 2; step <= 4; step++) begin
      slot_start(slot + step, strobe_edge);
      idle_cycles(STROBE_GAP);
    end

    // Every record taken after the reset went to a disabled lane
    reg_access(1'b0, DROP_COUNT0, 32'h0, drops);

    // A grant after the lane is enabled again
    reg_access(1'b1, LANE0_CTRL, 32'h1, unused);
    rnti_after = next_rnti;
    allowed_rnti = rnti_after;
    send_grant(slot + 5, rnti_after);
    idle_cycles(COMMIT_WAIT);
    slot_start(slot + 5, strobe_edge);
    quiet_until = strobe_edge;
    idle_cycles(STROBE_GAP);
    watching = 1'b0;

    // Verdict
    if (taken_in_reset != 0) begin
      failed = {failed, $sformatf(" (a) accepted at %s in reset at %.4f ns", edge_name(taken_in_reset, fall_first, rise_first),
                                  taken_in_reset_time)};
    end
    if (beat_after_reset != 0) begin
      failed = {failed, $sformatf(" (b) %s beat at %s", beat_bus, edge_name(beat_after_reset, fall_first, rise_first))};
    end
    if (foreign_edge != 0) begin
      failed = {failed, $sformatf(" (b) rnti 0x%04h streamed at %s", foreign_rnti, edge_name(foreign_edge, fall_first, rise_first))};
    end
    if (release_edge == 0 || first_take_after == 0) begin
      failed = {failed, " (c) no record taken after the reset"};
    end else if (first_take_after > release_edge + 1) begin
      failed = {failed, $sformatf(" (c) first taken at %s, logic running from %s",
                                  edge_name(first_take_after, fall_first, rise_first),
                                  edge_name(release_edge, fall_first, rise_first))};
    end
    if (drops[15:0] !== 16'(drops_expected)) begin
      failed = {failed, $sformatf(" (c) DROP_COUNT 0 reads %0d, %0d taken", drops[15:0], drops_expected)};
    end
    if (streamed_edge == 0) begin
      failed = {failed, " (c) grant after the reset not streamed"};
    end

    cases++;
    if (failed != "") begin
      failures++;
    end
    label = $sformatf("reset %2d fall %s rise %s", reset_cycles, resolution_name(fall_late), resolution_name(rise_late));
    $display("%s %s  last take %s  reset %s  running %s  first take %s  taken %2d  dropped %2d%s",
             failed == "" ? "PASS" : "FAIL", label,
             edge_name(last_take_before, fall_first, rise_first), edge_name(reset_edge, fall_first, rise_first),
             edge_name(release_edge, fall_first, rise_first), edge_name(first_take_after, fall_first, rise_first),
             drops_expected, drops[15:0], failed);
    slot = slot + 5;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "reset skew: no verdict after %.0f ns", WATCHDOG_NS);
  end

  // Cases
  // A long reset, and the shortest that the integration notes allow, whose
  // logic reset only starts after rst_core_n has risen
  int reset_lengths [$] = '{24, 2};
  resolution_t order [3] = '{EQUAL, CORE, INGRESS};

  initial begin
    int reset_cycles;

    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_lengths = '{reset_cycles};
    end

    void'($value$plusargs("lead_ns=%f", lead_ns));
    $display("reset skew: clk_core %.3f ns, reset edges %.4f ns before the edge", period_ns, lead_ns);

    // Both domains out of reset, the port settled
    #(8 * CFG_PERIOD);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(10 * CFG_PERIOD);
    slot = 0;

    foreach (reset_lengths[length]) begin
      foreach (order[fall]) begin
        foreach (order[rise]) begin
          run_case(reset_lengths[length], order[fall], order[rise]);
        end
      end
    end

    if (failures == 0) begin
      $display("RESET SKEW PASS (%0d cases)", cases);
      $finish;
    end else begin
      $display("RESET SKEW FAIL (%0d of %0d cases)", failures, cases);
      $fatal(1, "reset skew: %0d cases failed", failures);
    end
  end

endmodule
