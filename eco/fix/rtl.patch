diff -ruN a/rtl/rxcfg_bank.sv b/rtl/rxcfg_bank.sv
--- a/rtl/rxcfg_bank.sv
+++ b/rtl/rxcfg_bank.sv
@@ -78,7 +78,9 @@
   end
 
   // Two banks committed for the same slot: the one committed first is streamed
-  // and the other stays committed until it passes at the next slot start.
+  // and the other stays committed until it passes at the next slot start. A
+  // commit names the other bank first whenever that one is committed, since
+  // the flag may still name a bank that has passed and been filled again.
   assign promote[0] = due[0] && (!due[1] || !first_committed);
   assign promote[1] = due[1] && (!due[0] || first_committed);
 
@@ -117,10 +119,10 @@
       first_committed <= 1'b0;
       late_events <= '0;
     end else begin
-      if (commit && filling[1] && !committed[0])
-        first_committed <= 1'b1;
-      else if (commit && filling[0] && !committed[1])
-        first_committed <= 1'b0;
+      if (commit && filling[1])
+        first_committed <= !committed[0];
+      else if (commit && filling[0])
+        first_committed <= committed[1];
       late_events <= slot_start ? 2'(passed[0]) + 2'(passed[1]) : 2'd0;
     end
   end
@@ -215,15 +217,29 @@
     end
   end
 
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: two, as
+  // no assertion here looks back, which holds whether the disable reads the
+  // reset before or after the clock edge
+  localparam int RESET_WINDOW = 2;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
   // At most one bank is filling and at most one is active
-  a_one_filling: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(filling[0] && filling[1]));
-  a_one_active: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(active[0] && active[1]));
-  a_fill_needs_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) fill_start |-> bank_free);
+  a_one_filling: assert property (@(posedge clk) disable iff (reset_near) !(filling[0] && filling[1]));
+  a_one_active: assert property (@(posedge clk) disable iff (reset_near) !(active[0] && active[1]));
+  a_fill_needs_free: assert property (@(posedge clk) disable iff (reset_near) fill_start |-> bank_free);
 
   // Reads find an active bank, and the RE-map and descriptor writes a filling one
-  a_read_has_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_read_has_bank: assert property (@(posedge clk) disable iff (reset_near)
     (remap_re || desc_re || hdr_re) |-> active_valid);
-  a_write_has_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_write_has_bank: assert property (@(posedge clk) disable iff (reset_near)
     (remap_we || desc_we) |-> (filling[0] || filling[1]));
 
 endmodule
diff -ruN a/rtl/rxcfg_bridge_cfg.sv b/rtl/rxcfg_bridge_cfg.sv
--- a/rtl/rxcfg_bridge_cfg.sv
+++ b/rtl/rxcfg_bridge_cfg.sv
@@ -179,6 +179,11 @@
           end
         end
       endcase
+      // An acknowledge loaded at an edge that samples the port reset would
+      // be taken at the next edge, where the logic captures reset
+      if (!port_rst_n) begin
+        ack_reg <= 1'b0;
+      end
     end
   end
 
@@ -196,12 +201,26 @@
     end
   end
 
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: the
+  // deepest look-back here (3 cycles) plus two, which holds whether the disable
+  // reads the reset before or after the clock edge
+  localparam int RESET_WINDOW = 5;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
   // Four-phase port
-  a_ack_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) cfg_ack && cfg_req |=> cfg_ack || !port_rst_n);
-  a_ack_falls: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) cfg_ack && !cfg_req |=> !cfg_ack);
+  a_ack_holds: assert property (@(posedge clk) disable iff (reset_near) cfg_ack && cfg_req |=> cfg_ack || !port_rst_n);
+  a_ack_falls: assert property (@(posedge clk) disable iff (reset_near) cfg_ack && !cfg_req |=> !cfg_ack);
 
   // A request level rises only for a request sampled at three edges in a row
   // with the port reset released
-  a_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $rose(link_req) |-> $past(cfg_req, 3) && $past(port_rst_n, 3) && $past(port_rst_n, 2) && $past(port_rst_n));
+  a_start: assert property (@(posedge clk) disable iff (reset_near) $rose(link_req) |-> $past(cfg_req, 3) && $past(port_rst_n, 3) && $past(port_rst_n, 2) && $past(port_rst_n));
 
 endmodule
