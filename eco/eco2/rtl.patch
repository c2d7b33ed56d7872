diff -ruN a/rtl/rxcfg_lane.sv b/rtl/rxcfg_lane.sv
--- a/rtl/rxcfg_lane.sv
+++ b/rtl/rxcfg_lane.sv
@@ -88,6 +88,8 @@
   logic desc_we;
   logic [7:0] desc_addr;
   logic [63:0] desc_wdata;
+  logic first_cb;
+  logic [63:0] desc_word;
   logic remap_we;
   logic [7:0] remap_addr;
   logic [63:0] remap_wdata;
@@ -274,6 +276,14 @@
     .mismatch(remap_mismatch)
   );
 
+  // First code block flag (from release 1.3): the code-block word of code
+  // block 0 is the only word written at the first code-block address, so bit
+  // 58 is decoded from the registered address as the word goes into the
+  // macro. Symbol words keep their symbol index in bits 61:58, and the
+  // rate-matching registers stay as they were, as the metal fix leaves them.
+  assign first_cb = desc_addr == 8'(DESC_CB_BASE);
+  assign desc_word = {desc_wdata[63:59], desc_wdata[58] || first_cb, desc_wdata[57:0]};
+
   // Banks
   assign strobe_taken = strobe_valid && !bist_running;
 
@@ -297,7 +307,7 @@
     .remap_wdata(remap_wdata),
     .desc_we(desc_we),
     .desc_addr(desc_addr),
-    .desc_wdata(desc_wdata),
+    .desc_wdata(desc_word),
     .hdr_we(hdr_we),
     .hdr_addr(hdr_addr),
     .hdr_wdata(hdr_wdata),
diff -ruN a/rtl/rxcfg_pkg.sv b/rtl/rxcfg_pkg.sv
--- a/rtl/rxcfg_pkg.sv
+++ b/rtl/rxcfg_pkg.sv
@@ -127,8 +127,11 @@
   localparam logic [7:0] GREG_DRAIN_TIMEOUT = 8'h03;
   localparam logic [7:0] GREG_STROBE_EARLY_COUNT = 8'h04;
   localparam logic [7:0] GREG_LANE_STATUS = 8'h05;
+  localparam logic [7:0] GREG_REVISION = 8'h06;
   localparam logic [7:0] GREG_DROP_COUNT0 = 8'h08;
 
   localparam logic [31:0] BLOCK_ID = 32'h5258_4346;
+  // Release in REVISION (from release 1.3): major in bits 15:8, minor in 7:0
+  localparam logic [15:0] REVISION = 16'h0103;
 
 endpackage
diff -ruN a/rtl/rxcfg_regs.sv b/rtl/rxcfg_regs.sv
--- a/rtl/rxcfg_regs.sv
+++ b/rtl/rxcfg_regs.sv
@@ -108,6 +108,7 @@
       GREG_DRAIN_TIMEOUT: read_data = {16'd0, drain_timeout};
       GREG_STROBE_EARLY_COUNT: read_data = {16'd0, early_count};
       GREG_LANE_STATUS: read_data = {16'd0, queue_count, lane_idle, lane_available};
+      GREG_REVISION: read_data = {16'd0, REVISION};
       GREG_DROP_COUNT0: read_data = {16'd0, drop_count[0]};
       GREG_DROP_COUNT0 + 8'd1: read_data = {16'd0, drop_count[1]};
       GREG_DROP_COUNT0 + 8'd2: read_data = {16'd0, drop_count[2]};
