diff -ru a/dss_tb.sv b/dss_tb.sv
--- a/dss_tb.sv
+++ b/dss_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
   localparam logic [7:0] ADDRESS_STATUS = 8'h02;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h03;
   localparam logic [7:0] ADDRESS_KERNEL0 = 8'h10;
   localparam logic [7:0] ADDRESS_NUM_LO = 8'h18;
   localparam logic [7:0] ADDRESS_NUM_HI = 8'h19;
@@ -18,7 +19,10 @@
   localparam logic [7:0] ADDRESS_BASE_HI = 8'h1b;
   localparam logic [7:0] ADDRESS_GAIN = 8'h1c;
   localparam logic [7:0] ADDRESS_LANE = 8'h20;
+  localparam logic [7:0] ADDRESS_LANE_MIRROR = 8'h21;
+  localparam logic [7:0] ADDRESS_LANE_BLANK = 8'h22;
   localparam logic [7:0] BLOCK_ID = 8'hd5;
+  localparam logic [7:0] REVISION = 8'h01;
 
   localparam int STATUS_UNDERRUN = 0;
   localparam int STATUS_STROBE_LOST = 1;
@@ -298,6 +302,7 @@
     known = 1'b1;
     case (address)
       ADDRESS_ID:          return BLOCK_ID;
+      ADDRESS_REVISION:    return REVISION;
       ADDRESS_KERNEL0 + 0: return live_model.k0;
       ADDRESS_KERNEL0 + 1: return live_model.k1;
       ADDRESS_KERNEL0 + 2: return live_model.k2;
