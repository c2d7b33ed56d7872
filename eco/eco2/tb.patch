diff -ruN a/tb/rxcfg_tb.sv b/tb/rxcfg_tb.sv
--- a/tb/rxcfg_tb.sv
+++ b/tb/rxcfg_tb.sv
@@ -27,6 +27,16 @@
 
   localparam logic [7:0] UNMAPPED_LANE [5] = '{8'h06, 8'h0D, 8'h0F, 8'h12, 8'hFF};
 
+  // REVISION from release 1.3, and the global offset after it, which stays
+  // unmapped
+  localparam logic [7:0] REVISION_OFFSET = 8'h06;
+  localparam logic [7:0] UNMAPPED_GLOBAL = 8'h07;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+
+  // Code-block word flags
+  localparam int CB_LAST_BIT = 57;
+  localparam int CB_FIRST_BIT = 58;
+
   // Writable fields of CTRL, PDSCH, PTRS, PTRS_NRB, LBRM and SCRAMBLING
   localparam logic [31:0] LANE_MASK [6] = '{32'h1, 32'h3373, 32'h1F1F1F01, 32'h01FF01FF,
                                             32'h801FFFFF, 32'h3FF};
@@ -144,10 +154,15 @@
     finish_run();
   endtask
 
+  // Test crs_alt sweeps the acceptance of every lane and runs for about
+  // 180 us, so a run that holds it gets twice the usual time
   initial begin
     int limit_us;
-    if (!$value$plusargs("watchdog_us=%d", limit_us))
-      limit_us = 150;
+    string name;
+    limit_us = 150;
+    if (($value$plusargs("test=%s", name) && name == "crs_alt") || ($value$plusargs("next=%s", name) && name == "crs_alt"))
+      limit_us = 300;
+    void'($value$plusargs("watchdog_us=%d", limit_us));
     #(limit_us * 1000.0);
     abort("watchdog: the run did not finish");
   end
@@ -178,6 +193,29 @@
 
   string vector_root = "tests/cases/vectors";
 
