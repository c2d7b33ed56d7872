--- a/tb/rxcfg_tb.sv
+++ b/tb/rxcfg_tb.sv
@@ -381,6 +381,12 @@
   int lm_pending_value [4];
   int lm_last_bid [4];
   int lm_last_dispatch_early [4];
+
+  // Commits in order, so that of two banks committed for one slot the first
+  // one streams
+  int lm_commit_order [4][2];
+  int commit_serial = 0;
+
   bit dom_on;
   bit dom_unsure;
 
@@ -577,6 +583,8 @@
         bit was_ready;
         was_ready = lane_ready(l);
         lm_state[l][b] = COMMITTED;
+        commit_serial++;
+        lm_commit_order[l][b] = commit_serial;
         cnt_commit[l]++;
         if (!was_ready && lane_ready(l)) begin
           lm_ready_early[l] = lm_cmin[l][b] + 1;
@@ -590,6 +598,7 @@
 
   function automatic void slot_start(int l, int t, int slot);
     bit was_ready;
+    bit due [2];
     was_ready = lane_ready(l);
     for (int b = 0; b < 2; b++)
       if (lm_state[l][b] == FILLING && lm_cmin[l][b] <= t + 6)
@@ -598,7 +607,9 @@
       if (lm_state[l][b] == ACTIVE)
         lm_state[l][b] = FREE;
     for (int b = 0; b < 2; b++)
