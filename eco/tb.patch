diff -ru a/dss_tb.sv b/dss_tb.sv
--- a/dss_tb.sv	2026-12-23 08:44:27.428773590 +0000
+++ b/dss_tb.sv	2026-12-23 08:44:34.476959868 +0000
@@ -12,6 +12,7 @@
   localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
   localparam logic [7:0] ADDRESS_STATUS = 8'h02;
   localparam logic [7:0] ADDRESS_REVISION = 8'h03;
+  localparam logic [7:0] ADDRESS_RING_CUTS = 8'h04;
   localparam logic [7:0] ADDRESS_KERNEL0 = 8'h10;
   localparam logic [7:0] ADDRESS_NUM_LO = 8'h18;
   localparam logic [7:0] ADDRESS_NUM_HI = 8'h19;
@@ -22,7 +23,7 @@
   localparam logic [7:0] ADDRESS_LANE_MIRROR = 8'h21;
   localparam logic [7:0] ADDRESS_LANE_BLANK = 8'h22;
   localparam logic [7:0] BLOCK_ID = 8'hd5;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   localparam int STATUS_UNDERRUN = 0;
   localparam int STATUS_STROBE_LOST = 1;
@@ -297,12 +298,14 @@
   config_t held_model;
   bit      committed_model;
   config_epoch_t epochs [$];
+  ring_cut_counter ring_cuts_model = new();
 
   function automatic logic [7:0] live_register(logic [7:0] address, output bit known);
     known = 1'b1;
     case (address)
       ADDRESS_ID:          return BLOCK_ID;
       ADDRESS_REVISION:    return REVISION;
+      ADDRESS_RING_CUTS:   return ring_cuts_model.value();
       ADDRESS_KERNEL0 + 0: return live_model.k0;
       ADDRESS_KERNEL0 + 1: return live_model.k1;
       ADDRESS_KERNEL0 + 2: return live_model.k2;
@@ -343,6 +346,7 @@
       end
       ADDRESS_LANE_MIRROR: live_model.lane_mirror = value[3:0];
       ADDRESS_LANE_BLANK:  live_model.lane_blank = value[3:0];
+      ADDRESS_RING_CUTS:   ring_cuts_model.clear();
       default: ;
     endcase
   endfunction
@@ -367,6 +371,7 @@
   bit          ring_idle_fixed = 1'b0;
   int          ring_cut_length [$];
   longint      ring_cut_edge [$];
+  int          ring_cuts_sent = 0;
   logic [7:0]  ring_received [4];
   int          ring_received_count = 0;
   longint      ring_received_edge = 0;
@@ -433,6 +438,10 @@
         write_live_register(sent.address, sent.data);
       end else begin
         value = live_register(sent.address, known);