diff -ruN a/rtl/rxcfg_bridge_core.sv b/rtl/rxcfg_bridge_core.sv
--- a/rtl/rxcfg_bridge_core.sv
+++ b/rtl/rxcfg_bridge_core.sv
@@ -117,8 +117,22 @@
     end
   end
 
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: the
+  // deepest look-back here (3 cycles) plus two, which holds whether the disable
+  // reads the reset before or after the clock edge
+  localparam int RESET_WINDOW = 5;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
   // Every access is answered within three cycles
-  a_answer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(bus_valid, 3) && !$past(bus_ack, 2) && !$past(bus_ack) |-> bus_ack);
+  a_answer: assert property (@(posedge clk) disable iff (reset_near) $past(bus_valid, 3) && !$past(bus_ack, 2) && !$past(bus_ack) |-> bus_ack);
 
   // No access inside the refusal window
   a_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) bus_valid |-> $past(rst_n, START_CYCLES + 1) === 1'b1);
diff -ruN a/rtl/rxcfg_domain_ctrl.sv b/rtl/rxcfg_domain_ctrl.sv
--- a/rtl/rxcfg_domain_ctrl.sv
+++ b/rtl/rxcfg_domain_ctrl.sv
@@ -128,10 +128,24 @@
     end
   end
 
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: two, as
+  // no assertion here looks back, which holds whether the disable reads the
+  // reset before or after the clock edge
+  localparam int RESET_WINDOW = 2;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
   // Controller outputs
-  a_clamp_when_gated: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !clock_enable |-> clamp_active);
-  a_on_outputs: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) domain_on |-> clock_enable && !clamp_active && rst_sc_n);
+  a_clamp_when_gated: assert property (@(posedge clk) disable iff (reset_near) !clock_enable |-> clamp_active);
+  a_on_outputs: assert property (@(posedge clk) disable iff (reset_near) domain_on |-> clock_enable && !clamp_active && rst_sc_n);
   a_reset_follows: assert property (@(posedge clk) disable iff (!reset_seen) !rst_n |-> !rst_sc_n);
-  a_state_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) state <= POWER_DOWN);
+  a_state_range: assert property (@(posedge clk) disable iff (reset_near) state <= POWER_DOWN);
 
 endmodule
diff -ruN a/rtl/rxcfg_ingress.sv b/rtl/rxcfg_ingress.sv
--- a/rtl/rxcfg_ingress.sv
+++ b/rtl/rxcfg_ingress.sv
@@ -61,7 +61,23 @@
     end
   end
 
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: two, as
+  // no assertion here looks back, which holds whether the disable reads the
+  // reset before or after the clock edge
+  localparam int RESET_WINDOW = 2;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
   // Link register
+  // ready_reg loads the port reset, so grant_ready stays low at the edge after
+  // a port reset of one cycle, where the logic reset is captured.
   assign grant_ready = ready_reg && port_rst_n;
 
   always_ff @(posedge clk) begin
@@ -69,7 +85,7 @@
       ready_reg <= 1'b0;
       link_valid <= 1'b0;
     end else begin
-      ready_reg <= 1'b1;
+      ready_reg <= port_rst_n;
       link_valid <= grant_valid && grant_ready;
     end
   end
@@ -127,7 +143,7 @@
     end
 
     // Queue occupancy
-    a_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) count != 2'd3);
+    a_count: assert property (@(posedge clk) disable iff (reset_near) count != 2'd3);
   end
 
   // Lane 0 offer
@@ -194,6 +210,6 @@
   assign sc_data = sc_record;
 
   // At most one partition lane is offered a grant
-  a_one_offer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(sc_valid));
+  a_one_offer: assert property (@(posedge clk) disable iff (reset_near) $onehot0(sc_valid));
 
 endmodule
diff -ruN a/rtl/rxcfg_lane.sv b/rtl/rxcfg_lane.sv
--- a/rtl/rxcfg_lane.sv
+++ b/rtl/rxcfg_lane.sv
@@ -428,6 +428,20 @@
     end
   end
 
-  a_take_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) take |-> (state == IDLE) && bank_free);
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: two, as
+  // no assertion here looks back, which holds whether the disable reads the
+  // reset before or after the clock edge
+  localparam int RESET_WINDOW = 2;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
+  a_take_when_idle: assert property (@(posedge clk) disable iff (reset_near) take |-> (state == IDLE) && bank_free);
 
 endmodule
