diff -ruN a/tb/rxcfg_tb.sv b/tb/rxcfg_tb.sv
--- a/tb/rxcfg_tb.sv	2026-12-22 23:10:39.815513012 +0000
+++ b/tb/rxcfg_tb.sv	2026-12-22 23:50:54.270047923 +0000
@@ -28,7 +28,7 @@
   localparam logic [7:0] UNMAPPED_LANE [5] = '{8'h06, 8'h0D, 8'h0F, 8'h12, 8'hFF};
 
   // Writable fields of CTRL, PDSCH, PTRS, PTRS_NRB, LBRM and SCRAMBLING
-  localparam logic [31:0] LANE_MASK [6] = '{32'h1, 32'h3333, 32'h1F1F1F01, 32'h01FF01FF,
+  localparam logic [31:0] LANE_MASK [6] = '{32'h1, 32'h3373, 32'h1F1F1F01, 32'h01FF01FF,
                                             32'h801FFFFF, 32'h3FF};
 
   // Ports
@@ -176,12 +176,12 @@
     return 1;
   endfunction
 
+  string vector_root = "tests/cases/vectors";
+
   task automatic load_vectors(string name);
     string base;
     string files [8];
-    if (!$value$plusargs("vector_root=%s", base))
-      base = "tests/cases/vectors";
-    base = {base, "/", name, "/"};
+    base = {vector_root, "/", name, "/"};
     files = '{"count.memh", "settings.memh", "grants.memh", "expect_info.memh", "expect_dmap.memh",
               "expect_dscr.memh", "expect_ldpc.memh", "expect_ldpc_count.memh"};
     foreach (files[i])
@@ -219,6 +219,7 @@
   int bg_tag [MAX_GRANTS];
   bit bg_malformed [MAX_GRANTS];
   bit bg_full_band [MAX_GRANTS];
+  bit bg_either [MAX_GRANTS];
   logic [127:0] bg_record [MAX_GRANTS];
 
   function automatic int make_grant(int vector, int lane, int tag);
@@ -236,6 +237,7 @@
     bg_tag[bid] = tag & 15;
     bg_malformed[bid] = vec_info[4*vector][0];
     bg_full_band[bid] = record.prb_count == 9'(MAX_PRB) && record.sym_count == 4'(SYMBOLS);
+    bg_either[bid] = 1'b0;
     bg_record[bid] = record;
     return bid;
   endfunction
@@ -477,12 +479,19 @@
       lm_ready_late[l] = now + 2;
       return;
     end
+    // A grant marked bg_either may take a PDSCH write still in flight, and
+    // its vectors are those of the written value
     if (bg_vector[bid] >= 0) begin
       int vector_lane;
+      int value;
       vector_lane = int'(vec_grants[bg_vector[bid]][1:0]);
-      for (int i = 1; i < 5; i++)
-        if ((reg_lane[l][i] & LANE_MASK[i]) != (vec_settings[8*vector_lane + i - 1] & LANE_MASK[i]))
+      for (int i = 1; i < 5; i++) begin
+        value = reg_lane[l][i];
+        if (bg_either[bid] && lm_pending_offset[l] == i)
+          value = lm_pending_value[l];
+        if ((value & LANE_MASK[i]) != (vec_settings[8*vector_lane + i - 1] & LANE_MASK[i]))
           fail($sformatf("bench: lane %0d settings differ from those of the vectors of grant %0d", l, bid));
+      end
     end
     b = (lm_state[l][0] == FREE) ? 0 : 1;
     lm_state[l][b] = FILLING;
