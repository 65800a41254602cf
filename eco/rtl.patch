--- a/rtl/partition/mps_ingress.sv
+++ b/rtl/partition/mps_ingress.sv
@@ -19,6 +19,7 @@
 
   input  logic                                  blocked,
   input  logic                                  enable,
+  input  logic [1:0]                            mute,
   input  logic [7:0]                            level_mask,
   input  logic [11:0]                           min_latency,
 
@@ -99,7 +100,8 @@
   always_comb begin
     for (int lane = 0; lane < 2; lane++) begin
       rec_accepted[lane] = rec_valid[lane] && !blocked;
-      rec_qualify[lane] = rec_accepted[lane] && enable && level_mask[rec_level[lane]] && rec_latency[lane] >= min_latency;
+      rec_qualify[lane] = rec_accepted[lane] && enable && !mute[rec_hart[lane]] && level_mask[rec_level[lane]]
+                          && rec_latency[lane] >= min_latency;
       rec_hist_bank[lane] = BANK_BITS'({1'b0, rec_hist_select[lane]} % 4'(NUM_BANKS));
       rec_lat_bank[lane] = BANK_BITS'({1'b0, rec_lat_select[lane]} % 4'(NUM_BANKS));
 
--- a/rtl/partition/mps_partition.sv
+++ b/rtl/partition/mps_partition.sv
@@ -68,6 +68,7 @@
 
   logic        enable;
   logic [1:0]  freeze;
+  logic [1:0]  mute;
   logic [7:0]  level_mask;
   logic [11:0] min_latency;
   logic [9:0]  hist_threshold;
@@ -181,6 +182,7 @@
     .rec1_hart     (rec1_hart),
     .blocked       (blocked),
     .enable        (enable),
+    .mute          (mute),
     .level_mask    (level_mask),
     .min_latency   (min_latency),
     .accepted      (accepted),
@@ -363,6 +365,7 @@
     .cfg_rdata       (cfg_rdata),
     .enable          (enable),
     .freeze          (freeze),
+    .mute            (mute),
     .level_mask      (level_mask),
     .min_latency     (min_latency),
     .hist_threshold  (hist_threshold),
--- a/rtl/partition/mps_partition_registers.sv
+++ b/rtl/partition/mps_partition_registers.sv
@@ -14,6 +14,7 @@
 
   output logic                   enable,
   output logic [1:0]             freeze,
+  output logic [1:0]             mute,
   output logic [7:0]             level_mask,
   output logic [11:0]            min_latency,
   output logic [9:0]             hist_threshold,
@@ -122,6 +123,7 @@
     if (!rst_n) begin
       enable <= 1'b1;
       freeze <= 2'b00;
+      mute <= 2'b00;
       level_mask <= 8'hff;
       min_latency <= 12'h000;
       hist_threshold <= 10'h040;
@@ -131,6 +133,7 @@
         CTRL_OFFSET: begin
           enable <= request_wdata[0];
           freeze <= request_wdata[2:1];
+          mute <= request_wdata[4:3];
         end
         LEVEL_MASK_OFFSET: level_mask <= request_wdata[7:0];
         MIN_LATENCY_OFFSET: min_latency <= request_wdata[11:0];
@@ -196,7 +199,7 @@
   always_comb begin
     read_value = '0;
     case (request_addr)
-      CTRL_OFFSET: read_value = {29'd0, freeze, enable};
+      CTRL_OFFSET: read_value = {27'd0, mute, freeze, enable};
       STATUS_OFFSET: read_value = {29'd0, drained, init_busy};
       LEVEL_MASK_OFFSET: read_value = {24'd0, level_mask};
       MIN_LATENCY_OFFSET: read_value = {20'd0, min_latency};
