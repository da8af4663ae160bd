diff -ru a/dss.sv b/dss.sv
--- a/dss.sv
+++ b/dss.sv
@@ -196,6 +196,8 @@
     .read_skip(read_skip),
     .cfg_mirror(cfg_word[80]),
     .cfg_blank(cfg_word[81]),
+    .cfg_lane_mirror(cfg_word[85:82]),
+    .cfg_lane_blank(cfg_word[89:86]),
     .cov_valid(cov_valid),
     .cov_first(cov_first),
     .cov_pass(cov_pass),
diff -ru a/dss_control.sv b/dss_control.sv
--- a/dss_control.sv
+++ b/dss_control.sv
@@ -16,6 +16,8 @@
 
   // register reset values in cfg_word packing
   localparam logic [CFG_BITS-1:0] RESET_CONFIG = {
+    4'd0,
+    4'd0,
     2'b00,
     8'd0,
     16'h1000,
diff -ru a/dss_lane_feed.sv b/dss_lane_feed.sv
--- a/dss_lane_feed.sv
+++ b/dss_lane_feed.sv
@@ -11,6 +11,8 @@
   input  logic read_skip,
   input  logic cfg_mirror,
   input  logic cfg_blank,
+  input  logic [LANES-1:0] cfg_lane_mirror,
+  input  logic [LANES-1:0] cfg_lane_blank,
   output logic [LANES-1:0] cov_valid,
   output logic [LANES-1:0] cov_first,
   output logic [LANES-1:0] cov_pass,
@@ -77,7 +79,8 @@
     cov_data <= {back_pair, front_pair};
   end
 
-  // lane configuration changes only with a pass-A start or skip
+  // lane configuration changes only with a pass-A start or skip; each lane is mirrored or
+  // blanked by the all-lane bit or by its own
   assign frame_start = (beat_first || beat_skip) && !beat_pass;
 
   always_ff @(posedge clk_half) begin
@@ -85,8 +88,8 @@
       lane_mirror <= '0;
       lane_blank <= '0;
     end else if (frame_start) begin
-      lane_mirror <= {LANES{cfg_mirror}};
-      lane_blank <= {LANES{cfg_blank}};
+      lane_mirror <= {LANES{cfg_mirror}} | cfg_lane_mirror;
+      lane_blank <= {LANES{cfg_blank}} | cfg_lane_blank;
     end
   end
 
diff -ru a/dss_pkg.sv b/dss_pkg.sv
--- a/dss_pkg.sv
+++ b/dss_pkg.sv
@@ -29,6 +29,7 @@
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_CONTROL = 8'h01;
   localparam logic [7:0] REG_STATUS = 8'h02;
+  localparam logic [7:0] REG_REVISION = 8'h03;
   localparam logic [7:0] REG_KERNEL0 = 8'h10;
   localparam logic [7:0] REG_KERNEL1 = 8'h11;
   localparam logic [7:0] REG_KERNEL2 = 8'h12;
@@ -40,9 +41,14 @@
   localparam logic [7:0] REG_BASE_HI = 8'h1b;
   localparam logic [7:0] REG_GAIN = 8'h1c;
   localparam logic [7:0] REG_LANE = 8'h20;
+  localparam logic [7:0] REG_LANE_MIRROR = 8'h21;
+  localparam logic [7:0] REG_LANE_BLANK = 8'h22;
   localparam logic [7:0] ID_VALUE = 8'hd5;
+  // release 1.2 and later; release 1.0 and 1.1 read 0 at this address
+  localparam logic [7:0] REVISION_VALUE = 8'h01;
 
-  // configuration word carried from the ring domain to the core
-  localparam int CFG_BITS = 82;
+  // configuration word carried from the ring domain to the core; bits 89:82 hold the
+  // per-lane mirror (85:82) and blank (89:86) bits of release 1.2, above the older fields
+  localparam int CFG_BITS = 90;
 
 endpackage
diff -ru a/dss_ring_node.sv b/dss_ring_node.sv
--- a/dss_ring_node.sv
+++ b/dss_ring_node.sv
@@ -103,6 +103,8 @@
         REG_BASE_HI: live_config[71:64] <= ring_in_data;
         REG_GAIN: live_config[79:72] <= ring_in_data;
         REG_LANE: live_config[81:80] <= ring_in_data[1:0];
+        REG_LANE_MIRROR: live_config[85:82] <= ring_in_data[LANES-1:0];
+        REG_LANE_BLANK: live_config[89:86] <= ring_in_data[LANES-1:0];
         default: ;
       endcase
     end
@@ -146,6 +148,7 @@
       REG_ID: read_data = ID_VALUE;
       REG_CONTROL: read_data = {6'd0, committed, commit_pending || transfer_busy};
       REG_STATUS: read_data = {1'b0, ring_status};
+      REG_REVISION: read_data = REVISION_VALUE;
       REG_KERNEL0: read_data = live_config[7:0];
       REG_KERNEL1: read_data = live_config[15:8];
       REG_KERNEL2: read_data = live_config[23:16];
@@ -157,6 +160,8 @@
       REG_BASE_HI: read_data = live_config[71:64];
       REG_GAIN: read_data = live_config[79:72];
       REG_LANE: read_data = {6'd0, live_config[81:80]};
+      REG_LANE_MIRROR: read_data = {4'd0, live_config[85:82]};
+      REG_LANE_BLANK: read_data = {4'd0, live_config[89:86]};
       default: read_data = 8'd0;
     endcase
   end