diff -ruN a/rtl/rxcfg_ratematch.sv b/rtl/rxcfg_ratematch.sv
--- a/rtl/rxcfg_ratematch.sv
+++ b/rtl/rxcfg_ratematch.sv
@@ -367,7 +367,21 @@
     end
   end
 
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: two, as
+  // no assertion here looks back, which holds whether the disable reads the
+  // reset before or after the clock edge
+  localparam int RESET_WINDOW = 2;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
+  assert property (@(posedge clk) disable iff (reset_near)
     start |-> cb_count != '0 && cb_count <= 8'(rxcfg_pkg::MAX_CB))
     else $error("ratematch: %0d code blocks", cb_count);
 
diff -ruN a/rtl/rxcfg_regs.sv b/rtl/rxcfg_regs.sv
--- a/rtl/rxcfg_regs.sv
+++ b/rtl/rxcfg_regs.sv
@@ -226,10 +226,24 @@
     end
   end
 
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: the
+  // deepest look-back here (2 cycles) plus two, which holds whether the disable
+  // reads the reset before or after the clock edge
+  localparam int RESET_WINDOW = 4;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
   // Lane answers
-  a_lane0_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !lane0_reg_ack |-> (lane0_reg_rdata == '0) && !lane0_reg_error);
-  a_sc_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !sc_reg_ack |-> (sc_reg_rdata == '0) && !sc_reg_error);
-  a_lane0_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(lane0_reg_valid, 2) |-> lane0_reg_ack);
-  a_sc_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(sc_reg_valid, 2) |-> sc_reg_ack);
+  a_lane0_quiet: assert property (@(posedge clk) disable iff (reset_near) !lane0_reg_ack |-> (lane0_reg_rdata == '0) && !lane0_reg_error);
+  a_sc_quiet: assert property (@(posedge clk) disable iff (reset_near) !sc_reg_ack |-> (sc_reg_rdata == '0) && !sc_reg_error);
+  a_lane0_latency: assert property (@(posedge clk) disable iff (reset_near) $past(lane0_reg_valid, 2) |-> lane0_reg_ack);
+  a_sc_latency: assert property (@(posedge clk) disable iff (reset_near) $past(sc_reg_valid, 2) |-> sc_reg_ack);
 
 endmodule
diff -ruN a/rtl/rxcfg_remap.sv b/rtl/rxcfg_remap.sv
--- a/rtl/rxcfg_remap.sv
+++ b/rtl/rxcfg_remap.sv
@@ -334,16 +334,30 @@
     end
   end
 
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: two, as
+  // no assertion here looks back, which holds whether the disable reads the
+  // reset before or after the clock edge
+  localparam int RESET_WINDOW = 2;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
   // A new tail must never land on a word 17 that is still waiting
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  assert property (@(posedge clk) disable iff (reset_near)
     class_valid && class_last && pending |-> trailer_write)
     else $error("remap: word 17 of symbol %0d overwritten", pending_symbol);
 
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  assert property (@(posedge clk) disable iff (reset_near)
     trailer_write |-> pending_symbol == total_symbol)
     else $error("remap: trailer of symbol %0d carries the total of symbol %0d", pending_symbol, total_symbol);
 
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  assert property (@(posedge clk) disable iff (reset_near)
     start |-> 11'(grant.prb_start) + 11'(grant.prb_count) <= 11'(rxcfg_pkg::MAX_PRB))
     else $error("remap: allocation beyond PRB %0d", rxcfg_pkg::MAX_PRB - 1);
 
diff -ruN a/rtl/rxcfg_streamer.sv b/rtl/rxcfg_streamer.sv
--- a/rtl/rxcfg_streamer.sv
+++ b/rtl/rxcfg_streamer.sv
@@ -286,28 +286,42 @@
     end
   end
 
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: the
+  // deepest look-back here (LANE_LATENCY + 1 cycles) plus two, which holds
+  // whether the disable reads the reset before or after the clock edge
+  localparam int RESET_WINDOW = 8;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
   // The first beats of a burst leave LANE_LATENCY cycles after the strobe at the
   // input, which is one cycle before burst_start
-  a_first_beats: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_first_beats: assert property (@(posedge clk) disable iff (reset_near)
     $past(burst_start, LANE_LATENCY - 1) |-> (dmap_valid && dscr_valid && ldpc_valid));
-  a_dmap_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_dmap_first: assert property (@(posedge clk) disable iff (reset_near)
     dmap_valid |-> $past(burst_start, LANE_LATENCY - 1) || $past(dmap_valid, 2));
-  a_dscr_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_dscr_first: assert property (@(posedge clk) disable iff (reset_near)
     (dscr_valid && !$past(dscr_valid)) |-> $past(burst_start, LANE_LATENCY - 1));
 
   // At symbol 0 the LDPC bus rises a second time, after its idle cycle, with TB
   // header word 0, and the four header words follow in order
-  a_ldpc_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_ldpc_first: assert property (@(posedge clk) disable iff (reset_near)
     (ldpc_valid && !$past(ldpc_valid)) |-> $past(burst_start, LANE_LATENCY - 1) || ($past(burst_start, LANE_LATENCY + 1) && (ldpc_data[63:60] == {LDPC_TB, 2'd0})));
-  a_ldpc_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_ldpc_idle: assert property (@(posedge clk) disable iff (reset_near)
     ($past(burst_start, LANE_LATENCY) && (symbol_q == 4'd0)) |-> !ldpc_valid);
-  a_ldpc_header: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_ldpc_header: assert property (@(posedge clk) disable iff (reset_near)
     ($past(burst_start, LANE_LATENCY + 1) && (symbol_q == 4'd0)) |-> (ldpc_valid && (ldpc_data[63:60] == {LDPC_TB, 2'd0})));
-  a_ldpc_header_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_ldpc_header_order: assert property (@(posedge clk) disable iff (reset_near)
     (ldpc_valid && (ldpc_data[63:62] == LDPC_TB) && (ldpc_data[61:60] != 2'd0)) |-> ($past(ldpc_valid) && ($past(ldpc_data[63:60]) == {LDPC_TB, ldpc_data[61:60] - 2'd1})));
 
   // The LDPC pairing stage takes one macro a cycle
-  a_ldpc_one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_ldpc_one_source: assert property (@(posedge clk) disable iff (reset_near)
     !(hdr_read_tb && desc_read_valid));
 
 endmodule
diff -ruN a/rtl/rxcfg_tb_pipe.sv b/rtl/rxcfg_tb_pipe.sv
--- a/rtl/rxcfg_tb_pipe.sv
+++ b/rtl/rxcfg_tb_pipe.sv
@@ -682,8 +682,22 @@
     end
   end
 
+  // A logic reset clears what an assertion expects, so the assertions are off
+  // from an edge that captures reset until RESET_WINDOW edges after it: two, as
+  // no assertion here looks back, which holds whether the disable reads the
+  // reset before or after the clock edge
+  localparam int RESET_WINDOW = 2;
+  logic [RESET_WINDOW-1:0] reset_recent = '0;
+  logic reset_near;
+
+  always_ff @(posedge clk) begin
+    reset_recent <= {reset_recent[RESET_WINDOW-2:0], rst_n !== 1'b1};
+  end
+
+  assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
+
   // Spec rules that the lane enforces before start
-  a_well_formed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_well_formed: assert property (@(posedge clk) disable iff (reset_near)
     start |-> grant.prb_count != 9'd0
       && 10'(grant.prb_start) + 10'(grant.prb_count) <= 10'(MAX_PRB)
       && grant.sym_count != 4'd0
@@ -692,19 +706,19 @@
       && (settings.dmrs_type2 || grant.cdm_groups != 2'd3)
       && table_rate != 11'd0);
 
-  a_one_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_one_grant: assert property (@(posedge clk) disable iff (reset_near)
     start |-> state == IDLE);
 
-  a_loop_preload: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_loop_preload: assert property (@(posedge clk) disable iff (reset_near)
     state inside {SEGMENT, QUOTIENT, LIFT} |-> loop_remainder < loop_divisor);
 
   // The code-block count of the TBS procedure is the one of segmentation
-  a_segmentation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_segmentation: assert property (@(posedge clk) disable iff (reset_near)
     state == LIFT_LOAD |-> cb_count == (tbs + (tbs > 21'd3824 ? 21'd24 : 21'd16) <= (bg2_next ? 21'd3840 : 21'd8448)
       ? 8'd1
       : 8'((tbs + 21'd24 + (bg2_next ? 21'd3815 : 21'd8423)) / (bg2_next ? 21'd3816 : 21'd8424))));
 
-  a_cb_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+  a_cb_limit: assert property (@(posedge clk) disable iff (reset_near)
     tb_valid |-> cb_count <= 8'(MAX_CB));
 
 endmodule
