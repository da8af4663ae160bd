diff -ru a/dss_pkg.sv b/dss_pkg.sv
--- a/dss_pkg.sv
+++ b/dss_pkg.sv
@@ -30,6 +30,7 @@
   localparam logic [7:0] REG_CONTROL = 8'h01;
   localparam logic [7:0] REG_STATUS = 8'h02;
   localparam logic [7:0] REG_REVISION = 8'h03;
+  localparam logic [7:0] REG_RING_CUTS = 8'h04;
   localparam logic [7:0] REG_KERNEL0 = 8'h10;
   localparam logic [7:0] REG_KERNEL1 = 8'h11;
   localparam logic [7:0] REG_KERNEL2 = 8'h12;
@@ -44,8 +45,8 @@
   localparam logic [7:0] REG_LANE_MIRROR = 8'h21;
   localparam logic [7:0] REG_LANE_BLANK = 8'h22;
   localparam logic [7:0] ID_VALUE = 8'hd5;
-  // release 1.2 and later; release 1.0 and 1.1 read 0 at this address
-  localparam logic [7:0] REVISION_VALUE = 8'h01;
+  // 0x03 reads 0 in releases 1.0 and 1.1, 1 in 1.2 and 2.0, and 2 from 2.1 on
+  localparam logic [7:0] REVISION_VALUE = 8'h02;
 
   // configuration word carried from the ring domain to the core; bits 89:82 hold the
   // per-lane mirror (85:82) and blank (89:86) bits of release 1.2, above the older fields
diff -ru a/dss_ring_node.sv b/dss_ring_node.sv
--- a/dss_ring_node.sv
+++ b/dss_ring_node.sv
@@ -142,6 +142,25 @@
     end
   end
 
+  // cut frames, an idle cycle where a command, address or data byte was due
+  logic frame_cut;
+  logic ring_cuts_clear;
+  logic [3:0] ring_cuts;
+
+  assign frame_cut = !ring_in_valid && (at_command || at_address || at_data);
+  assign ring_cuts_clear = write_enable && frame_address == REG_RING_CUTS;
+
+  // the reset stays synchronous, because the spare flops that take this count have no reset pin
+  always_ff @(posedge clk_ring) begin
+    if (rst_ring) begin
+      ring_cuts <= 4'd0;
+    end else if (ring_cuts_clear) begin
+      ring_cuts <= 4'd0;
+    end else if (frame_cut && ring_cuts != 4'd15) begin
+      ring_cuts <= ring_cuts + 4'd1;
+    end
+  end
+
   // register reads
   always_comb begin
     case (frame_address)
@@ -149,6 +168,7 @@
       REG_CONTROL: read_data = {6'd0, committed, commit_pending || transfer_busy};
       REG_STATUS: read_data = {1'b0, ring_status};
       REG_REVISION: read_data = REVISION_VALUE;
+      REG_RING_CUTS: read_data = {4'd0, ring_cuts};
       REG_KERNEL0: read_data = live_config[7:0];
       REG_KERNEL1: read_data = live_config[15:8];
       REG_KERNEL2: read_data = live_config[23:16];