@@ -496,7 +505,8 @@
     end else if (lm_pending_offset[l] == int'(LREG_SCRAMBLING)) begin
       lm_ncand[l][b] = 2;
       lm_nid[l][b][1] = lm_pending_value[l] & LANE_MASK[5];
-    end else if (lm_pending_offset[l] > 0 && lm_pending_offset[l] < 5) begin
+    end else if (lm_pending_offset[l] > 0 && lm_pending_offset[l] < 5
+                 && !(bg_either[bid] && lm_pending_offset[l] == int'(LREG_PDSCH))) begin
       fail($sformatf("bench: lane %0d dispatch while a settings write is in flight", l));
     end
     if (lm_known_commit[l] > 0) begin
@@ -2199,9 +2209,226 @@
     check_settings(4'hF);
   endtask
 
+  // ECO 1: lte_crs_alt, PDSCH bit 6
+  localparam logic [31:0] CRS_ALT = 32'h40;
+
+  // Row of lane 0 (and lane 2) of set crs_alt: 275 PRBs on symbols 0 to 12
+  localparam int CRS_ALT_ROW_LONG = 4;
+
+  // Row with one symbol from symbol 12, computed only under the setting
+  localparam int CRS_ALT_ROW_LATE = 10;
+
+  // Grants sampled this many cycles after the request of a timed write
+  localparam int CRS_ALT_SWEEP_FIRST = 4;
+  localparam int CRS_ALT_SWEEP_LAST = 15;
+
+  // In each of four turns lane l takes the settings and grants of lane
+  // (l + turn) mod 4 of the set
+  task automatic crs_alt_turns(string set, inout int slot);
+    int slots;
+    int streamed_before [4];
+    int expected [4];
+    load_vectors(set);
+    slots = lane_vec_count[0];
+    for (int l = 0; l < 4; l++) begin
+      streamed_before[l] = streamed[l];
+      expected[l] = 0;
+    end
+    for (int turn = 0; turn < 4; turn++) begin
+      for (int l = 0; l < 4; l++) begin
+        lane_source[l] = (l + turn) % 4;
+        lane_vec_next[l] = 0;
+        if (lane_vec_count[lane_source[l]] != slots)
+          abort($sformatf("bench: the lanes of set %s hold different numbers of grants", set));
+        for (int i = 0; i < slots; i++)
+          if (!vec_info[4*lane_vec[lane_source[l]][i]][0])
+            expected[l]++;
+        program_lane(l, lane_source[l]);
+      end
+      prefill(slot, 4'hF);
+      traffic(slot, slots, 4'hF, slot + slots - 1);
+      slot += slots;
+      run_slot(slot, cycle + 4, 0, 0);
+      slot++;
+      drain_bursts();
+      check_counters(4'hF);
+    end
+    check_settings(4'hF);
+    for (int l = 0; l < 4; l++)
+      if (streamed[l] - streamed_before[l] != expected[l])
+        fail($sformatf("lane %0d streamed %0d grants of set %s, expected %0d", l,
+                       streamed[l] - streamed_before[l], set, expected[l]));
+  endtask
+
+  // Lane 2 of set crs_alt holds lane 0's settings without the bit. A write of
+  // the bit while lane 0 computes a grant leaves that grant as it was.
+  task automatic crs_alt_write_during_grant(inout int slot);
+    int t0;
+    int base;
+    int old_lane;
+    int new_lane;
+    for (int set_bit = 1; set_bit >= 0; set_bit--) begin
+      old_lane = set_bit ? 2 : 0;
+      new_lane = set_bit ? 0 : 2;
+      program_lane(0, old_lane);
+      base = streamed[0];
+      send_grant(make_grant(lane_vec[old_lane][CRS_ALT_ROW_LONG], 0, slot));
+      t0 = grant_accept_cycle + INGRESS_LATENCY;
+      at_edge(t0 + 30);
+      reg_write(1, LREG_PDSCH, vec_settings[8*new_lane]);
+      if (cycle > t0 + 150)
+        fail("bench: the PDSCH write ran past cycle 150 of the grant");
+      wait_settled();
+      send_grant(make_grant(lane_vec[new_lane][CRS_ALT_ROW_LONG], 0, slot + 1));
+      wait_settled();
+      t0 = cycle + 40;
+      run_slot(slot, t0, 0, SYMBOLS - 1);
+      run_slot(slot + 1, t0 + SLOT_CYCLES, 0, SYMBOLS - 1);
+      run_slot(slot + 2, t0 + 2 * SLOT_CYCLES, 0, 0);
+      slot += 3;
+      drain_bursts();
+      if (streamed[0] - base != 2)
+        fail($sformatf("lane 0 streamed %0d of the 2 grants around a write of PDSCH bit 6 to %0d",
+                       streamed[0] - base, set_bit));
+    end
+    check_counters(4'hF);
+  endtask
+
+  // A SCRAMBLING write and then a write that sets the bit, each swept across
+  // the acceptance of a lane 0 grant at the same phase of the two clocks.
+  // Both settings are taken into the same snapshot, so the first grant that
+  // takes the new value must be sampled the same number of cycles after the
+  // request in both sweeps. The grant is malformed without the bit, so in the
+  // second sweep the counters tell which value it took.
+  task automatic crs_alt_acceptance_sweep(inout int slot);
+    int t0;
+    int bid;
+    int old_nid;
+    int new_nid;
+    int first_new [2];
+    bit took_new;
+    logic [31:0] commits;
+    logic [31:0] malformed;
+    cfg_next();
+    phase_ref = core_phase();
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      program_lane(0, sweep == 0 ? 0 : 2);
+      old_nid = reg_lane[0][5];
+      new_nid = old_nid ^ 32'h2AA;
+      first_new[sweep] = -1;
+      for (int at = CRS_ALT_SWEEP_FIRST; at <= CRS_ALT_SWEEP_LAST; at++) begin
+        bid = make_grant(lane_vec[0][CRS_ALT_ROW_LATE], 0, slot);
+        bg_either[bid] = sweep == 1;
+        if (sweep == 0)
+          timed_write(LREG_SCRAMBLING, new_nid, bid, at);
+        else
+          timed_write(LREG_PDSCH, vec_settings[0], bid, at);
+        wait_settled();
+        took_new = 1'b1;
+        if (sweep == 1) begin
+          reg_read(1, LREG_COMMIT_COUNT, commits);
+          reg_read(1, LREG_MALFORMED_COUNT, malformed);
+          took_new = commits[15:0] == 16'(cnt_commit[0]) && malformed[15:0] == 16'(cnt_malformed[0]);
+          if (!took_new) begin
+            if (commits[15:0] != 16'(cnt_commit[0] - 1) || malformed[15:0] != 16'(cnt_malformed[0] + 1))
+              fail($sformatf("COMMIT_COUNT and MALFORMED_COUNT of lane 0 read %0d and %0d, expected %0d and %0d or %0d and %0d",
+                             commits[15:0], malformed[15:0], cnt_commit[0], cnt_malformed[0], cnt_commit[0] - 1,
+                             cnt_malformed[0] + 1));
+            for (int b = 0; b < 2; b++)
+              if (lm_bid[0][b] == bid && lm_state[0][b] == COMMITTED)
+                lm_state[0][b] = FREE;
+            cnt_commit[0]--;
+            cnt_malformed[0]++;
+          end
+        end
+        t0 = cycle + 40;
+        run_slot(slot, t0, 0, SYMBOLS - 1);
+        run_slot(slot + 1, t0 + SLOT_CYCLES, 0, 0);
+        slot += 2;
+        drain_bursts();
+        if (sweep == 0)
+          took_new = seen_nid[0] == new_nid;
+        if (took_new && first_new[sweep] < 0)
+          first_new[sweep] = at;
+        if (!took_new && first_new[sweep] >= 0)
+          fail($sformatf("%s write and grant snapshot do not order consistently", sweep == 0 ? "SCRAMBLING" : "PDSCH"));
+        if (sweep == 0)
+          reg_write(1, LREG_SCRAMBLING, old_nid);
+        else
+          reg_write(1, LREG_PDSCH, vec_settings[8*2]);
+      end
+    end
+    if (first_new[0] <= CRS_ALT_SWEEP_FIRST || first_new[1] <= CRS_ALT_SWEEP_FIRST)
+      fail($sformatf("bench: a timed write landed outside the swept window (first new value at %0d and %0d)",
+                     first_new[0], first_new[1]));
+    else if (first_new[1] != first_new[0])
+      fail($sformatf("PDSCH bit 6 reaches a grant sampled %0d cycles after the request, SCRAMBLING one sampled %0d",
+                     first_new[1], first_new[0]));
+    $display("a PDSCH bit 6 write reaches a grant sampled %0d or more cycles after the request, SCRAMBLING %0d",
+             first_new[1], first_new[0]);
+    check_counters(4'hF);
+  endtask
+
+  task automatic crs_alt_read_back();
+    for (int l = 0; l < 4; l++) begin
+      reg_write(l + 1, LREG_PDSCH, CRS_ALT);
+      reg_expect(l + 1, LREG_PDSCH, CRS_ALT, LANE_MASK[1], $sformatf("PDSCH of lane %0d after a write of bit 6", l));
+      reg_write(l + 1, LREG_PDSCH, ~CRS_ALT);
+      reg_expect(l + 1, LREG_PDSCH, ~CRS_ALT, LANE_MASK[1], $sformatf("PDSCH of lane %0d with bit 6 clear", l));
+      reg_write(l + 1, LREG_PDSCH, -1);
+      reg_expect(l + 1, LREG_PDSCH, -1, LANE_MASK[1], $sformatf("PDSCH of lane %0d after a write of ones", l));
+    end
+  endtask
+
+  // Reset value: 0 after a core reset on every lane, and after a power cycle
+  // of the partition on lanes 1 to 3, while lane 0 keeps the bit
+  task automatic crs_alt_reset_values();
+    for (int l = 0; l < 4; l++)
+      reg_write(l + 1, LREG_PDSCH, CRS_ALT);
+    reg_write(0, GREG_DOMAIN_CMD, 2);
+    wait_domain_off(200);
+    power_up();
+    reg_expect(1, LREG_PDSCH, CRS_ALT, 32'hFFFFFFFF, "PDSCH of lane 0 after a power cycle of the partition");
+    for (int l = 1; l < 4; l++)
+      reg_expect(l + 1, LREG_PDSCH, 0, 32'hFFFFFFFF, $sformatf("PDSCH of lane %0d after a power cycle", l));
+    release_resets();
+    power_up();
+    for (int l = 0; l < 4; l++)
+      reg_expect(l + 1, LREG_PDSCH, 0, 32'hFFFFFFFF, $sformatf("PDSCH of lane %0d after a core reset", l));
+  endtask
+
+  task automatic test_crs_alt();
+    int slot;
+    string set;
+    logic [31:0] id;
+    reg_read(0, GREG_ID, id);
+    if (id !== BLOCK_ID)
+      fail($sformatf("ID reads 0x%08h", id));
+    power_up();
+    for (int l = 0; l < 4; l++)
+      reg_expect(l + 1, LREG_PDSCH, 0, 32'hFFFFFFFF, $sformatf("PDSCH of lane %0d after reset", l));
+    crs_alt_read_back();
+    for (int l = 0; l < 4; l++)
+      reg_write(l + 1, LREG_CTRL, 1);
+    slot = 3;
+    for (int i = 0; i < 3; i++) begin
+      set = i == 0 ? "crs_alt" : i == 1 ? "crs_alt_columns" : "crs_alt_overhead";
+      crs_alt_turns(set, slot);
+      if (i == 0) begin
+        crs_alt_write_during_grant(slot);
+        crs_alt_acceptance_sweep(slot);
+      end
+    end
+    check_counters(4'hF);
+    check_settings(4'hF);
+    crs_alt_reset_values();
+  endtask
+
   initial begin
     string test;
     string set;
+    string next_test;
+    void'($value$plusargs("vector_root=%s", vector_root));
     model_core_reset();
     for (int l = 0; l < 4; l++)
       lm_known_commit[l] = 0;
@@ -2223,8 +2450,22 @@
       "slots": test_slots();
       "settings": test_settings();
       "tables": test_tables();
+      "crs_alt": ;
       default: abort($sformatf("unknown test %s", test));
     endcase
+
+    // An ECO test, alone or after a release test. After a release test it
+    // starts from a new reset and may read its sets from another folder.
+    next_test = test;
+    if (test != "crs_alt" && $value$plusargs("next=%s", next_test)) begin
+      drain_bursts();
+      void'($value$plusargs("next_root=%s", vector_root));
+      release_resets();
+    end
+    case (next_test)
+      "crs_alt": test_crs_alt();
+      default: if (next_test != test) abort($sformatf("unknown test %s", next_test));
+    endcase
     drain_bursts();
     $display("header words compared: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d",
              header_compared[0], header_compared[1], header_compared[2], header_compared[3]);
