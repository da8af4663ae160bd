diff -ru a/dss_model.sv b/dss_model.sv
--- a/dss_model.sv
+++ b/dss_model.sv
@@ -15,6 +15,8 @@
 
   // same packing as the core's configuration word, k0 in the low byte
   typedef struct packed {
+    logic [3:0]  lane_blank;
+    logic [3:0]  lane_mirror;
     logic        blank;
     logic        mirror;
     logic [7:0]  gain;
@@ -45,6 +47,8 @@
     c.gain = 8'd0;
     c.mirror = 1'b0;
     c.blank = 1'b0;
+    c.lane_mirror = 4'd0;
+    c.lane_blank = 4'd0;
     return c;
   endfunction
 
@@ -144,13 +148,17 @@
       return (h + 128) >> 8;
     endfunction
 
+    // a lane is mirrored or blanked by the all-lane bit or by its own
     function void compute_doses();
       int x;
       int y;
+      bit blanked [LANES];
+      for (int lane = 0; lane < LANES; lane++)
+        blanked[lane] = lane_config.blank || lane_config.lane_blank[lane];
       for (int beam = 0; beam < FRAME_HEIGHT * FRAME_WIDTH; beam++) begin
         y = beam / FRAME_WIDTH;
         x = beam % FRAME_WIDTH;
-        dose[y][x] = beam_dose(coverage[y][x], interpolated_factor(x, y), lane_config.blank);
+        dose[y][x] = beam_dose(coverage[y][x], interpolated_factor(x, y), blanked[x / LANE_WIDTH]);
       end
     endfunction
 
@@ -162,12 +170,15 @@
       int i;
       int x;
       logic [3:0] value;
+      bit mirrored [LANES];
+      for (lane = 0; lane < LANES; lane++)
+        mirrored[lane] = lane_config.mirror || lane_config.lane_mirror[lane];
       for (int position = 0; position < 2 * LANES * SHOT_WORDS * LANE_WIDTH; position++) begin
         i = position % LANE_WIDTH;
         word = (position / LANE_WIDTH) % SHOT_WORDS;
         lane = (position / (LANE_WIDTH * SHOT_WORDS)) % LANES;
         pass = position / (LANE_WIDTH * SHOT_WORDS * LANES);
-        x = lane_config.mirror ? LANE_WIDTH - 1 - i : i;
+        x = mirrored[lane] ? LANE_WIDTH - 1 - i : i;
         value = pass_value(dose[word / SLOTS][LANE_WIDTH * lane + x], pass);
         shots[pass][lane][word][i] = value[word % SLOTS];
       end
