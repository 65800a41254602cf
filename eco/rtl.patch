--- a/rtl/cluster/mps_cluster_registers.sv
+++ b/rtl/cluster/mps_cluster_registers.sv
@@ -42,8 +42,8 @@ module mps_cluster_registers (
 
   localparam int COUNTERS = 5;
 
-  // base revision 2, metal revision 0
-  localparam logic [7:0] REVISION = 8'h20;
+  // base revision 2, metal revision 1
+  localparam logic [7:0] REVISION = 8'h21;
 
   logic                      accept;
   logic                      cluster_access;
--- a/rtl/partition/mps_ingress.sv
+++ b/rtl/partition/mps_ingress.sv
@@ -101,7 +101,7 @@ module mps_ingress #(
     for (int lane = 0; lane < 2; lane++) begin
       rec_accepted[lane] = rec_valid[lane] && !blocked;
       rec_qualify[lane] = rec_accepted[lane] && enable && !mute[rec_hart[lane]] && level_mask[rec_level[lane]]
-                          && rec_latency[lane] >= min_latency;
+                          && rec_latency[lane] >= min_latency && rec_latency[lane] != 12'hfff;
       rec_hist_bank[lane] = BANK_BITS'({1'b0, rec_hist_select[lane]} % 4'(NUM_BANKS));
       rec_lat_bank[lane] = BANK_BITS'({1'b0, rec_lat_select[lane]} % 4'(NUM_BANKS));
 