+
+        // the count may still move in the edges in which a ring reset takes hold
+        if (sent.address == ADDRESS_RING_CUTS && execution != 0)
+          known = 1'b0;
         if (known && seen.data !== value)
           fail($sformatf("%s: read %02x, expected %02x", text, seen.data, value));
         if (sent.address == ADDRESS_CONTROL && seen.data[7:2] !== 6'd0)
@@ -451,6 +460,11 @@
   endtask
 
   always @(negedge clk_ring) begin
+    // the edge just past, as the cut frame count saw it; the domain is in reset from the edge after the
+    // pin falls to the one that refuses a command byte after it rises
+    ring_cuts_model.ring_edge(ring_in_valid === 1'b1,
+                              ring_reset_low || ring_edge <= ring_reset_release_edge + ring_reset_latency);
+
     if (ring_reset_request) begin
       ring_reset_request = 1'b0;
       rst_ring_n = 1'b0;
@@ -545,6 +559,7 @@
       end else begin
         ring_cut_length.push_back(ring_current_length);
         ring_cut_edge.push_back(ring_edge);
+        ring_cuts_sent++;
       end
       ring_in_valid = 1'b1;
       ring_in_data = ring_current.hop;
@@ -2215,6 +2230,254 @@
     check_status(sticky_expected(0, 1, 1, 0), sticky_mask(), "after framing errors");
   endtask
 
+  // cut frames
+  function automatic void ring_post_cut_frame(logic [7:0] hop, int length, int idle_count);
+    ring_post_cut({hop, ring_command(1'($urandom)), 8'($urandom), 8'($urandom)}, length, idle_count, $urandom);
+  endfunction
+
+  task automatic check_ring_cuts(int expected, string when);
+    logic [7:0] value;
+    register_read(ADDRESS_RING_CUTS, value);
+    if (value !== 8'(expected))
+      fail($sformatf("RING_CUTS reads %02x %s, expected %02x", value, when, expected));
+    if (ring_cuts_model.count != 4'(expected))
+      fail($sformatf("the model counts %0d cut frames %s, the run expects %0d", ring_cuts_model.count, when,
+                     expected));
+  endtask
+
+  // reads posted in order, each executed, with its data checked
+  task automatic check_first_reads(int ids [$], logic [7:0] addresses [$], logic [7:0] expected [$], string when);
+    ring_frame_t response;
+    foreach (ids[k]) begin
+      ring_wait(ids[k], response);
+      if (response.command[7:6] !== 2'b10)
+        fail($sformatf("read %0d of register %02x %s came out as %08x, not done", k, addresses[k], when, response));
+      else if (response.data !== expected[k])
+        fail($sformatf("register %02x reads %02x in read %0d %s, expected %02x", addresses[k], response.data, k,
+                       when, expected[k]));
+    end
+  endtask
+
+  function automatic void post_reads(logic [7:0] addresses [$], ref int ids [$]);
+    ids.delete();
+    foreach (addresses[k])
+      ids.push_back(ring_post({8'd0, ring_command(1'b0), addresses[k], 8'h00}));
+  endfunction
+
+  // release the ring reset with reads waiting, the first with its command byte on the first edge after
+  // the ring domain leaves reset
+  task automatic ring_reads_across_release(logic [7:0] addresses [$], logic [7:0] expected [$], string when);
+    int ids [$];
+    ring_send_hold = 1'b1;
+    ring_release_send_offset = 3;
+    post_reads(addresses, ids);
+    release_ring_reset();
+    check_first_reads(ids, addresses, expected, when);
+  endtask
+
+  // lone valid pulses every other ring cycle, with the ring reset released among them after a given
+  // number of pulses; on_pulse puts the pin's rise just before a pulse's edge, otherwise just before an
+  // idle one. The domain leaves reset on the fourth edge after the pin rises, so a pulse counts when the
+  // cycle after it (its command byte's) is the fifth edge or later
+  task automatic ring_pulses_across_release(int leading, int trailing, bit on_pulse, output int counted);
+    int first;
+    int remaining;
+    string place;
+    first = ring_cuts_sent;
+    for (int k = 0; k < leading + trailing; k++)
+      ring_post_cut({8'($urandom), 8'($urandom), 16'($urandom)}, 1, 1, $urandom);
+    wait (ring_cuts_sent >= first + leading);
+    do
+      @(posedge clk_ring);
+    while (ring_gap != (on_pulse ? 0 : 1));
+    remaining = ring_send_queue.size();
+    release_ring_reset();
+    counted = on_pulse ? remaining - 2 : remaining - 1;
+    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
+    place = on_pulse ? "just before" : "one cycle before";
+    $display("ring reset released %s a lone valid pulse, %0d pulses after the pin rose, %0d of them cuts",
+             place, remaining, counted);
+  endtask
+
+  // follows run_framing in its run, on the state that it leaves, because the bench has no room for a
+  // run of its own; that run sends no cut frame
+  task automatic ring_cuts_counting();
+    ring_frame_t response;
+    logic [7:0] hops [$];
+    logic [7:0] neighbours [$];
+    logic [7:0] value;
+    int count;
+    int id;
+    check_registers('{ADDRESS_REVISION}, '{REVISION}, "before the first cut frame");
+    check_ring_cuts(0, "before the first cut frame");
+
+    // frames for this block cut after one, two and three bytes
+    count = 0;
+    for (int length = 1; length <= 3; length++) begin
+      ring_post_cut_frame(8'd0, length, 4 - length);
+      count++;
+      check_ring_cuts(count, $sformatf("after a frame cut after %0d bytes", length));
+    end
+
+    // whole frames are not counted, a write of 0x04 for another block among them
+    register_write(ADDRESS_GAIN, 8'h3c);
+    ring_access(8'd1, 1'b1, ADDRESS_RING_CUTS, 8'h00, response);
+    ring_access(8'd6, 1'b0, ADDRESS_RING_CUTS, 8'h00, response);
+    register_read(ADDRESS_ID, value);
+    check_ring_cuts(count, "after whole frames");
+
+    // frames for other blocks, cut after each length, back to back
+    hops = '{8'd1, 8'd2, 8'd3, 8'd7, 8'h80, 8'hff};
+    foreach (hops[k]) begin
+      ring_post_cut_frame(hops[k], 1 + k % 3, 1);
+      count++;
+    end
+    check_ring_cuts(count, "after frames for other blocks cut short");
+
+    // a write of 0x04 cut before its data byte, whose idle byte would complete it, counts and clears nothing
+    ring_post_cut({8'd0, ring_command(1'b1), ADDRESS_RING_CUTS, 8'h00}, 3, 1, 32'h0);
+    count++;
+    check_ring_cuts(count, "after a write of RING_CUTS cut before its data byte");
+
+    // saturation at 15
+    while (count < 14) begin
+      ring_post_cut_frame(8'($urandom_range(3, 0)), $urandom_range(3, 1), 1);
+      count++;
+    end
+    check_ring_cuts(14, "after 14 cut frames");
+    ring_post_cut_frame(8'd0, 2, 1);
+    check_ring_cuts(15, "after 15 cut frames");
+    ring_post_cut_frame(8'd0, 1, 1);
+    check_ring_cuts(15, "after 16 cut frames");
+    repeat (7)
+      ring_post_cut_frame(8'($urandom_range(2, 0)), $urandom_range(3, 1), 1);
+    check_ring_cuts(15, "after 23 cut frames");
+
+    // a write of any value clears the count, and counting goes on after it
+    register_write(ADDRESS_RING_CUTS, 8'ha5);
+    check_ring_cuts(0, "after a write of a5");
+    ring_post_cut_frame(8'd0, 1, 1);
+    ring_post_cut_frame(8'd4, 3, 2);
+    check_ring_cuts(2, "after two cut frames behind the clear");
+
+    // cut frames right before and right after a clearing write
+    ring_post_cut_frame(8'd0, 2, 1);
+    id = ring_post({8'd0, ring_command(1'b1), ADDRESS_RING_CUTS, 8'h00});
+    ring_post_cut_frame(8'd0, 3, 1);
+    ring_wait(id, response);
+    if (response.command[7:6] !== 2'b10)
+      fail($sformatf("write of 00 to RING_CUTS came out as %08x, not done", response));
+    check_ring_cuts(1, "with a cut frame on either side of a write of 00");
+    register_write(ADDRESS_RING_CUTS, 8'hff);
+    check_ring_cuts(0, "after a write of ff");
+
+    // addresses one bit away from 0x04 neither clear the count nor read it
+    repeat (3)
+      ring_post_cut_frame(8'd0, $urandom_range(3, 1), 1);
+    neighbours = '{8'h05, 8'h06, 8'h00, 8'h0c, 8'h14, 8'h24, 8'h44, 8'h84};
+    foreach (neighbours[k]) begin
+      register_write(neighbours[k], 8'h5a ^ 8'(k));
+      register_read(neighbours[k], value);
+    end
+    check_ring_cuts(3, "after writes to addresses next to 0x04");
+
+    // random traffic, with every read of 0x04 judged against the model
+    repeat (80) begin
+      case ($urandom_range(7, 0))
+        0, 1, 2: ring_post_cut_frame(8'($urandom_range(2, 0)), $urandom_range(3, 1), $urandom_range(3, 1));
+        3:       void'(ring_post({8'($urandom_range(1, 0)), ring_command(1'b1), ADDRESS_RING_CUTS, 8'($urandom)}));
+        4, 5:    void'(ring_post({8'd0, ring_command(1'b0), ADDRESS_RING_CUTS, 8'($urandom)}));
+        default: void'(ring_post({8'($urandom_range(255, 1)), ring_command(1'($urandom)), 8'($urandom), 8'($urandom)}));
+      endcase
+    end
+    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
+    ring_cycles(4);
+    check_ring_cuts(int'(ring_cuts_model.count), "after random traffic");
+  endtask
+
+  // follows run_ring_reset in its run, from the reset after scan and the commit that it ends with; the
+  // traffic goes on with ten more frames on that configuration
+  task automatic ring_cuts_resets();
+    int ids [$];
+    int count;
+    int counted;
+    int first;
+    check_registers('{ADDRESS_REVISION}, '{REVISION}, "after the ring reset run");
+    check_ring_cuts(0, "after the ring reset run");
+    start_traffic(frames_limit + 10, STROBE_ASAP);
+    wait_shots(shots_done + 2, 6000);
+
+    // core reset alone in mid-shot: the count stays, and counting goes on through it
+    for (int cut = 0; cut < 6; cut++)
+      ring_post_cut_frame(8'(cut % 3), 1 + cut % 3, 1);
+    check_ring_cuts(6, "before the core reset");
+    wait (streaming_number >= 0 && lane_word[0] > 100);
+    assert_core_reset();
+    check_ring_cuts(6, "during the core reset");
+    ring_post_cut_frame(8'd0, 3, 1);
+    ring_post_cut_frame(8'd2, 1, 2);
+    check_ring_cuts(8, "after cut frames during the core reset");
+    core_cycles(20);
+
+    // reads in the first ring frames after the core leaves reset
+    frames_limit = 8;
+    ring_send_hold = 1'b1;
+    post_reads('{ADDRESS_RING_CUTS, ADDRESS_REVISION}, ids);
+    release_core_reset();
+    core_cycles(5);
+    ring_send_hold = 1'b0;
+    check_first_reads(ids, '{ADDRESS_RING_CUTS, ADDRESS_REVISION}, '{8'h08, REVISION}, "after the core reset");
+    wait_status_bit(STATUS_LOADED, 1'b1, 100);
+    wait_shots(2, 8000);
+
+    // ring reset alone in mid-traffic, asserted among cut frames and reads for this block and others
+    first = ring_cuts_sent;
+    for (int k = 0; k < 18; k++)
+      case (k % 3)
+        0: ring_post_cut_frame(8'(k % 4), 1 + k % 3, 1 + k % 2);
+        1: void'(ring_post({8'd0, ring_command(1'b0), (k % 2 == 0) ? ADDRESS_RING_CUTS : ADDRESS_REVISION, 8'h00}));
+        default: ring_post_cut_frame(8'($urandom_range(255, 1)), 3, 1);
+      endcase
+    wait (ring_cuts_sent >= first + 3);
+    ring_reset_request = 1'b1;
+    wait (!ring_reset_request);
+    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
+    for (int k = 0; k < 5; k++)
+      ring_post_cut_frame(8'(k), 1 + k % 3, 1);
+    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
+    ring_cycles(3);
+    ring_reads_across_release('{ADDRESS_RING_CUTS, ADDRESS_REVISION}, '{8'h00, REVISION}, "after a ring reset");
+    count = 0;
+    for (int k = 0; k < 3; k++) begin
+      ring_post_cut_frame(8'(k), 3 - k, 1);
+      count++;
+    end
+    check_ring_cuts(count, "after three cut frames behind a ring reset");
+
+    // again, with REVISION read first and cut frames only while the reset is held
+    assert_ring_reset();
+    for (int k = 0; k < 4; k++)
+      ring_post_cut_frame(8'd0, 1 + k % 3, 1);
+    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
+    ring_cycles(2);
+    ring_reads_across_release('{ADDRESS_REVISION, ADDRESS_RING_CUTS}, '{REVISION, 8'h00}, "after a second ring reset");
+
+    // lone valid pulses through the release of the ring reset are counted once the domain is out of
+    // reset, which software clears with a write of 0x04
+    for (int alignment = 0; alignment < 2; alignment++) begin
+      assert_ring_reset();
+      ring_pulses_across_release(6, 7, alignment == 0, counted);
+      check_ring_cuts(counted, "after lone valid pulses through the release of a ring reset");
+      register_write(ADDRESS_RING_CUTS, 8'($urandom));
+      check_ring_cuts(0, "after the write that software makes after a ring reset");
+    end
+
+    wait_status_bit(STATUS_LOADED, 1'b1, 100);
+    wait_shots(16, 20000);
+    check_all_correct(16);
+    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after the resets");
+  endtask
+
   initial begin
     rst_core_n = 1'b0;
     rst_ring_n = 1'b0;
@@ -2239,7 +2502,10 @@
     case (test_name)
       "workload":      run_workload();
       "core_reset":    run_core_reset();
-      "ring_reset":    run_ring_reset();
+      "ring_reset": begin
+        run_ring_reset();
+        ring_cuts_resets();
+      end
       "underrun":      run_underrun();
       "strobe256":     run_strobe256();
       "slow_strobe":   run_slow_strobe();
@@ -2248,7 +2514,10 @@
       "edges":         run_edges();
       "double_strobe": run_double_strobe();
       "reload":        run_reload();
-      "framing":       run_framing();
+      "framing": begin
+        run_framing();
+        ring_cuts_counting();
+      end
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(20);
