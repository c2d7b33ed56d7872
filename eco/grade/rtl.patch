diff -ruN a/rtl/rxcfg.sv b/rtl/rxcfg.sv
--- a/rtl/rxcfg.sv
+++ b/rtl/rxcfg.sv
@@ -143,6 +143,7 @@
   logic strobe_early;
 
   // Core register bus
+  logic bus_load;
   logic bus_valid;
   logic bus_write;
   logic [11:0] bus_addr;
@@ -165,7 +166,7 @@
   rxcfg_ingress u_ingress (
     .clk(clk_core),
     .rst_n(core_rst_n),
-    .port_rst_n(core_port_rst_n),
+    .rst_core_n(rst_core_n),
     .grant_valid(grant_valid),
     .grant_data(grant_data),
     .grant_ready(grant_ready),
@@ -211,6 +212,7 @@
     .cfg_ack(cfg_ack),
     .cfg_error(cfg_error),
     .cfg_rdata(cfg_rdata),
+    .bus_load(bus_load),
     .bus_valid(bus_valid),
     .bus_write(bus_write),
     .bus_addr(bus_addr),
@@ -223,6 +225,7 @@
   rxcfg_regs u_regs (
     .clk(clk_core),
     .rst_n(core_rst_n),
+    .bus_load(bus_load),
     .bus_valid(bus_valid),
     .bus_write(bus_write),
     .bus_addr(bus_addr),
diff -ruN a/rtl/rxcfg_bank.sv b/rtl/rxcfg_bank.sv
--- a/rtl/rxcfg_bank.sv
+++ b/rtl/rxcfg_bank.sv
@@ -66,15 +66,19 @@
   logic first_committed;
   logic [3:0] read_bank;
 
+  // A bank has passed when the slot lies 1 to 8 slots after its tag, that is 0
+  // to 7 after the tag plus one, which is kept beside the tag
+  logic [1:0][3:0] tag_next;
+
   for (genvar b = 0; b < 2; b++) begin : g_flags
-    logic [3:0] behind;
+    logic [3:0] behind_next;
 
     assign filling[b] = bank_state[b] == FILLING;
     assign active[b] = bank_state[b] == ACTIVE;
     assign committed[b] = bank_state[b] == COMMITTED;
-    assign behind = slot - tag[b];
-    assign due[b] = committed[b] && (behind == 4'd0);
-    assign passed[b] = committed[b] && (behind >= 4'd1) && (behind <= 4'd8);
+    assign behind_next = slot - tag_next[b];
+    assign due[b] = committed[b] && (slot == tag[b]);
+    assign passed[b] = committed[b] && !behind_next[3];
   end
 
   // Two banks committed for the same slot: the one committed first is streamed
@@ -91,10 +95,14 @@
   assign fill_bank = bank_state[0] != FREE;
 
   // Bank states and tags
+  // The slot comes late in the cycle from the strobe register of the top, so
+  // the slot-start rules compare it with registers only.
   for (genvar b = 0; b < 2; b++) begin : g_state
     always_ff @(posedge clk) begin
-      if (filling[b] && commit)
+      if (filling[b] && commit) begin
         tag[b] <= commit_tag;
+        tag_next[b] <= commit_tag + 4'd1;
+      end
       if (!rst_n) begin
         bank_state[b] <= FREE;
       end else if (filling[b]) begin
diff -ruN a/rtl/rxcfg_bridge.sv b/rtl/rxcfg_bridge.sv
--- a/rtl/rxcfg_bridge.sv
+++ b/rtl/rxcfg_bridge.sv
@@ -16,6 +16,7 @@
   output logic [31:0] cfg_rdata,
 
   // Core register bus; write, address and data are held by the port half
+  output logic bus_load,
   output logic bus_valid,
   output logic bus_write,
   output logic [11:0] bus_addr,
@@ -59,6 +60,7 @@
     .link_ack(link_ack),
     .link_error(link_error),
     .link_rdata(link_rdata),
+    .bus_load(bus_load),
     .bus_valid(bus_valid),
     .bus_ack(bus_ack),
     .bus_error(bus_error),
diff -ruN a/rtl/rxcfg_bridge_core.sv b/rtl/rxcfg_bridge_core.sv
--- a/rtl/rxcfg_bridge_core.sv
+++ b/rtl/rxcfg_bridge_core.sv
@@ -1,6 +1,6 @@
 // Core half of the bridge, on clk_core. It performs each request level it sees
 // rise as one access on the core register bus and holds the answer under its
-// acknowledge level. For nine cycles after its reset it performs nothing, and
+// acknowledge level. For twelve cycles after its reset it performs nothing, and
 // a request still high at the end of them is answered with an error, because
 // the request may have risen at the port while the core was in reset.
 module rxcfg_bridge_core (
@@ -15,6 +15,7 @@
   output logic [31:0] link_rdata,
 
   // Core register bus
+  output logic bus_load,
   output logic bus_valid,
   input  logic bus_ack,
   input  logic bus_error,
@@ -28,13 +29,17 @@
     CORE_ACK
   } core_state_t;
 
-  // Refusal window after the logic reset. The port starts a request up to
-  // 7.5 ns after it rises, so one that rose just before rst_core_n was released
-  // is first seen here in the ninth cycle of the window at the latest. The
+  // Refusal window after the logic reset. The port passes a request on up to
+  // 7.5 ns after it rises and the link adds up to one core period (0.833 ns),
+  // so one that rose just before rst_core_n was released reaches the
+  // synchronizer up to 8.333 ns after the release. Ten cycles are 8.330 ns,
+  // just short of that, so the request's first stage can take it in the
+  // eleventh cycle, and a synchronizer that takes one cycle longer to resolve
+  // shows it in the twelfth, the window's last (12 cycles, 10.0 ns). The
   // refusal waits for the end of the window, so that the port has taken any
   // answer whose acknowledge the reset cut off before the held answer changes.
-  localparam int START_CYCLES = 9;
-  localparam logic [3:0] START_LAST = 4'd8;
+  localparam int START_CYCLES = 12;
+  localparam logic [3:0] START_LAST = 4'd11;
 
   core_state_t state;
   logic [3:0] start_count;
@@ -51,6 +56,9 @@
   assign refuse = rst_n && (state == CORE_START) && (start_count == START_LAST) && req_seen;
   assign answer = rst_n && (state == CORE_ACCESS) && bus_ack;
 
+  // The cycle before bus_valid, in which the held address may be registered
+  assign bus_load = (state == CORE_IDLE) && req_seen && port_rst_n;
+
   // Handshake
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -71,7 +79,7 @@
           end
         end
         CORE_IDLE: begin
-          if (req_seen && port_rst_n) begin
+          if (bus_load) begin
             state <= CORE_ACCESS;
             bus_valid <= 1'b1;
           end
diff -ruN a/rtl/rxcfg_divider.sv b/rtl/rxcfg_divider.sv
--- a/rtl/rxcfg_divider.sv
+++ b/rtl/rxcfg_divider.sv
@@ -4,6 +4,9 @@
 // a register instead of from the subtractor's carry at the end of the step. The
 // quotient bits equal those of restoring division, and the remainder output
 // adds the divisor back once where the last partial remainder is negative.
+// Each quotient bit is the inverted sign of the partial remainder that its
+// step leaves, so it is shifted in from that register a cycle later, and one
+// more step after the last one shifts in the last bit.
 module rxcfg_divider #(
   parameter int NUMERATOR_WIDTH = 32,
   parameter int DENOMINATOR_WIDTH = 16
@@ -19,7 +22,8 @@
   output logic [DENOMINATOR_WIDTH-1:0] remainder
 );
 
-  localparam int COUNT_WIDTH = $clog2(NUMERATOR_WIDTH + 1);
+  localparam int STEPS = NUMERATOR_WIDTH + 1;
+  localparam int COUNT_WIDTH = $clog2(STEPS + 1);
 
   logic [COUNT_WIDTH-1:0] count;
   logic [DENOMINATOR_WIDTH-1:0] divisor;
@@ -51,14 +55,15 @@
 
   always_ff @(posedge clk) begin
     if (start) begin
-      count <= COUNT_WIDTH'(NUMERATOR_WIDTH);
+      count <= COUNT_WIDTH'(STEPS);
       divisor <= denominator;
       quotient <= numerator;
       partial <= '0;
     end else if (busy) begin
       count <= count - 1'b1;
-      partial <= next_partial[DENOMINATOR_WIDTH:0];
-      quotient <= {quotient[NUMERATOR_WIDTH-2:0], !next_partial[DENOMINATOR_WIDTH]};
+      if (count != 1)
+        partial <= next_partial[DENOMINATOR_WIDTH:0];
+      quotient <= {quotient[NUMERATOR_WIDTH-2:0], !negative};
     end
   end
 
diff -ruN a/rtl/rxcfg_ingress.sv b/rtl/rxcfg_ingress.sv
--- a/rtl/rxcfg_ingress.sv
+++ b/rtl/rxcfg_ingress.sv
@@ -9,7 +9,7 @@
 (
   input  logic clk,
   input  logic rst_n,
-  input  logic port_rst_n,
+  input  logic rst_core_n,
 
   input  logic grant_valid,
   input  logic [127:0] grant_data,
@@ -75,9 +75,23 @@
 
   assign reset_near = (rst_n !== 1'b1) || (reset_recent != '0) || !reset_seen;
 
+  // Port reset of the link
+  // grant_ready has a budget of 380 ps after the edge, too short for a wire
+  // from the core's reset synchronizer at the south edge, so the link keeps a
+  // synchronizer of its own for the port reset. Both sample rst_core_n at the
+  // same edges, and only a release or assertion inside a setup window can put
+  // them a cycle apart.
+  logic port_rst_n;
+
+  rxcfg_sync u_sync (
+    .clk(clk),
+    .d(rst_core_n),
+    .q(port_rst_n)
+  );
+
   // Link register
-  // ready_reg loads the port reset, so grant_ready stays low at the edge after
-  // a port reset of one cycle, where the logic reset is captured.
+  // Low for one more edge after the port reset, which covers a logic reset
+  // that the core's synchronizer resolves a cycle later
   assign grant_ready = ready_reg && port_rst_n;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/rxcfg_ratematch.sv b/rtl/rxcfg_ratematch.sv
--- a/rtl/rxcfg_ratematch.sv
+++ b/rtl/rxcfg_ratematch.sv
@@ -51,6 +51,7 @@
   logic [20:0] e_long;
   logic [7:0] long_from;
   logic [7:0] block;
+  logic block_long;
   logic [20:0] llr_offset;
   logic [20:0] e_block;
 
@@ -85,15 +86,25 @@
   end
 
   // Shift-add multiplier, one multiplier bit a cycle
+  // The product is summed in two halves, and the carry out of the low half
+  // enters the high half a cycle later. A carry still held after the last
+  // multiplier bit takes one more cycle.
   logic [20:0] multiplicand;
   logic [5:0] multiplier;
   logic [20:0] product;
+  logic product_carry;
+  logic [10:0] addend_low;
+  logic [9:0] addend_high;
+  logic [11:0] product_low_sum;
   logic multiply_load;
   logic [20:0] multiply_a;
   logic [5:0] multiply_b;
   logic multiply_busy;
 
-  assign multiply_busy = multiplier != '0;
+  assign multiply_busy = (multiplier != '0) || product_carry;
+  assign addend_low = multiplier[0] ? multiplicand[10:0] : 11'd0;
+  assign addend_high = multiplier[0] ? multiplicand[20:11] : 10'd0;
+  assign product_low_sum = 12'(product[10:0]) + 12'(addend_low);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -103,6 +114,11 @@
     end else begin
       multiplier <= multiplier >> 1;
     end
+    if (!rst_n || multiply_load) begin
+      product_carry <= 1'b0;
+    end else if (multiply_busy) begin
+      product_carry <= product_low_sum[11];
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -111,9 +127,7 @@
       product <= '0;
     end else if (multiply_busy) begin
       multiplicand <= multiplicand << 1;
-      if (multiplier[0]) begin
-        product <= product + multiplicand;
-      end
+      product <= {product[20:11] + addend_high + 10'(product_carry), product_low_sum[10:0]};
     end
   end
 
@@ -287,7 +301,10 @@
   end
 
   // Results of each step
-  assign e_block = block < long_from ? e_short : e_long;
+  // The code blocks from long_from on take the longer E. The comparison for the
+  // next block is registered beside the block count, so that the LLR offset's
+  // sum starts from a register select.
+  assign e_block = block_long ? e_long : e_short;
 
   always_ff @(posedge clk) begin
     if (start) begin
@@ -313,10 +330,12 @@
       e_short <= product;
       e_long <= product + 21'(bits_per_re);
       block <= '0;
+      block_long <= long_from == 8'd0;
       llr_offset <= '0;
     end
     if (state == BLOCKS) begin
       block <= block + 8'd1;
+      block_long <= !(block + 8'd1 < long_from);
       llr_offset <= llr_offset + e_block;
     end
   end
diff -ruN a/rtl/rxcfg_regs.sv b/rtl/rxcfg_regs.sv
--- a/rtl/rxcfg_regs.sv
+++ b/rtl/rxcfg_regs.sv
@@ -10,6 +10,7 @@
   input  logic rst_n,
 
   // Core register bus from the bridge
+  input  logic bus_load,
   input  logic bus_valid,
   input  logic bus_write,
   input  logic [11:0] bus_addr,
@@ -59,6 +60,7 @@
   localparam logic [2:0] DOMAIN_OFF = 3'd0;
   localparam logic [2:0] DOMAIN_ON = 3'd2;
 
+  logic [11:0] address;
   logic [3:0] window;
   logic [7:0] offset;
   logic global_access;
@@ -82,8 +84,16 @@
   logic [31:0] response_rdata;
 
   // Decode
-  assign window = bus_addr[11:8];
-  assign offset = bus_addr[7:0];
+  // The address is held by the port half from before the request crosses, and
+  // is registered here in the cycle before bus_valid, so that the decode and
+  // the answers start from a core register rather than from the crossing.
+  always_ff @(posedge clk) begin
+    if (bus_load)
+      address <= bus_addr;
+  end
+
+  assign window = address[11:8];
+  assign offset = address[7:0];
   assign global_access = bus_valid && (window == 4'd0);
   assign lane_window = (window >= 4'd1) && (window <= 4'd4);
   assign window_lane = 2'(window - 4'd1);
diff -ruN a/rtl/rxcfg_streamer.sv b/rtl/rxcfg_streamer.sv
--- a/rtl/rxcfg_streamer.sv
+++ b/rtl/rxcfg_streamer.sv
@@ -226,21 +226,31 @@
     ldpc_pair_data <= hdr_read_tb ? {LDPC_TB, hdr_read_index, 14'd0, hdr_rdata} : desc_rdata;
   end
 
-  // Code-block check on the paired descriptor. The symbol's end is summed from
-  // the registered symbol word, one cycle before the first code block reaches
+  // Code-block check on the paired descriptor. The symbol's end (bit offset
+  // plus bit count) is ready one cycle before the first code block reaches
   // this stage. The reads run one descriptor past a rejected one, which is
   // dropped here behind cb_stop.
   assign cb_check = ldpc_pair_valid && ldpc_pair_cb && !cb_stop;
   assign cb_accept = cb_check && (ldpc_pair_data[56:36] < symbol_end);
   assign cb_reject = cb_check && !(ldpc_pair_data[56:36] < symbol_end);
 
+  // The low 5 bits of the end are summed in the read stage, straight from the
+  // macro, and the pairing stage adds the high bits and the carry, since the
+  // whole 21-bit sum from the paired word does not fit in one cycle. The low
+  // sum loads on every read, and the symbol word's is the one taken below.
+  logic [5:0] symbol_end_low;
+
+  always_ff @(posedge clk) begin
+    symbol_end_low <= 6'(desc_rdata[19:15]) + 6'(desc_rdata[40:36]);
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n || burst_start)
       cb_stop <= 1'b0;
     else if (cb_reject || (cb_accept && ldpc_pair_data[57]))
       cb_stop <= 1'b1;
     if (ldpc_pair_valid && ldpc_pair_symbol)
-      symbol_end <= ldpc_pair_data[35:15] + ldpc_pair_data[56:36];
+      symbol_end <= {ldpc_pair_data[35:20] + ldpc_pair_data[56:41] + 16'(symbol_end_low[5]), symbol_end_low[4:0]};
   end
 
   // Code blocks count as sent once they reach the output register. Every slot
diff -ruN a/rtl/rxcfg_tb_pipe.sv b/rtl/rxcfg_tb_pipe.sv
--- a/rtl/rxcfg_tb_pipe.sv
+++ b/rtl/rxcfg_tb_pipe.sv
@@ -41,8 +41,10 @@
     PLAN,
     SPREAD,
     LOAD,
+    TRIPLE,
     MULTIPLY,
     LEADING,
+    INDEX,
     ROUND,
     QUANTIZE,
     SEARCH,
@@ -76,7 +78,9 @@
   logic [10:0] code_rate;
   logic [2:0] qm_half;
   logic [2:0] layers;
-  logic [12:0] rate_qm;
+  logic [4:0] bits_factor;
+  logic [14:0] rate_even;
+  logic [14:0] rate_odd;
   logic [14:0] rate_factor;
 
   logic [13:0] allocated;
@@ -94,10 +98,14 @@
   logic [10:0] spread_middle;
   logic [10:0] spread_high;
   logic [15:0] multiplicand;
+  logic [17:0] multiplicand_three;
+  logic [17:0] pair_term;
   logic [30:0] product;
   logic [18:0] product_sum;
 
   logic small_info;
+  logic [30:0] leading_one_next;
+  logic [4:0] leading_index_next;
   logic [30:0] leading_one;
   logic [4:0] leading_index;
   logic [3:0] quant_shift;
@@ -109,8 +117,11 @@
 
   logic [6:0] search_index;
   logic [6:0] search_step;
-  logic [6:0] search_probe;
-  logic [6:0] search_probe_next;
+  logic [6:0] search_probe_found;
+  logic [6:0] search_probe_above;
+  logic [11:0] search_first;
+  logic [11:0] search_size_found;
+  logic [11:0] search_size_above;
   logic [11:0] search_entry;
   logic search_found;
   logic [11:0] search_best;
@@ -143,18 +154,22 @@
   logic [13:0] symbol_pick;
   logic symbols_done;
   logic [11:0] res_selected;
-  logic [13:0] res_qm;
+  logic [15:0] bits_even;
+  logic [15:0] bits_odd;
   logic [15:0] res_bits_half;
   logic [3:0] symbol_index;
   logic [20:0] symbol_bits_next;
 
-  // Products by Qm / 2 and by v, which are 1 to 4: at most two shifted terms
-  function automatic logic [15:0] times_one_to_four(input logic [13:0] value, input logic [2:0] factor);
-    logic [15:0] upper;
-    logic [15:0] lower;
-    upper = factor[2] ? {value, 2'b00} : (factor[0] ? 16'(value) : 16'd0);
-    lower = factor[1] ? 16'({value, 1'b0}) : 16'd0;
-    return upper + lower;
+  // Products by Qm * v / 2, which is 1, 2, 3, 4, 6, 8, 9, 12 or 16. Such a
+  // factor has at most one of its bits 0, 2 and 4 set and at most one of bits 1
+  // and 3, so the product is the sum of an even and an odd shifted term. The
+  // terms are registered and summed in the next cycle.
+  function automatic logic [15:0] even_term(input logic [11:0] value, input logic [4:0] factor);
+    return ({16{factor[0]}} & 16'(value)) | ({16{factor[2]}} & 16'({value, 2'b00})) | ({16{factor[4]}} & {value, 4'b0000});
+  endfunction
+
+  function automatic logic [15:0] odd_term(input logic [11:0] value, input logic [4:0] factor);
+    return ({16{factor[1]}} & 16'({value, 1'b0})) | ({16{factor[3]}} & 16'({value, 3'b000}));
   endfunction
 
   // Qm and R, and R * Qm * v / 2
@@ -167,12 +182,17 @@
 
   assign qm_half = qm[3:1];
 
+  // These load on every clock from the held grant. rate_factor settles four
+  // cycles after the grant is taken, a cycle before LOAD reads it at the
+  // earliest.
   always_ff @(posedge clk) begin
     layers <= 3'(grant.layers_m1) + 3'd1;
     qm <= table_qm;
     code_rate <= table_rate;
-    rate_qm <= 13'(times_one_to_four(14'(code_rate), qm_half));
-    rate_factor <= 15'(times_one_to_four(14'(rate_qm), layers));
+    bits_factor <= 5'(qm_half) * 5'(layers);
+    rate_even <= 15'(even_term(12'(code_rate), bits_factor));
+    rate_odd <= 15'(odd_term(12'(code_rate), bits_factor));
+    rate_factor <= rate_even + rate_odd;
   end
 
   // Symbol plan