+  // Sets from before release 1.3 lack the first code-block flag. They are
+  // refused as they load, where the cause is plain, rather than at the first
+  // word that differs.
+  task automatic check_vector_flags(string name);
+    logic [63:0] word;
+    int index;
+    for (int v = 0; v < vec_count; v++) begin
+      if (vec_info[4*v][0])
+        continue;
+      index = 0;
+      for (int symbol = 0; symbol < SYMBOLS; symbol++)
+        for (int k = 0; k < vec_ldpc_count[SYMBOLS*v + symbol]; k++) begin
+          word = vec_ldpc[(SYMBOLS*v + symbol) * LDPC_WORDS + k];
+          if (word[63:62] != 2'd2)
+            continue;
+          if (word[CB_FIRST_BIT] != (index == 0))
+            abort($sformatf("bench: set %s in %s has bit 58 at %0b on code block %0d of grant %0d, so it is not a release 1.3 set",
+                            name, vector_root, word[CB_FIRST_BIT], index, v));
+          index++;
+        end
+    end
+  endtask
+
   task automatic load_vectors(string name);
     string base;
     string files [8];
@@ -209,6 +247,7 @@
       lane_vec[l][lane_vec_count[l]] = v;
       lane_vec_count[l]++;
     end
+    check_vector_flags(name);
     $display("vector set %s: %0d grants", name, vec_count);
   endtask
 
@@ -363,6 +402,20 @@
   int swap_last_bank [4];
   int swap_last_bid [4];
 
+  // First and last code-block flags as the bus shows them. A grant streams in
+  // one slot only, so its first code-block word is the first one seen with
+  // its grant number.
+  int cb_bid [4];
+  int cb_index [4];
+
+  // Code-block words checked: first ones sent after symbol 0, one-block
+  // grants, first ones right after a grant of the previous slot with more
+  // than one block, and words with the flag clear
+  int cb_first_late [4];
+  int cb_single [4];
+  int cb_after_multi [4];
+  int cb_cleared [4];
+
   function automatic bit lane_available(int l);
     return lm_enable[l] && !lm_bist[l] && (l == 0 || dom_on);
   endfunction
@@ -736,6 +789,41 @@
       header_compared[l]++;
     if (data !== expected)
       mismatch(l, "LDPC", k, 128'(expected), 128'(data));
+    if (data[63:62] == 2'd2)
+      code_block_flags(l, data);
+  endfunction
+
+  // Bit 58 is set on code block 0 of each grant alone, and bit 57 on its last
+  function automatic void code_block_flags(int l, logic [63:0] data);
+    int bid;
+    int blocks;
+    bit first;
+    bit last;
+    bid = cur[l].bid;
+    first = bid != cb_bid[l];
+    if (first) begin
+      if (cb_bid[l] >= 0 && cb_index[l] > 1 && bg_tag[bid] == ((bg_tag[cb_bid[l]] + 1) & 15))
+        cb_after_multi[l]++;
+      cb_bid[l] = bid;
+      cb_index[l] = 0;
+    end
+    blocks = bg_vector[bid] >= 0 ? int'(vec_info[4*bg_vector[bid] + 2]) : -1;
+    last = cb_index[l] == blocks - 1;
+    if (data[CB_FIRST_BIT] !== first)
+      fail($sformatf("%s: code block %0d of %0d has bit 58 (first code block) at %0b, expected %0b",
+                     burst_name(l), cb_index[l], blocks, data[CB_FIRST_BIT], first));
+    if (first && data[56:36] != 0)
+      fail($sformatf("%s: the first code-block word has LLR offset %0d, expected 0", burst_name(l), data[56:36]));
+    if (blocks > 0 && data[CB_LAST_BIT] !== last)
+      fail($sformatf("%s: code block %0d of %0d has bit 57 (last code block) at %0b, expected %0b",
+                     burst_name(l), cb_index[l], blocks, data[CB_LAST_BIT], last));
+    if (first && blocks > 1 && cur[l].symbol > 0)
+      cb_first_late[l]++;
+    if (first && blocks == 1)
+      cb_single[l]++;
+    if (!first)
+      cb_cleared[l]++;
+    cb_index[l]++;
   endfunction
 
   // Strobes as the block should take them
@@ -771,6 +859,7 @@
       lm_known_commit[l] = 0;
       cur[l] = '0;
       pend[l] = '0;
+      cb_bid[l] = -1;
     end
     cnt_early = 0;
     reg_drain = DRAIN_RESET;
@@ -1911,18 +2000,18 @@
 
   // Write at the reference phase, with a grant sampled on the link at the
   // request's cycle plus offset
-  task automatic timed_write(logic [7:0] offset, int data, int bid, int at);
+  task automatic timed_write(logic [7:0] offset, int data, int bid, int at, int lane = 0);
     bit error;
     wait_phase();
     fork
-      reg_write_raw(1, offset, data, error);
+      reg_write_raw(lane + 1, offset, data, error);
       begin
         wait (cfg_req === 1'b1);
         send_grant_at(bid, acc_req_cycle + at);
       end
     join
     if (error)
-      fail($sformatf("timed write of lane 0 offset 0x%02h refused", offset));
+      fail($sformatf("timed write of lane %0d offset 0x%02h refused", lane, offset));
   endtask
 
   task automatic test_settings();
@@ -2217,6 +2306,7 @@
 
   // Row with one symbol from symbol 12, computed only under the setting
   localparam int CRS_ALT_ROW_LATE = 10;
+  localparam int CRS_ALT_LATE_SYMBOL = 12;
 
   // Grants sampled this many cycles after the request of a timed write
   localparam int CRS_ALT_SWEEP_FIRST = 4;
@@ -2224,7 +2314,7 @@
 
   // In each of four turns lane l takes the settings and grants of lane
   // (l + turn) mod 4 of the set
-  task automatic crs_alt_turns(string set, inout int slot);
+  task automatic set_turns(string set, inout int slot);
     int slots;
     int streamed_before [4];
     int expected [4];
@@ -2295,12 +2385,12 @@
   endtask
 
   // A SCRAMBLING write and then a write that sets the bit, each swept across
-  // the acceptance of a lane 0 grant at the same phase of the two clocks.
-  // Both settings are taken into the same snapshot, so the first grant that
-  // takes the new value must be sampled the same number of cycles after the
-  // request in both sweeps. The grant is malformed without the bit, so in the
-  // second sweep the counters tell which value it took.
-  task automatic crs_alt_acceptance_sweep(inout int slot);
+  // the acceptance of a grant for one lane at the same phase of the two
+  // clocks. Both settings are taken into the same snapshot, so the first
+  // grant that takes the new value must be sampled the same number of cycles
+  // after the request in both sweeps. The grant is malformed without the bit,
+  // so in the second sweep the counters tell which value it took.
+  task automatic crs_alt_acceptance_sweep(int lane, inout int slot);
     int t0;
     int bid;
     int old_nid;
@@ -2312,63 +2402,125 @@
     cfg_next();
     phase_ref = core_phase();
     for (int sweep = 0; sweep < 2; sweep++) begin
-      program_lane(0, sweep == 0 ? 0 : 2);
-      old_nid = reg_lane[0][5];
+      program_lane(lane, sweep == 0 ? 0 : 2);
+      old_nid = reg_lane[lane][5];
       new_nid = old_nid ^ 32'h2AA;
       first_new[sweep] = -1;
       for (int at = CRS_ALT_SWEEP_FIRST; at <= CRS_ALT_SWEEP_LAST; at++) begin
-        bid = make_grant(lane_vec[0][CRS_ALT_ROW_LATE], 0, slot);
+        bid = make_grant(lane_vec[0][CRS_ALT_ROW_LATE], lane, slot);
         bg_either[bid] = sweep == 1;
         if (sweep == 0)
-          timed_write(LREG_SCRAMBLING, new_nid, bid, at);
+          timed_write(LREG_SCRAMBLING, new_nid, bid, at, lane);
         else
-          timed_write(LREG_PDSCH, vec_settings[0], bid, at);
+          timed_write(LREG_PDSCH, vec_settings[0], bid, at, lane);
         wait_settled();
         took_new = 1'b1;
         if (sweep == 1) begin
-          reg_read(1, LREG_COMMIT_COUNT, commits);
-          reg_read(1, LREG_MALFORMED_COUNT, malformed);
-          took_new = commits[15:0] == 16'(cnt_commit[0]) && malformed[15:0] == 16'(cnt_malformed[0]);
+          reg_read(lane + 1, LREG_COMMIT_COUNT, commits);
+          reg_read(lane + 1, LREG_MALFORMED_COUNT, malformed);
+          took_new = commits[15:0] == 16'(cnt_commit[lane]) && malformed[15:0] == 16'(cnt_malformed[lane]);
           if (!took_new) begin
-            if (commits[15:0] != 16'(cnt_commit[0] - 1) || malformed[15:0] != 16'(cnt_malformed[0] + 1))
-              fail($sformatf("COMMIT_COUNT and MALFORMED_COUNT of lane 0 read %0d and %0d, expected %0d and %0d or %0d and %0d",
-                             commits[15:0], malformed[15:0], cnt_commit[0], cnt_malformed[0], cnt_commit[0] - 1,
-                             cnt_malformed[0] + 1));
+            if (commits[15:0] != 16'(cnt_commit[lane] - 1) || malformed[15:0] != 16'(cnt_malformed[lane] + 1))
+              fail($sformatf("COMMIT_COUNT and MALFORMED_COUNT of lane %0d read %0d and %0d, expected %0d and %0d or %0d and %0d",
+                             lane, commits[15:0], malformed[15:0], cnt_commit[lane], cnt_malformed[lane],
+                             cnt_commit[lane] - 1, cnt_malformed[lane] + 1));
             for (int b = 0; b < 2; b++)
-              if (lm_bid[0][b] == bid && lm_state[0][b] == COMMITTED)
-                lm_state[0][b] = FREE;
-            cnt_commit[0]--;
-            cnt_malformed[0]++;
+              if (lm_bid[lane][b] == bid && lm_state[lane][b] == COMMITTED)
+                lm_state[lane][b] = FREE;
+            cnt_commit[lane]--;
+            cnt_malformed[lane]++;
           end
         end
+
+        // Lanes 1 to 3 strobe only symbol 0 and the grant's own symbol, to
+        // keep the run short
         t0 = cycle + 40;
-        run_slot(slot, t0, 0, SYMBOLS - 1);
-        run_slot(slot + 1, t0 + SLOT_CYCLES, 0, 0);
+        if (lane == 0) begin
+          run_slot(slot, t0, 0, SYMBOLS - 1);
+          run_slot(slot + 1, t0 + SLOT_CYCLES, 0, 0);
+        end else begin
+          strobe_at(t0, slot, 0);
+          strobe_at(t0 + STROBE_SPACING, slot, CRS_ALT_LATE_SYMBOL);
+          strobe_at(t0 + 2 * STROBE_SPACING, slot + 1, 0);
+        end
         slot += 2;
         drain_bursts();
         if (sweep == 0)
-          took_new = seen_nid[0] == new_nid;
+          took_new = seen_nid[lane] == new_nid;
         if (took_new && first_new[sweep] < 0)
           first_new[sweep] = at;
         if (!took_new && first_new[sweep] >= 0)
-          fail($sformatf("%s write and grant snapshot do not order consistently", sweep == 0 ? "SCRAMBLING" : "PDSCH"));
+          fail($sformatf("lane %0d: %s write and grant snapshot do not order consistently", lane,
+                         sweep == 0 ? "SCRAMBLING" : "PDSCH"));
         if (sweep == 0)
-          reg_write(1, LREG_SCRAMBLING, old_nid);
+          reg_write(lane + 1, LREG_SCRAMBLING, old_nid);
         else
-          reg_write(1, LREG_PDSCH, vec_settings[8*2]);
+          reg_write(lane + 1, LREG_PDSCH, vec_settings[8*2]);
       end
     end
     if (first_new[0] <= CRS_ALT_SWEEP_FIRST || first_new[1] <= CRS_ALT_SWEEP_FIRST)
-      fail($sformatf("bench: a timed write landed outside the swept window (first new value at %0d and %0d)",
-                     first_new[0], first_new[1]));
+      fail($sformatf("bench: a timed write to lane %0d landed outside the swept window (first new value at %0d and %0d)",
+                     lane, first_new[0], first_new[1]));
     else if (first_new[1] != first_new[0])
-      fail($sformatf("PDSCH bit 6 reaches a grant sampled %0d cycles after the request, SCRAMBLING one sampled %0d",
-                     first_new[1], first_new[0]));
-    $display("a PDSCH bit 6 write reaches a grant sampled %0d or more cycles after the request, SCRAMBLING %0d",
-             first_new[1], first_new[0]);
+      fail($sformatf("lane %0d: PDSCH bit 6 reaches a grant sampled %0d cycles after the request, SCRAMBLING one sampled %0d",
+                     lane, first_new[1], first_new[0]));
+    $display("lane %0d: a PDSCH bit 6 write reaches a grant sampled %0d or more cycles after the request, SCRAMBLING %0d",
+             lane, first_new[1], first_new[0]);
     check_counters(4'hF);
   endtask
 
+  // Two grants wait in each lane's queue behind two committed banks while the
+  // bit is written. They are accepted from the queue only when a bank frees,
+  // after the write, so both take the new value and the banked grants the old
+  // one. The second queued grant is malformed without the bit.
+  task automatic crs_alt_queued_write(inout int slot);
+    int t0;
+    int old_lane;
+    int new_lane;
+    int expected;
+    int base [4];
+    for (int set_bit = 1; set_bit >= 0; set_bit--) begin
+      old_lane = set_bit ? 2 : 0;
+      new_lane = set_bit ? 0 : 2;
+      for (int l = 0; l < 4; l++) begin
+        program_lane(l, old_lane);
+        base[l] = streamed[l];
+      end
+
+      // Both banks, then the queue
+      for (int i = 0; i < 2; i++)
+        for (int l = 0; l < 4; l++)
+          send_grant(make_grant(lane_vec[old_lane][CRS_ALT_ROW_LONG], l, slot + i));
+      wait_settled();
+      for (int l = 0; l < 4; l++) begin
+        send_grant(make_grant(lane_vec[new_lane][CRS_ALT_ROW_LONG], l, slot + 2));
+        send_grant(make_grant(lane_vec[new_lane][CRS_ALT_ROW_LATE], l, slot + 3));
+      end
+      idle_cycles(8);
+      for (int l = 0; l < 4; l++)
+        if (lm_qn[l] != 2)
+          fail($sformatf("bench: lane %0d holds %0d queued grants before the PDSCH write, expected 2", l, lm_qn[l]));
+      check_idle_status(4'hF);
+
+      // The write, then the four slots
+      for (int l = 0; l < 4; l++)
+        reg_write(l + 1, LREG_PDSCH, vec_settings[8*new_lane]);
+      check_idle_status(4'hF);
+      t0 = cycle + 40;
+      for (int k = 0; k < 4; k++)
+        run_slot(slot + k, t0 + k * SLOT_CYCLES, 0, SYMBOLS - 1);
+      run_slot(slot + 4, t0 + 4 * SLOT_CYCLES, 0, 0);
+      slot += 5;
+      drain_bursts();
+      expected = set_bit ? 4 : 3;
+      for (int l = 0; l < 4; l++)
+        if (streamed[l] - base[l] != expected)
+          fail($sformatf("lane %0d streamed %0d of the 4 grants around a write of PDSCH bit 6 to %0d with two queued, expected %0d",
+                         l, streamed[l] - base[l], set_bit, expected));
+      check_counters(4'hF);
+    end
+  endtask
+
   task automatic crs_alt_read_back();
     for (int l = 0; l < 4; l++) begin
       reg_write(l + 1, LREG_PDSCH, CRS_ALT);
@@ -2413,10 +2565,12 @@
     slot = 3;
     for (int i = 0; i < 3; i++) begin
       set = i == 0 ? "crs_alt" : i == 1 ? "crs_alt_columns" : "crs_alt_overhead";
-      crs_alt_turns(set, slot);
+      set_turns(set, slot);
       if (i == 0) begin
         crs_alt_write_during_grant(slot);
-        crs_alt_acceptance_sweep(slot);
+        crs_alt_queued_write(slot);
+        for (int l = 0; l < 4; l++)
+          crs_alt_acceptance_sweep(l, slot);
       end
     end
     check_counters(4'hF);
@@ -2424,6 +2578,61 @@
     crs_alt_reset_values();
   endtask
 
+  // ECO 2: REVISION, and the first code-block flag in bit 58 of the
+  // code-block word
+  task automatic revision_checks();
+    logic [31:0] value;
+    bit error;
+    cfg_access(1'b0, 0, REVISION_OFFSET, 0, value, error);
+    if (error)
+      fail("REVISION read completed with cfg_error");
+    else if (value !== REVISION_VALUE)
+      fail($sformatf("REVISION reads 0x%08h, expected 0x%08h", value, REVISION_VALUE));
+    for (int i = 0; i < 2; i++) begin
+      cfg_access(1'b1, 0, REVISION_OFFSET, i == 0 ? ~REVISION_VALUE : 32'h0, value, error);
+      if (error)
+        fail("REVISION write completed with cfg_error");
+      reg_expect(0, REVISION_OFFSET, REVISION_VALUE, 32'hFFFFFFFF,
+                 $sformatf("REVISION after a write of 0x%08h", i == 0 ? ~REVISION_VALUE : 32'h0));
+    end
+    cfg_access(1'b0, 0, UNMAPPED_GLOBAL, 0, value, error);
+    if (!error)
+      fail($sformatf("read of global offset 0x%02h completed without cfg_error", UNMAPPED_GLOBAL));
+    cfg_access(1'b1, 0, UNMAPPED_GLOBAL, -1, value, error);
+    if (!error)
+      fail($sformatf("write of global offset 0x%02h completed without cfg_error", UNMAPPED_GLOBAL));
+    reg_expect(0, GREG_ID, BLOCK_ID, 32'hFFFFFFFF, "ID after writes to REVISION and offset 0x07");
+  endtask
+
+  // Set basic in four turns, so every lane streams grants with one code
+  // block, grants whose first code block follows symbol 0 (sym_start 1 and
+  // 2, and a first symbol without data) and back-to-back grants with many
+  // code blocks. code_block_flags checks every code-block word.
+  task automatic test_first_cb();
+    int slot;
+    revision_checks();
+    power_up();
+    revision_checks();
+    for (int l = 0; l < 4; l++) begin
+      cb_first_late[l] = 0;
+      cb_single[l] = 0;
+      cb_after_multi[l] = 0;
+      cb_cleared[l] = 0;
+      reg_write(l + 1, LREG_CTRL, 1);
+    end
+    slot = 3;
+    set_turns("basic", slot);
+    check_counters(4'hF);
+    check_settings(4'hF);
+    for (int l = 0; l < 4; l++) begin
+      if (cb_first_late[l] == 0 || cb_single[l] == 0 || cb_after_multi[l] == 0 || cb_cleared[l] == 0)
+        fail($sformatf("bench: lane %0d checked %0d first code blocks after symbol 0, %0d one-block grants, %0d grants after a many-block grant and %0d other code blocks",
+                       l, cb_first_late[l], cb_single[l], cb_after_multi[l], cb_cleared[l]));
+      $display("lane %0d code-block flags: %0d first code blocks after symbol 0, %0d one-block grants, %0d grants after a many-block grant, %0d words with bit 58 clear",
+               l, cb_first_late[l], cb_single[l], cb_after_multi[l], cb_cleared[l]);
+    end
+  endtask
+
   initial begin
     string test;
     string set;
@@ -2450,20 +2659,21 @@
       "slots": test_slots();
       "settings": test_settings();
       "tables": test_tables();
-      "crs_alt": ;
+      "crs_alt", "first_cb": ;
       default: abort($sformatf("unknown test %s", test));
     endcase
 
     // An ECO test, alone or after a release test. After a release test it
     // starts from a new reset and may read its sets from another folder.
     next_test = test;
-    if (test != "crs_alt" && $value$plusargs("next=%s", next_test)) begin
+    if (test != "crs_alt" && test != "first_cb" && $value$plusargs("next=%s", next_test)) begin
       drain_bursts();
       void'($value$plusargs("next_root=%s", vector_root));
       release_resets();
     end
     case (next_test)
       "crs_alt": test_crs_alt();
+      "first_cb": test_first_cb();
       default: if (next_test != test) abort($sformatf("unknown test %s", next_test));
     endcase
     drain_bursts();
