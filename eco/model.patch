diff -ru a/dss_model.sv b/dss_model.sv
--- a/dss_model.sv
+++ b/dss_model.sv
@@ -13,6 +13,9 @@
   localparam int SHOT_WORDS = 256;
   localparam int MAX_DOSE = 30;
 
+  // interface revision read at 0x03
+  localparam logic [7:0] REVISION = 8'h02;
+
   // same packing as the core's configuration word, k0 in the low byte
   typedef struct packed {
     logic [3:0]  lane_blank;
@@ -191,4 +194,32 @@
     endfunction
   endclass
 
+  // RING_CUTS at 0x04; a frame is cut when ring_in_valid falls after one, two or three of its bytes
+  class ring_cut_counter;
+    logic [3:0] count = 4'd0;
+    int         run = 0;
+
+    // every clk_ring edge in order, those in a ring reset included, because frames are
+    // tracked through a reset
+    function void ring_edge(bit valid, bit in_reset);
+      if (in_reset)
+        count = 4'd0;
+      else if (!valid && run >= 1 && run <= 3 && count != 4'd15)
+        count++;
+      if (!valid)
+        run = 0;
+      else if (run < 4)
+        run++;
+    endfunction
+
+    // an executed write to 0x04, whatever its data
+    function void clear();
+      count = 4'd0;
+    endfunction
+
+    function logic [7:0] value();
+      return {4'd0, count};
+    endfunction
+  endclass
+
 endpackage