@@ -214,25 +234,37 @@
   // No RE left for data, so the lane drops the grant on the plan
   assign no_data = data_prb_res_full[8] || (data_prb_res_full == 9'd0);
 
-  // Shift-add step, three multiplier bits a cycle
-  assign product_sum = 19'(product[30:15]) + (product[0] ? 19'(multiplicand) : 19'd0) + (product[1] ? 19'({multiplicand, 1'b0}) : 19'd0) + (product[2] ? 19'({multiplicand, 2'b00}) : 19'd0);
+  // Shift-add step, three multiplier bits a cycle. The two low bits pick a
+  // multiple of 0 to 3 times the multiplicand, 3 times from a register loaded
+  // in TRIPLE, so the step adds three terms rather than four.
+  always_comb begin
+    case (product[1:0])
+      2'd0: pair_term = '0;
+      2'd1: pair_term = 18'(multiplicand);
+      2'd2: pair_term = 18'({multiplicand, 1'b0});
+      default: pair_term = multiplicand_three;
+    endcase
+  end
 
-  // Leading one of N_info * 1024, or of the excess over 24
+  assign product_sum = 19'(product[30:15]) + 19'(pair_term) + (product[2] ? 19'({multiplicand, 2'b00}) : 19'd0);
+
+  // Leading one of N_info * 1024, or of the excess over 24, registered in
+  // its own step before ROUND adds from it
   always_comb begin
     logic higher;
     higher = 1'b0;
-    leading_one = '0;
+    leading_one_next = '0;
     for (int i = 30; i >= 0; i--) begin
-      leading_one[i] = product[i] && !higher;
+      leading_one_next[i] = product[i] && !higher;
       higher = higher || product[i];
     end
   end
 
   always_comb begin
-    leading_index = '0;
+    leading_index_next = '0;
     for (int i = 0; i < 31; i++) begin
-      if (leading_one[i]) begin
-        leading_index = leading_index | 5'(i);
+      if (leading_one_next[i]) begin
+        leading_index_next = leading_index_next | 5'(i);
       end
     end
   end
@@ -253,14 +285,26 @@
   // (N'_info + 24) / 8, exact since N'_info is a multiple of 64 here
   assign info_crc_bytes = 18'((info_quant + 21'd24) >> 3);
 