@@ -309,6 +314,8 @@
       ADDRESS_BASE_HI:     return live_model.base[15:8];
       ADDRESS_GAIN:        return live_model.gain;
       ADDRESS_LANE:        return {6'd0, live_model.blank, live_model.mirror};
+      ADDRESS_LANE_MIRROR: return {4'd0, live_model.lane_mirror};
+      ADDRESS_LANE_BLANK:  return {4'd0, live_model.lane_blank};
       ADDRESS_CONTROL,
       ADDRESS_STATUS: begin
         known = 1'b0;
@@ -334,6 +341,8 @@
         live_model.mirror = value[0];
         live_model.blank = value[1];
       end
+      ADDRESS_LANE_MIRROR: live_model.lane_mirror = value[3:0];
+      ADDRESS_LANE_BLANK:  live_model.lane_blank = value[3:0];
       default: ;
     endcase
   endfunction
@@ -631,6 +640,7 @@
 
   frame_record frames [$];
   int      frames_limit = 0;
+  config_t lane_pins [int];
   string   density_style = "varied";
 
   // tile source
@@ -722,6 +732,10 @@
     end
   endfunction
 
+  function automatic logic [79:0] factor_fields(config_t c);
+    return {c.gain, c.base, c.numerator, c.k4, c.k3, c.k2, c.k1, c.k0};
+  endfunction
+
   function automatic void prepare_candidates(frame_record frame, longint pass_a_start);
     config_t factor_configs [$];
     config_t lane_configs [$];
@@ -729,6 +743,18 @@
     allowed_configs(frame.map_first_edge, frame.map_first_edge + 64, factor_configs);
     lane_from = (frame.tile_last_edge > frame.map_last_edge) ? frame.tile_last_edge : frame.map_last_edge;
     allowed_configs(lane_from, pass_a_start, lane_configs);
+    if (lane_pins.exists(frame.index)) begin
+      lane_configs.delete();
+      lane_configs.push_back(lane_pins[frame.index]);
+
+      // factors do not depend on the lane bits, so configurations that differ only there count once
+      for (int f = factor_configs.size() - 1; f > 0; f--)
+        for (int g = 0; g < f; g++)
+          if (factor_fields(factor_configs[f]) == factor_fields(factor_configs[g])) begin
+            factor_configs.delete(f);
+            break;
+          end
+    end
     if ($test$plusargs("verbose")) begin
       $display("frame %0d: map %0d to %0d, tile done %0d, pass A at %0d; %0d factor and %0d lane configurations",
                frame.index, frame.map_first_edge, frame.map_last_edge, frame.tile_last_edge, pass_a_start,
@@ -1194,6 +1220,7 @@
     strobe_lost_unknown = 1'b0;
     strobe_periodic_start = -1;
     epochs.delete();
+    lane_pins.delete();
   endtask
 
   always @(negedge clk_core) begin
@@ -1254,6 +1281,13 @@
     repeat (count) @(negedge clk_ring);
   endtask
 
+  // polled on rising edges, between the strobe source's decisions, so that the caller can stop the
+  // source before its next strobe
+  task automatic wait_shots_taken(int count);
+    while (shots_taken != count)
+      @(posedge clk_core);
+  endtask
+
   task automatic assert_core_reset();
     core_reset_request = 1'b1;
     wait (!core_reset_request);
@@ -1275,20 +1309,53 @@
     wait (!ring_release_request);
   endtask
 
-  task automatic write_config(config_t c);
-    register_write(ADDRESS_KERNEL0 + 0, c.k0);
-    register_write(ADDRESS_KERNEL0 + 1, c.k1);
-    register_write(ADDRESS_KERNEL0 + 2, c.k2);
-    register_write(ADDRESS_KERNEL0 + 3, c.k3);
-    register_write(ADDRESS_KERNEL0 + 4, c.k4);
-    register_write(ADDRESS_NUM_LO, c.numerator[7:0]);
-    register_write(ADDRESS_NUM_HI, c.numerator[15:8]);
-    register_write(ADDRESS_BASE_LO, c.base[7:0]);
-    register_write(ADDRESS_BASE_HI, c.base[15:8]);
-    register_write(ADDRESS_GAIN, c.gain);
-    register_write(ADDRESS_LANE, {6'd0, c.blank, c.mirror});
+  // register lists go through one access statement, because the simulator copies a task's wait into
+  // every call and evaluates each copy in every time step
+  task automatic write_registers(logic [7:0] addresses [$], logic [7:0] values [$]);
+    foreach (addresses[k])
+      register_write(addresses[k], values[k]);
   endtask
 
+  task automatic check_registers(logic [7:0] addresses [$], logic [7:0] expected [$], string when);
+    logic [7:0] value;
+    foreach (addresses[k]) begin
+      register_read(addresses[k], value);
+      if (value !== expected[k])
+        fail($sformatf("register %02x reads %02x %s, expected %02x", addresses[k], value, when, expected[k]));
+    end
+  endtask
+
+  task automatic write_config(config_t c);
+    logic [7:0] addresses [$];
+    logic [7:0] values [$];
+    addresses = '{ADDRESS_KERNEL0 + 0, ADDRESS_KERNEL0 + 1, ADDRESS_KERNEL0 + 2, ADDRESS_KERNEL0 + 3,
+                  ADDRESS_KERNEL0 + 4, ADDRESS_NUM_LO, ADDRESS_NUM_HI, ADDRESS_BASE_LO, ADDRESS_BASE_HI,
+                  ADDRESS_GAIN, ADDRESS_LANE};
+    values = '{c.k0, c.k1, c.k2, c.k3, c.k4, c.numerator[7:0], c.numerator[15:8], c.base[7:0], c.base[15:8],
+               c.gain, {6'd0, c.blank, c.mirror}};
+
+    // the per-lane registers only when they change, so that runs without them keep their ring traffic
+    if (c.lane_mirror !== live_model.lane_mirror) begin
+      addresses.push_back(ADDRESS_LANE_MIRROR);
+      values.push_back({4'd0, c.lane_mirror});
+    end
+    if (c.lane_blank !== live_model.lane_blank) begin
+      addresses.push_back(ADDRESS_LANE_BLANK);
+      values.push_back({4'd0, c.lane_blank});
+    end
+    write_registers(addresses, values);
+  endtask
+
+  task automatic write_lane_bits(config_t c);
+    write_registers('{ADDRESS_LANE, ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK},
+                    '{{6'd0, c.blank, c.mirror}, {4'd0, c.lane_mirror}, {4'd0, c.lane_blank}});
+  endtask
+
+  // the lane bits that frame index must show in both passes, whatever else was loaded around it
+  function automatic void pin_lane_config(int index, config_t c);
+    lane_pins[index] = c;
+  endfunction
+
   task automatic issue_commit();
     longint issue_edge;
     issue_edge = core_edge;
@@ -1489,6 +1556,8 @@
     c.gain = 8'd255;
     c.mirror = 1'b0;
     c.blank = 1'b0;
+    c.lane_mirror = 4'd0;
+    c.lane_blank = 4'd0;
     return c;
   endfunction
 
@@ -1506,6 +1575,8 @@
     c.gain = 8'($urandom_range(255, 0));
     c.mirror = 1'($urandom);
     c.blank = ($urandom % 8 == 0);
+    c.lane_mirror = 4'd0;
+    c.lane_blank = 4'd0;
     return c;
   endfunction
 
@@ -1551,6 +1622,10 @@
     third_config.blank = 1'b0;
     third_config.mirror = ~second_config.mirror;
     third_config.gain = 8'd200;
+    second_config.lane_mirror = 4'b0110;
+    second_config.lane_blank = 4'b0001;
+    third_config.lane_mirror = 4'b1001;
+    third_config.lane_blank = 4'b0100;
     start_run(first_config);
     tile_no_sof_frame = 1;
     start_traffic(12, STROBE_ASAP);
@@ -1574,6 +1649,8 @@
       if (response.command[7] !== 1'b1)
         fail("commit during the core reset not done");
     end
+    check_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK},
+                    '{{4'd0, third_config.lane_mirror}, {4'd0, third_config.lane_blank}}, "during a core reset");
     core_cycles(40);
 
     // accesses in the first cycles after release must not be taken
@@ -1588,24 +1665,29 @@
       fail($sformatf("STATUS reads %02x after the core reset, sticky bits must be clear", status));
   endtask
 
-  // release the ring reset and send a GAIN write that starts offset ring edges later
-  task automatic ring_write_across_release(int offset, logic [7:0] data);
+  // release the ring reset and send a write that starts offset ring edges later
+  task automatic ring_write_across_release(int offset, logic [7:0] address, logic [7:0] data);
     ring_frame_t response;
     logic [7:0] value;
+    logic [7:0] expected;
     int id;
     bit executed;
+    bit known;
     string outcome;
     ring_send_hold = 1'b1;
     ring_release_send_offset = offset;
-    id = ring_post({8'd0, ring_command(1'b1), ADDRESS_GAIN, data});
+    id = ring_post({8'd0, ring_command(1'b1), address, data});
     release_ring_reset();
     ring_wait(id, response);
     executed = response.command[7];
     outcome = executed ? "done" : "not executed";
-    $display("write with its command byte on ring edge %0d after the reset pin rose: %s", offset + 2, outcome);
-    register_read(ADDRESS_GAIN, value);
-    if (value !== (executed ? data : 8'h00))
-      fail($sformatf("GAIN reads %02x after a write that was %s", value, outcome));
+    $display("write to %02x with its command byte on ring edge %0d after the reset pin rose: %s", address,
+             offset + 2, outcome);
+    register_read(address, value);
+    expected = live_register(address, known);
+    if (value !== expected)
+      fail($sformatf("register %02x reads %02x after a write that was %s, expected %02x", address, value,
+                     outcome, expected));
   endtask
 
   // a write to address cut after length bytes, whose idle bytes would complete it with data that differs
@@ -1665,6 +1747,8 @@
     first_config.k3 = 8'd10;
     first_config.k4 = 8'd8;
     first_config.mirror = 1'b1;
+    first_config.lane_mirror = 4'b1100;
+    first_config.lane_blank = 4'b0010;
     start_run(first_config);
     start_traffic(9, STROBE_ASAP);
     wait_shots(3, 6000);
@@ -1691,13 +1775,13 @@
     ring_cycles(2);
 
     // a write in the first ring cycle after release
-    ring_write_across_release(0, 8'h5a);
+    ring_write_across_release(0, ADDRESS_GAIN, 8'h5a);
 
     // the command byte on the fourth edge after the pin rises is refused, on the fifth it is executed
     for (int offset = 2; offset <= 3; offset++) begin
       assert_ring_reset();
       ring_cycles(6);
-      ring_write_across_release(offset, 8'h21 + 8'(offset));
+      ring_write_across_release(offset, ADDRESS_GAIN, 8'h21 + 8'(offset));
     end
 
     // writes cut short by an idle cycle, each followed by a read, a write or a frame for another block
@@ -1723,6 +1807,17 @@
     register_write(8'h30, 8'h55);
     register_read(8'h30, value);
     register_read(8'h03, value);
+    register_write(ADDRESS_REVISION, 8'hfe);
+    check_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK, ADDRESS_REVISION}, '{8'h00, 8'h00, REVISION},
+                    "after a ring reset");
+
+    // per-lane registers across a release, refused in the first cycle and taken on the fifth edge,
+    // while the core keeps its own per-lane bits
+    for (int offset = 0; offset <= 3; offset += 3) begin
+      assert_ring_reset();
+      ring_cycles(6);
+      ring_write_across_release(offset, (offset == 0) ? ADDRESS_LANE_BLANK : ADDRESS_LANE_MIRROR, 8'hf5 + 8'(offset));
+    end
     wait_status_bit(STATUS_LOADED, 1'b1, 100);
 
     wait_shots(18, 12000);
@@ -1753,14 +1848,14 @@
 
     // the synchronizer takes its output from the pin, so only the two pipeline stages remain: a
     // command byte on the second edge after the pin rises is refused, on the third it is executed
-    ring_write_across_release(0, 8'h3a);
+    ring_write_across_release(0, ADDRESS_GAIN, 8'h3a);
     register_read(ADDRESS_GAIN, value);
     if (value !== 8'h00)
       fail($sformatf("capture mode: GAIN reads %02x after a write on the second ring edge after rst_ring_n rose, which must be refused",
                      value));
     assert_ring_reset();
     ring_cycles(6);
-    ring_write_across_release(1, 8'h5c);
+    ring_write_across_release(1, ADDRESS_GAIN, 8'h5c);
     register_read(ADDRESS_GAIN, value);
     if (value !== 8'h5c)
       fail($sformatf("capture mode: GAIN reads %02x after a write on the third ring edge after rst_ring_n rose, so the ring reset was not taken from the pin",
@@ -1870,10 +1965,16 @@
 
   task automatic run_commit();
     config_t c;
+    config_t old_config;
+    config_t new_config;
     logic [7:0] control;
     int commits;
     int gap;
+    int held_shot;
+    int frame;
     start_run(workload_config());
+    check_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK, ADDRESS_REVISION}, '{8'h00, 8'h00, REVISION},
+                    "after reset");
     start_traffic(16, STROBE_ASAP);
     commits = 0;
     while (shots_done < 26) begin
@@ -1882,6 +1983,8 @@
       c.blank = (commits % 2 == 1);
       if (commits == 1)
         c.base = 16'd0;
+      c.lane_mirror = 4'($urandom);
+      c.lane_blank = 4'($urandom) & 4'($urandom);
       write_config(c);
       if (commits % 2 == 1) begin
         // a second commit lands while the first transfer ends and must wait for it; its request
@@ -1894,6 +1997,7 @@
         if (control[1] !== 1'b1 || (gap == 1 && control[0] !== 1'b1))
           fail($sformatf("CONTROL reads %02x right behind two commits %0d idle ring cycles apart", control, gap));
         register_write(ADDRESS_LANE, {6'd0, c.blank, ~c.mirror});
+        register_write(ADDRESS_LANE_MIRROR, {4'd0, ~c.lane_mirror});
         ring_gap_fixed = -1;
       end
       commit();
@@ -1906,8 +2010,54 @@
         commit_busy_time(1 + commits % 3);
       end
     end
-    wait_shots(32, 20000);
-    check_all_correct(32);
+
+    // a commit of the per-lane bits alone while a frame is between its passes, whose pass B keeps the
+    // old bits while the next frame takes the new ones at its pass A
+    // strobes wait for complete shots, because the frames added here come late
+    strobe_mode = STROBE_IDLE;
+    old_config = held_model;
+    old_config.mirror = 1'b0;
+    old_config.blank = 1'b0;
+    old_config.lane_mirror = 4'b0110;
+    old_config.lane_blank = 4'b0000;
+    write_lane_bits(old_config);
+    commit();
+
+    // holding the strobe of shot 2f - 1 leaves frame f with its pass A in the lanes and its pass B
+    // waiting for that shot's pair
+    held_shot = shots_taken + 1 + shots_taken % 2;
+    frame = (held_shot + 1) / 2;
+    if (frames_limit < frame + 2)
+      frames_limit = frame + 2;
+    wait_shots_taken(held_shot);
+    strobe_mode = STROBE_NONE;
+    while (shots_done != held_shot)
+      core_cycles(1);
+
+    // the held frame's pass A starts once its tile and map are in, and is given time to pass the lane
+    // inputs
+    while (frames.size() <= frame || frames[frame].tile_last_edge < 0 || frames[frame].map_last_edge < 0)
+      core_cycles(1);
+    while (core_edge < frames[frame].tile_last_edge + 600 || core_edge < frames[frame].map_last_edge + 600)
+      core_cycles(1);
+    if (shot_ready !== 1'b1)
+      fail($sformatf("shot_ready low with shot %0d held back", held_shot));
+    new_config = old_config;
+    new_config.lane_mirror = 4'b1001;
+    new_config.lane_blank = 4'b0101;
+    write_lane_bits(new_config);
+    commit();
+    pin_lane_config(frame, old_config);
+    pin_lane_config(frame + 1, new_config);
+    strobe_mode = STROBE_IDLE;
+
+    // read-back of the new registers
+    write_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK, ADDRESS_REVISION}, '{8'hff, 8'ha5, 8'h00});
+    check_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK, ADDRESS_REVISION}, '{8'h0f, 8'h05, REVISION},
+                    "after writes of ff, a5 and 00");
+
+    wait_shots(2 * frames_limit, 20000);
+    check_all_correct(2 * frames_limit);
     $display("commit: %0d commits, %0d configurations seen in the output", commits, configs_seen.size());
     if (configs_seen.size() < 3)
       fail($sformatf("only %0d configurations seen in the output over %0d commits", configs_seen.size(), commits));
@@ -1916,6 +2066,9 @@
 
   task automatic run_edges();
     config_t c;
+    logic [1:0] all_lanes [8];
+    logic [3:0] mirrored [8];
+    logic [3:0] blanked [8];
     density_style = "edges";
     c.k0 = 8'd90;
     c.k1 = 8'd50;
@@ -1927,10 +2080,36 @@
     c.gain = 8'd255;
     c.mirror = 1'b1;
     c.blank = 1'b0;
+    c.lane_mirror = 4'd0;
+    c.lane_blank = 4'd0;
+
+    // lane bits of frames 1 to 8 ({blank, mirror} of LANE), with each lane mirrored alone and blanked
+    // alone, then the per-lane bits under the all-lane ones
+    all_lanes = '{2'b00, 2'b00, 2'b00, 2'b00, 2'b01, 2'b01, 2'b01, 2'b10};
+    mirrored = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b1111, 4'b0011};
+    blanked = '{4'b0100, 4'b1000, 4'b0001, 4'b0010, 4'b1000, 4'b0001, 4'b0000, 4'b0101};
     start_run(c);
-    start_traffic(8, STROBE_ASAP);
-    wait_shots(16, 20000);
-    check_all_correct(16);
+    pin_lane_config(0, c);
+    start_traffic(9, STROBE_NONE);
+
+    // a frame's bits are committed while the strobe of the previous frame's pass A is held back, so
+    // that pass is complete in the lanes and this frame cannot start
+    for (int index = 1; index <= 8; index++) begin
+      {c.blank, c.mirror} = all_lanes[index - 1];
+      c.lane_mirror = mirrored[index - 1];
+      c.lane_blank = blanked[index - 1];
+      write_lane_bits(c);
+      while (shots_done != 2 * index - 2 || shot_ready !== 1'b1)
+        core_cycles(1);
+      commit();
+      pin_lane_config(index, c);
+      strobe_mode = STROBE_ASAP;
+      wait_shots_taken(2 * index);
+      strobe_mode = STROBE_NONE;
+    end
+    strobe_mode = STROBE_ASAP;
+    wait_shots(18, 20000);
+    check_all_correct(18);
     check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after the edge frames");
   endtask
 