-      if (lm_state[l][b] == COMMITTED && lm_tag[l][b] == slot)
+      due[b] = lm_state[l][b] == COMMITTED && lm_tag[l][b] == slot;
+    for (int b = 0; b < 2; b++)
+      if (due[b] && !(due[1-b] && lm_commit_order[l][1-b] < lm_commit_order[l][b]))
         lm_state[l][b] = ACTIVE;
     for (int b = 0; b < 2; b++)
       if (lm_state[l][b] == COMMITTED && ((slot - lm_tag[l][b]) & 15) >= 1
@@ -936,6 +947,10 @@
 
   // Register port side checks
   int cfg_reset_edges = 0;
+  int cfg_cycle = 0;
+
+  always @(posedge clk_cfg)
+    cfg_cycle = cfg_cycle + 1;
 
   always @(posedge clk_cfg)
     if (!rst_cfg_n)
@@ -2633,10 +2648,401 @@
     end
   endtask
 
+  // Release 1.3.1
+
+  // Accesses right after a core reset can fall into the refusal window, so a
+  // refused one is tried again
+  task automatic read_after_reset(int window, logic [7:0] offset, output logic [31:0] data);
+    bit error;
+    int tries;
+    tries = 0;
+    do begin
+      cfg_access(1'b0, window, offset, 0, data, error);
+      tries++;
+      if (tries > 4)
+        abort($sformatf("read of window %0d offset 0x%02h refused %0d times after a core reset", window, offset, tries));
+    end while (error);
+  endtask
+
+  task automatic write_after_reset(int window, logic [7:0] offset, int data);
+    logic [31:0] rdata;
+    bit error;
+    int tries;
+    tries = 0;
+    do begin
+      cfg_access(1'b1, window, offset, data, rdata, error);
+      tries++;
+      if (tries > 4)
+        abort($sformatf("write of window %0d offset 0x%02h refused %0d times after a core reset", window, offset, tries));
+    end while (error);
+  endtask
+
+  // Rnti of lane 0's seed beat for the strobe driven at edge e, or -1
+  task automatic seed_rnti(int e, output int rnti);
+    do
+      @(negedge clk_core);
+    while (cycle < e + STROBE_LATENCY);
+    rnti = dscr_valid[0] ? int'(dscr_data[30:15]) : -1;
+  endtask
+
+  // Two banks committed for one slot. Grant A commits into bank A 130 cycles
+  // into its own slot s, B for slot s + 3 commits into bank B while A is
+  // still committed, A passes at s + 1, and C for s + 3 commits into bank A
+  // during slot s + 2. B was committed first, so B streams in slot s + 3 and
+  // C passes at s + 4.
+  task automatic test_bank_order();
+    int known [2];
+    int t0;
+    int slot;
+    int bid_b;
+    int bid_c;
+    int rnti;
+    logic [31:0] value;
+    load_vectors("workload");
+    bring_up(4'h1);
+
+    // Commit time of each of the two grants, which then stream in slots 1 and 2
+    for (int i = 0; i < 2; i++) begin
+      reg_write(1, LREG_MAX_COMMIT_CYCLES, 0);
+      send_grant(make_grant(lane_vec[0][i], 0, 1 + i));
+      wait_settled();
+      reg_read(1, LREG_MAX_COMMIT_CYCLES, value);
+      known[i] = value;
+    end
+    if (known[0] != known[1] || known[0] < FULL_BAND_MIN || known[0] > COMMIT_BOUND)
+      abort($sformatf("bench: lane 0 grants commit in %0d and %0d cycles", known[0], known[1]));
+    lm_known_commit[0] = known[0];
+
+    slot = 4;
+    bid_b = -1;
+    bid_c = -1;
+    rnti = -1;
+    t0 = cycle + 40;
+    for (int k = 1; k <= slot + 4; k++) begin
+      fork
+        run_slot(k, t0, 0, SYMBOLS - 1);
+        begin
+          case (k - slot)
+            -1: begin
+              send_grant_at(make_grant(lane_vec[0][0], 0, slot), t0 + SLOT_CYCLES - known[0] + 130);
+              bid_b = make_grant(lane_vec[0][1], 0, slot + 3);
+              send_grant(bid_b);
+            end
+            1: begin
+              at_edge(t0 + 24);
+              if (cnt_late[0] != 1)
+                fail($sformatf("bench: the lane model counts %0d late grants after slot %0d started", cnt_late[0], slot + 1));
+              reg_expect(1, LREG_LATE_COUNT, cnt_late[0], 32'hFFFF, "LATE_COUNT of lane 0 once grant A has passed");
+              reg_expect(1, LREG_STATUS, COMMITTED << 4, 32'h3C, "STATUS bank states of lane 0 once grant A has passed");
+            end
+            2: begin
+              at_edge(t0 + 24);
+              bid_c = make_grant(lane_vec[0][0], 0, slot + 3);
+              send_grant(bid_c);
+              wait_settled();
+              reg_expect(1, LREG_STATUS, (COMMITTED << 4) | (COMMITTED << 2), 32'h3C,
+                         "STATUS bank states of lane 0 with grants B and C committed");
+            end
+            3: begin
+              seed_rnti(t0, rnti);
+              if (rnti != int'(bg_record[bid_b][58:43]))
+                fail($sformatf("bank_order: slot %0d streamed rnti 0x%04h, expected 0x%04h of grant B, committed before grant C (rnti 0x%04h)",
+                               slot + 3, rnti, bg_record[bid_b][58:43], bg_record[bid_c][58:43]));
+            end
+            default: ;
+          endcase
+        end
+      join
+      t0 += SLOT_CYCLES;
+    end
+    drain_bursts();
+    if (cnt_late[0] != 2 || streamed[0] != 3)
+      fail($sformatf("bench: the lane model counts %0d late and %0d streamed grants on lane 0", cnt_late[0], streamed[0]));
+    check_counters(4'h1);
+  endtask
+
+  // A write to lane 0's SCRAMBLING with a core reset of two or two and a half
+  // periods that falls 4 to 16 ns after the request rises. The write may be
+  // performed or refused, but the reset must leave the register at 0, and no
+  // assertion may fire.
+  task automatic test_reset_write();
+    logic [31:0] value;
+    bit error;
+    int refused;
+    realtime width;
+    realtime offset;
+    refused = 0;
+    for (int w = 0; w < 2; w++)
+      for (int step = 0; step < 96; step++) begin
+        width = (w == 0 ? 2.0 : 2.5) * period_ns;
+        offset = 4.0 + 0.125 * step;
+        fork
+          cfg_access(1'b1, 1, LREG_SCRAMBLING, 32'h100 + step, value, error);
+          begin
+            wait (cfg_req === 1'b1);
+            #(offset);
+            rst_core_n = 1'b0;
+            #(width);
+            rst_core_n = 1'b1;
+          end
+        join
+        refused += error;
+        idle_cycles(16);
+        read_after_reset(1, LREG_SCRAMBLING, value);
+        if (value !== 32'h0)
+          fail($sformatf("reset_write: SCRAMBLING reads 0x%03h after a core reset %0.3f ns after the request, %0.3f ns long (cfg_error %0b)",
+                         value, offset, width, error));
+      end
+    $display("reset_write: 192 writes with a core reset, %0d refused", refused);
+  endtask
+
+  // A core reset against a burst of lane 0. The strobe is driven at edge e and
+  // sampled at e + 1, rst_core_n is first sampled low d edges later and for n
+  // edges, so the logic captures reset at e + d + 4. From then on no bus may
+  // carry a beat, through two more strobes of the slot.
+  task automatic test_reset_burst();
+    int slot;
+    int e;
+    int beats;
+    int points;
+    logic [31:0] value;
+    load_vectors("workload");
+    slot = 1;
+    points = 0;
+    started = 0;
+    for (int symbol = 0; symbol <= 1; symbol++)
+      for (int d = 0; d <= (symbol == 0 ? 4 : 2); d++)
+        for (int n = 2; n <= (symbol == 0 ? 6 : 4); n++) begin
+          write_after_reset(1, LREG_CTRL, 1);
+          send_grant(make_grant(lane_vec[0][0], 0, slot));
+          idle_cycles(COMMIT_BOUND + 8);
+          e = cycle + 4;
+          if (symbol != 0) begin
+            strobe_at(e, slot, 0);
+            e += STROBE_SPACING;
+          end
+          beats = 0;
+          fork
+            begin
+              strobe_at(e, slot, symbol);
+              strobe_at(e + STROBE_SPACING, slot, symbol + 1);
+              strobe_at(e + 2 * STROBE_SPACING, slot, symbol + 2);
+            end
+            begin
+              at_edge(e + d);
+              rst_core_n = 1'b0;
+              at_edge(e + d + n);
+              rst_core_n = 1'b1;
+            end
+            begin
+              do
+                @(negedge clk_core);
+              while (cycle < e + d + 4);
+              while (cycle < e + 2 * STROBE_SPACING + STROBE_LATENCY + 24) begin
+                if (dmap_valid !== 4'h0 || dscr_valid !== 4'h0 || ldpc_valid !== 4'h0)
+                  beats++;
+                @(negedge clk_core);
+              end
+            end
+          join
+          if (beats != 0)
+            fail($sformatf("reset_burst: %0d cycles with a beat after the logic reset (symbol %0d, rst_core_n low from %0d edges after the strobe for %0d edges)",
+                           beats, symbol, d, n));
+          slot = (slot + 1) & 15;
+          points++;
+        end
+
+    // A grant after the last reset streams in full
+    model_core_reset();
+    started = 1;
+    idle_cycles(16);
+    read_after_reset(0, GREG_ID, value);
+    program_lane(0, 0);
+    reg_write(1, LREG_CTRL, 1);
+    send_grant(next_grant(0, slot));
+    wait_settled();
+    run_slot(slot, cycle + 40, 0, SYMBOLS - 1);
+    run_slot(slot + 1, cycle + 40, 0, 0);
+    drain_bursts();
+    if (streamed[0] != 1)
+      fail($sformatf("reset_burst: lane 0 streamed %0d grants after the resets, expected 1", streamed[0]));
+    check_counters(4'h1);
+    $display("reset_burst: %0d core resets against a burst", points);
+  endtask
+
+  // Resets of two periods whose fall the first synchronizer stage takes an
+  // edge late, as a metastable stage may, so that the reset is sampled low at
+  // one edge only. The fall is placed 1 ps before the edge, and the stage is
+  // held at the old level across that edge and let go half a period later.
+  // The bench itself stays at the ports: a second top, rxcfg_late_stage,
+  // holds the stage while core_stage_hold or cfg_stage_hold is set, and sets
+  // late_stage_present.
+  localparam realtime LEAD_NS = 0.001;
+  localparam realtime CFG_PERIOD_NS = 2.5;
+
+  bit late_stage_present = 1'b0;
+  bit core_stage_hold = 1'b0;
+  bit cfg_stage_hold = 1'b0;
+
+  // rst_core_n is sampled low at edge k only, returned as the edge number
+  task automatic late_core_reset(output int k);
+    next_cycle();
+    k = cycle + 2;
+    #(period_ns - DRIVE_DELAY - LEAD_NS);
+    core_stage_hold = 1'b1;
+    rst_core_n = 1'b0;
+    #(LEAD_NS + period_ns / 2.0);
+    core_stage_hold = 1'b0;
+    #(1.5 * period_ns - LEAD_NS);
+    rst_core_n = 1'b1;
+  endtask
+
+  // rst_cfg_n falls 1 ps before clk_cfg edge first - 1 and is sampled low at
+  // edge first alone
+  task automatic late_port_reset(int first);
+    while (cfg_cycle < first - 2)
+      cfg_next();
+    #(CFG_PERIOD_NS - DRIVE_DELAY - LEAD_NS);
+    cfg_stage_hold = 1'b1;
+    rst_cfg_n = 1'b0;
+    #(LEAD_NS + CFG_PERIOD_NS / 2.0);
+    cfg_stage_hold = 1'b0;
+    #(1.5 * CFG_PERIOD_NS - LEAD_NS);
+    rst_cfg_n = 1'b1;
+  endtask
+
+  // Grant link: records offered on every cycle across the reset. The logic
+  // captures reset at k + 3, where no record may be taken, and lane 0 is
+  // disabled after it, so every record taken later is dropped and counted.
+  task automatic late_reset_link();
+    int k;
+    int taken_after;
+    bit stop;
+    bit taken_in_reset;
+    logic [31:0] value;
+    reg_write(1, LREG_CTRL, 1);
+    started = 0;
+    stop = 0;
+    k = 0;
+    taken_after = 0;
+    taken_in_reset = 0;
+    offer(make_grant(lane_vec[0][0], 0, 3));
+    fork
+      begin
+        idle_cycles(20);
+        late_core_reset(k);
+        idle_cycles(40);
+        grant_valid = 1'b0;
+        stop = 1;
+      end
+      while (!stop) begin
+        @(negedge clk_core);
+        if (grant_valid && grant_ready === 1'b1 && k > 0) begin
+          if (cycle + 1 == k + 3)
+            taken_in_reset = 1;
+          else if (cycle + 1 > k + 3)
+            taken_after++;
+        end
+      end
+    join
+    if (taken_in_reset)
+      fail("reset_late: a grant record was taken at edge k + 3, where the logic captures reset (rst_core_n sampled low at edge k only)");
+    idle_cycles(16);
+    read_after_reset(0, GREG_DROP_COUNT0, value);
+    if (value !== taken_after)
+      fail($sformatf("reset_late: DROP_COUNT 0 reads %0d after a one-edge core reset, %0d records taken after it", value, taken_after));
+  endtask
+
+  // Register port: a read of ID with rst_cfg_n sampled low at edge f alone,
+  // f swept across the read. The port logic captures reset at f + 3, where
+  // cfg_ack must be low, and a request still high after the reset is answered
+  // with cfg_ack and cfg_error.
+  task automatic late_reset_port(int after, output bit hit);
+    int request;
+    int f;
+    int taken;
+    int waited;
+    logic [31:0] rdata;
+    bit error;
+    cfg_next();
+    while (cfg_ack !== 1'b0)
+      cfg_next();
+    cfg_write = 1'b0;
+    cfg_addr = {4'd0, GREG_ID};
+    cfg_req = 1'b1;
+    request = cfg_cycle;
+    f = request + after + 1;
+    taken = 0;
+    fork
+      late_port_reset(f);
+      begin
+        waited = 0;
+        do begin
+          cfg_next();
+          waited++;
+          if (waited > CFG_TIMEOUT)
+            abort("reset_late: no cfg_ack for a read across a port reset");
+        end while (cfg_ack !== 1'b1);
+        taken = cfg_cycle + 1;
+        rdata = cfg_rdata;
+        error = cfg_error;
+        cfg_req = 1'b0;
+      end
+    join
+    while (cfg_ack !== 1'b0)
+      cfg_next();
+    repeat (8)
+      cfg_next();
+    hit = taken == f + 3;
+    if (hit)
+      fail($sformatf("reset_late: cfg_ack taken at clk_cfg edge f + 3, where the port logic captures reset (rst_cfg_n sampled low at edge f alone, %0d edges after the request)",
+                     f - request));
+    else if (taken > f + 3 && (error !== 1'b1 || rdata !== 32'h0))
+      fail($sformatf("reset_late: a read still waiting when the port reset ended answered with cfg_error %0b and 0x%08h", error, rdata));
+    else if (taken < f + 3 && error === 1'b0 && rdata !== BLOCK_ID)
+      fail($sformatf("reset_late: ID read across a port reset returned 0x%08h", rdata));
+  endtask
+
+  // Domain controller: a one-cycle logic reset while the partition is on
+  // leaves it off
+  task automatic late_reset_domain();
+    int k;
+    logic [31:0] value;
+    power_up();
+    started = 0;
+    late_core_reset(k);
+    idle_cycles(16);
+    read_after_reset(0, GREG_DOMAIN_STATE, value);
+    if (value !== DOMAIN_OFF)
+      fail($sformatf("reset_late: DOMAIN_STATE reads 0x%02h after a one-edge core reset, expected 0x%02h", value, DOMAIN_OFF));
+  endtask
+
+  task automatic test_reset_late();
+    bit hit;
+    int hits;
+    if (!late_stage_present)
+      abort("bench: reset_late needs the second top rxcfg_late_stage, which holds the first synchronizer stages");
+    load_vectors("workload");
+    late_reset_link();
+    hits = 0;
+    for (int pass = 0; pass < 3; pass++)
+      for (int after = 1; after <= 12; after++) begin
+        late_reset_port(after, hit);
+        hits += hit;
+      end
+    late_reset_domain();
+    model_core_reset();
+    started = 1;
+    reg_write(0, GREG_DROP_COUNT0, 0);
+    check_counters(4'h1);
+    check_idle_status(4'hF);
+  endtask
+
   initial begin
     string test;
     string set;
     string next_test;
+    bit alone;
     void'($value$plusargs("vector_root=%s", vector_root));
     model_core_reset();
     for (int l = 0; l < 4; l++)
@@ -2659,14 +3065,14 @@
       "slots": test_slots();
       "settings": test_settings();
       "tables": test_tables();
-      "crs_alt", "first_cb": ;
+      "crs_alt", "first_cb", "bank_order", "reset_write", "reset_burst", "reset_late": alone = 1;
       default: abort($sformatf("unknown test %s", test));
     endcase
 
     // An ECO test, alone or after a release test. After a release test it
     // starts from a new reset and may read its sets from another folder.
     next_test = test;
-    if (test != "crs_alt" && test != "first_cb" && $value$plusargs("next=%s", next_test)) begin
+    if (!alone && $value$plusargs("next=%s", next_test)) begin
       drain_bursts();
       void'($value$plusargs("next_root=%s", vector_root));
       release_resets();
@@ -2674,6 +3080,10 @@
     case (next_test)
       "crs_alt": test_crs_alt();
       "first_cb": test_first_cb();
+      "bank_order": test_bank_order();
+      "reset_write": test_reset_write();
+      "reset_burst": test_reset_burst();
+      "reset_late": test_reset_late();
       default: if (next_test != test) abort($sformatf("unknown test %s", next_test));
     endcase
     drain_bursts();