-  // Lower-bound search of the TBS table, one probe a cycle. The next probe is
-  // registered with the index, so the table is read straight from a register.
+  // Lower-bound search of the TBS table, one probe a cycle. The table is read
+  // a cycle ahead for both probes that can follow, and the entry of the one
+  // taken is registered, so the comparison starts from a register.
   assign search_step = 7'd1 << count[2:0];
-  assign search_probe_next = (search_found ? search_index : search_index | search_step) | ((search_step >> 1) - 7'd1);
+  assign search_probe_found = search_index | ((search_step >> 1) - 7'd1);
+  assign search_probe_above = search_index | search_step | ((search_step >> 1) - 7'd1);
+
+  rxcfg_tbs_table u_tbs_first (
+    .index(7'h3f),
+    .size(search_first)
+  );
 
   rxcfg_tbs_table u_tbs_table (
-    .index(search_probe),
-    .size(search_entry)
+    .index(search_probe_found),
+    .size(search_size_found)
+  );
+
+  rxcfg_tbs_table u_tbs_above (
+    .index(search_probe_above),
+    .size(search_size_above)
   );
 
   assign search_found = search_entry >= info_quant[11:0];
@@ -349,6 +393,10 @@
         end
 
         LOAD: begin
+          state <= TRIPLE;
+        end
+
+        TRIPLE: begin
           state <= MULTIPLY;
         end
 
@@ -359,6 +407,10 @@
         end
 
         LEADING: begin
+          state <= INDEX;
+        end
+
+        INDEX: begin
           state <= ROUND;
         end
 
@@ -451,7 +503,7 @@
   // Steps left in the multiply, search and division loops
   always_ff @(posedge clk) begin
     case (state)
-      LOAD: count <= 4'd4;
+      TRIPLE: count <= 4'd4;
       QUANTIZE: count <= 4'd6;
       SELECT, LIFT_LOAD: count <= 4'd8;
       DIVIDE: count <= 4'd10;
@@ -483,6 +535,10 @@
         product <= {16'd0, rate_factor};
       end
 
+      TRIPLE: begin
+        multiplicand_three <= 18'(multiplicand) + 18'({multiplicand, 1'b0});
+      end
+
       MULTIPLY: begin
         product <= {product_sum, product[14:3]};
       end
@@ -494,6 +550,11 @@
         end
       end
 
+      INDEX: begin
+        leading_one <= leading_one_next;
+        leading_index <= leading_index_next;
+      end
+
       // The product is N_info * 1024, so floor(log2 N_info) is the leading
       // one's index less 10.
       ROUND: begin
@@ -508,14 +569,14 @@
       QUANTIZE: begin
         info_quant <= info_quant_next;
         search_index <= '0;
-        search_probe <= 7'h3f;
+        search_entry <= search_first;
       end
 
       SEARCH: begin
         if (!search_found) begin
           search_index <= search_index | search_step;
         end
-        search_probe <= search_probe_next;
+        search_entry <= search_found ? search_size_found : search_size_above;
         search_best <= search_result;
         tbs <= 21'(search_result);
         cb_count <= 8'd1;
@@ -623,9 +684,10 @@
       g_bits <= g_bits + symbol_bits_next;
     end
     if (plan_valid && symbol_step < 5'd14) begin
-      res_qm <= 14'(times_one_to_four(14'(res_selected), qm_half));
+      bits_even <= even_term(res_selected, bits_factor);
+      bits_odd <= odd_term(res_selected, bits_factor);
     end
-    res_bits_half <= 16'(times_one_to_four(14'(res_qm), layers));
+    res_bits_half <= bits_even + bits_odd;
   end
 
   // Header macro writes
