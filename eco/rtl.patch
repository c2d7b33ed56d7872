diff -ruN a/rtl/rxcfg_lane_regs.sv b/rtl/rxcfg_lane_regs.sv
--- a/rtl/rxcfg_lane_regs.sv
+++ b/rtl/rxcfg_lane_regs.sv
@@ -80,6 +80,7 @@
           settings.mcs_table <= reg_wdata[1:0];
           settings.dmrs_type2 <= reg_wdata[4];
           settings.dmrs_typea_pos3 <= reg_wdata[5];
+          settings.lte_crs_alt <= reg_wdata[6];
           settings.dmrs_add_pos <= reg_wdata[9:8];
           settings.xoverhead <= reg_wdata[13:12];
         end
@@ -144,6 +145,7 @@
         read_value[1:0] = settings.mcs_table;
         read_value[4] = settings.dmrs_type2;
         read_value[5] = settings.dmrs_typea_pos3;
+        read_value[6] = settings.lte_crs_alt;
         read_value[9:8] = settings.dmrs_add_pos;
         read_value[13:12] = settings.xoverhead;
       end
diff -ruN a/rtl/rxcfg_pkg.sv b/rtl/rxcfg_pkg.sv
--- a/rtl/rxcfg_pkg.sv
+++ b/rtl/rxcfg_pkg.sv
@@ -72,8 +72,11 @@
     logic [1:0] lane;
   } grant_t;
 
-  // RRC settings of a lane, taken as a snapshot at dispatch
+  // RRC settings of a lane, taken as a snapshot at dispatch. A field added by
+  // an ECO goes on top, so that the bit index of every field below, and with
+  // it the name of every settings flip-flop of the release, stays as it was.
   typedef struct packed {
+    logic lte_crs_alt;
     logic [1:0] mcs_table;
     logic dmrs_type2;
     logic dmrs_typea_pos3;
diff -ruN a/rtl/rxcfg_symbol_plan.sv b/rtl/rxcfg_symbol_plan.sv
--- a/rtl/rxcfg_symbol_plan.sv
+++ b/rtl/rxcfg_symbol_plan.sv
@@ -67,7 +67,9 @@
     end
   end
 
-  // DMRS positions, TS 38.211 table 7.4.1.1.2-3, mapping type A
+  // DMRS positions, TS 38.211 table 7.4.1.1.2-3, mapping type A. With LTE CRS
+  // rate matching and the UE's additionalDMRS-DL-Alt (lte_crs_alt), l1 of pos1
+  // with l0 = 3 is 12 instead of 11 (clause 7.4.1.1.2).
   assign end_symbol = {1'b0, grant.sym_start} + {1'b0, grant.sym_count};
   assign first_dmrs = settings.dmrs_typea_pos3 ? 4'd3 : 4'd2;
 
@@ -80,6 +82,8 @@
       end else if (settings.dmrs_add_pos == 2'd1) begin
         if (end_symbol <= 5'd12) begin
           slot_dmrs[9] = 1'b1;
+        end else if (settings.lte_crs_alt && settings.dmrs_typea_pos3) begin
+          slot_dmrs[12] = 1'b1;
         end else begin
           slot_dmrs[11] = 1'b1;
         end
