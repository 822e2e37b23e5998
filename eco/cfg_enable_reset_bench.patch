diff --git a/design.json b/design.json
index 18211f7..21650fa 100644
--- a/design.json
+++ b/design.json
@@ -52,7 +52,8 @@
       "+test=r4",
       "+test=stall",
       "+test=random +seed=1505",
-      "+test=random +seed=9226"
+      "+test=random +seed=9226",
+      "+test=cfg_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/chalet_zc_tb.sv b/tb/chalet_zc_tb.sv
index 02762ba..8ce8186 100644
--- a/tb/chalet_zc_tb.sv
+++ b/tb/chalet_zc_tb.sv
@@ -82,6 +82,12 @@ module chalet_zc_tb;
   localparam logic [7:0] TAG_STALL  = 8'd4;
   localparam logic [7:0] TAG_PAIR   = 8'd5;
   localparam logic [7:0] TAG_LEVEL  = 8'd6;
+  localparam logic [7:0] TAG_EXPECT_RAW        = 8'd7;
+  localparam logic [7:0] TAG_EXPECT_COMPRESSED = 8'd8;
+  localparam int         TAG_COUNT  = 16;
+
+  localparam logic       RESET_ENABLE      = 1'b0;
+  localparam logic [1:0] RESET_MAX_SECTORS = 2'd3;
 
   localparam int READY_HIGH   = 0;
   localparam int READY_LOW    = 1;
@@ -110,6 +116,8 @@ module chalet_zc_tb;
   bit          checking;
   logic [3:0]  reset_history;   // rst_n at the last four edges, newest in bit 0
   int          reset_edges;
+  int          release_cycle_seen;  // first edge with the spine out of reset
+  int          first_accept [4];    // first beat taken after it
 
   // DRIVER STATE
   beat_t       send_q [4][$];
@@ -140,7 +148,7 @@ module chalet_zc_tb;
   tile_t       expected [4][$];
   int          next_sector [4];
   logic [767:0] received [4];
-  int          done_at [32][$];
+  int          done_at [4*TAG_COUNT][$];
   bit          hold_pending;
   logic [3:0]  hold_valid;
   logic [1023:0] hold_data;
@@ -160,7 +168,7 @@ module chalet_zc_tb;
   int          tiles_lost_to_reset;
   int          resets_seen;
   int          size_seen [4];
-  int          latency_max [8];
+  int          latency_max [TAG_COUNT];
   int          latency_all_max;
   int          ready_low_cycles;
   int          bus_ready_cycles;
@@ -518,11 +526,11 @@ module chalet_zc_tb;
     end
   end
 
-  task automatic tile_beats(int s, int sectors, output beat_t beats [4]);
+  task automatic tile_beats(int s, int sectors, output beat_t beats [4], input logic [7:0] tag = TAG_NONE);
     request_param = sectors;
     tile_request = 1;
     wait (!tile_request);
-    make_beats(s, request_samples, TAG_NONE, beats);
+    make_beats(s, request_samples, tag, beats);
     tiles_sent++;
   endtask
 
@@ -566,6 +574,50 @@ module chalet_zc_tb;
     send_q[s].push_back(config_beat(enable, max_sectors, last));
   endfunction
 
+  // PACKET SOURCE
+  // Directed runs queue their packets through one process, for the same reason as the tiles above.
+  bit         packet_request;
+  int         packet_stream;     // -1 for every stream
+  logic       packet_enable;
+  logic [1:0] packet_max;
+  logic       packet_last;
+  bit         packet_first;      // ahead of what the stream still holds
+
+  initial begin
+    packet_request = 0;
+    forever begin
+      wait (packet_request);
+      for (int s = 0; s < 4; s++)
+        if (packet_stream < 0 || packet_stream == s) begin
+          if (packet_first)
+            send_q[s].push_front(config_beat(packet_enable, packet_max, packet_last));
+          else
+            send_q[s].push_back(config_beat(packet_enable, packet_max, packet_last));
+        end
+      packet_request = 0;
+    end
+  end
+
+  task automatic queue_packet(int s, logic enable, logic [1:0] max_sectors, logic last = 1'b1, bit first = 0);
+    packet_stream = s;
+    packet_enable = enable;
+    packet_max = max_sectors;
+    packet_last = last;
+    packet_first = first;
+    packet_request = 1;
+    wait (!packet_request);
+  endtask
+
+  task automatic configure_all();
+    queue_packet(-1, 1'b1, 2'd3);
+  endtask
+
+  // The packet goes ahead of whatever the stream still holds, so the rest of a cut tile follows it and is
+  // dropped as a short frame as before.
+  task automatic reconfigure_all();
+    queue_packet(-1, 1'b1, 2'd3, 1'b1, 1);
+  endtask
+
   function automatic bit inputs_idle();
     for (int s = 0; s < 4; s++)
       if (send_q[s].size() != 0 || offering[s])
@@ -670,7 +722,7 @@ module chalet_zc_tb;
       else if ((received[s] >> length) != '0)
         fail($sformatf("stream %0d tile %h: padding after bit %0d is not zero", s, t.addr, length));
     end
-    done_at[(int'(t.tag) % 8) * 4 + s].push_back(cycle);
+    done_at[(int'(t.tag) % TAG_COUNT) * 4 + s].push_back(cycle);
     size_seen[t.size]++;
     tiles_checked++;
     expected[s].pop_front();
@@ -678,6 +730,17 @@ module chalet_zc_tb;
     received[s] = '0;
   endfunction
 
+  // Directed runs state the outcome of a tile themselves, so that a wrong reset value in the input model
+  // cannot hide one in the design.
+  function automatic void check_intent(int s, tile_t t, logic [1:0] size);
+    if (t.tag == TAG_EXPECT_RAW && (size != 2'd0 || !t.raw))
+      fail($sformatf("stream %0d tile %h: size code %0d (model %0d), the run expects it raw", s, t.addr, size,
+                     t.size));
+    if (t.tag == TAG_EXPECT_COMPRESSED && (size == 2'd0 || t.raw))
+      fail($sformatf("stream %0d tile %h: size code %0d (model %0d), the run expects it compressed", s, t.addr,
+                     size, t.size));
+  endfunction
+
   function automatic void check_lanes();
     int           previous;
     bit           gap;
@@ -735,10 +798,11 @@ module chalet_zc_tb;
         continue;
       if (next_sector[s] == 0) begin
         latency = cycle - int'(t.first_cycle);
-        if (latency > latency_max[int'(t.tag) % 8])
-          latency_max[int'(t.tag) % 8] = latency;
+        if (latency > latency_max[int'(t.tag) % TAG_COUNT])
+          latency_max[int'(t.tag) % TAG_COUNT] = latency;
         if (latency > latency_all_max)
           latency_all_max = latency;
+        check_intent(s, t, size);
       end
       if (next_sector[s] < 3)
         received[s][256*next_sector[s] +: 256] = data;
@@ -771,8 +835,8 @@ module chalet_zc_tb;
       next_sector[s] = 0;
       received[s] = '0;
       frame_length[s] = 0;
-      cfg_enable[s] = 1'b1;
-      cfg_max[s] = 2'd3;
+      cfg_enable[s] = RESET_ENABLE;
+      cfg_max[s] = RESET_MAX_SECTORS;
     end
   endfunction
 
@@ -806,14 +870,19 @@ module chalet_zc_tb;
     accepted = in_valid & in_ready;
     if (checking && !spine_reset)
       for (int s = 0; s < 4; s++)
-        if (accepted[s])
+        if (accepted[s]) begin
+          if (first_accept[s] < 0)
+            first_accept[s] = cycle;
           take_beat(s);
+        end
     for (int s = 0; s < 4; s++)
       if (checking && offering[s] && !in_ready[s])
         ready_low_cycles++;
 
     if (spine_reset) begin
       flush_model();
+      for (int s = 0; s < 4; s++)
+        first_accept[s] = -1;
       reset_edges++;
       if (reset_edges == 2)
         checking = 1;
@@ -822,6 +891,7 @@ module chalet_zc_tb;
       if (reset_edges >= 2)
         resets_seen++;
       reset_edges = 0;
+      release_cycle_seen = cycle;
     end
     reset_history = {reset_history[2:0], rst_n};
 
@@ -997,6 +1067,7 @@ module chalet_zc_tb;
     logic [63:0] mixed_seed [4];
     logic [63:0] stall_seed;
 
+    configure_all();
     send_tile(0, KIND_SIZED, 1, TAG_IDLE);
     drain();
 
@@ -1079,6 +1150,7 @@ module chalet_zc_tb;
   task automatic run_special();
     int sums [8] = '{0, 28, 29, 92, 93, 156, 157, 256};
     logic [1:0] limits [5] = '{2'd1, 2'd2, 2'd3, 2'd3, 2'd0};
+    configure_all();
     for (int s = 0; s < 4; s++) begin
       for (int k = 0; k < SPECIAL_KINDS; k++)
         send_tile(s, KIND_SPECIAL, (k + 5 * s) % SPECIAL_KINDS);
@@ -1182,11 +1254,13 @@ module chalet_zc_tb;
   endtask
 
   task automatic run_resume(int length);
+    configure_all();
     for (int s = 0; s < 4; s++)
       send_mixed(s, 30);
     stagger_start();
     step(37);
     pulse_reset(length);
+    reconfigure_all();
     wait_inputs();
     drain();
   endtask
@@ -1196,6 +1270,7 @@ module chalet_zc_tb;
     int    lengths [7] = '{1, 2, 3, 5, 6, 7, 9};
 
     // short and long frames
+    configure_all();
     for (int s = 0; s < 4; s++)
       for (int k = 0; k < 7; k++) begin
         send_frame(s, lengths[(k + s) % 7]);
@@ -1259,6 +1334,7 @@ module chalet_zc_tb;
     pulse_reset(1);
     step(2);
     pulse_reset(1);
+    reconfigure_all();
     drain();
 
     // reset during an east stall, released later and released at once
@@ -1267,6 +1343,7 @@ module chalet_zc_tb;
       send_mixed(s, 40);
     step(150);
     pulse_reset(1);
+    reconfigure_all();
     step(12);
     ready_mode = READY_HIGH;
     for (int s = 0; s < 4; s++)
@@ -1279,6 +1356,7 @@ module chalet_zc_tb;
     rst_n = 1'b0;
     step(4);
     rst_n = 1'b1;
+    reconfigure_all();
     ready_mode = READY_HIGH;
     drain();
 
@@ -1292,6 +1370,7 @@ module chalet_zc_tb;
       end
       step(50 + k);
       pulse_reset(1);
+      reconfigure_all();
       drain();
     end
 
@@ -1304,7 +1383,7 @@ module chalet_zc_tb;
     rst_n = 1'b1;
     hold_stream = 4'b0000;
     send_tile(0, KIND_SIZED, 2);
-    send_config(1, 1'b0, 2'd3);
+    send_config(1, 1'b1, 2'd3);
     send_tile(1, KIND_SIZED, 1);
     send_config(2, 1'b1, 2'd1);
     send_tile(2, KIND_SIZED, 2);
@@ -1325,6 +1404,7 @@ module chalet_zc_tb;
       if (rand_below(3) == 0)
         ready_mode = READY_LOW;
       pulse_reset(1 + rand_below(6));
+      reconfigure_all();
       step(rand_below(8));
       ready_mode = READY_RANDOM;
     end
@@ -1340,6 +1420,7 @@ module chalet_zc_tb;
 
   task automatic run_pair();
     real rate;
+    configure_all();
     for (int s = 0; s < 4; s++)
       for (int i = 0; i < MEASURE_SKIP + MEASURE_TILES + 4; i++)
         send_tile(s, KIND_PAIR, 0, TAG_PAIR);
@@ -1356,6 +1437,7 @@ module chalet_zc_tb;
     int release_cycle;
 
     // out_ready low from power-up until storage is full
+    configure_all();
     for (int s = 0; s < 4; s++)
       send_mixed(s, 120);
     quiet = 0;
@@ -1419,11 +1501,169 @@ module chalet_zc_tb;
     end
   endtask
 
+  // CONFIGURATION AFTER RESET
+  function automatic logic [7:0] outcome(logic enable, logic [1:0] max_sectors, int sectors);
+    return (enable && sectors <= int'(max_sectors)) ? TAG_EXPECT_COMPRESSED : TAG_EXPECT_RAW;
+  endfunction
+
+  function automatic void send_sizes(int s, logic enable, logic [1:0] max_sectors);
+    for (int n = 1; n <= 4; n++)
+      send_tile(s, KIND_SIZED, n, outcome(enable, max_sectors, n));
+  endfunction
+
+  task automatic run_cfg_raw();
+    // idle after the power-up reset, a one-cycle reset and a long one
+    for (int round = 0; round < 3; round++) begin
+      if (round == 1)
+        pulse_reset(1);
+      if (round == 2)
+        pulse_reset(12);
+      for (int s = 0; s < 4; s++) begin
+        send_sizes(s, 1'b0, 2'd3);
+        send_tile(s, KIND_SPECIAL, 0, TAG_EXPECT_RAW);
+        queue_packet(s, 1'b1, 2'd3, 1'b0);
+        send_tile(s, KIND_SIZED, 1, TAG_EXPECT_RAW);
+        queue_packet(s, 1'b1, 2'd3);
+        send_sizes(s, 1'b1, 2'd3);
+      end
+      drain();
+    end
+
+    // reset in mid-traffic with compression on
+    for (int s = 0; s < 4; s++)
+      send_mixed(s, 30);
+    stagger_start();
+    step(40);
+    pulse_reset(1);
+    for (int s = 0; s < 4; s++) begin
+      send_sizes(s, 1'b0, 2'd3);
+      queue_packet(s, 1'b1, 2'd2);
+      send_sizes(s, 1'b1, 2'd2);
+    end
+    drain();
+
+    // reset during an east stall
+    ready_mode = READY_LOW;
+    for (int s = 0; s < 4; s++)
+      send_mixed(s, 20);
+    step(100);
+    pulse_reset(2);
+    step(6);
+    ready_mode = READY_HIGH;
+    for (int s = 0; s < 4; s++) begin
+      send_sizes(s, 1'b0, 2'd3);
+      queue_packet(s, 1'b1, 2'd1);
+      send_sizes(s, 1'b1, 2'd1);
+    end
+    drain();
+  endtask
+
+  // Each stream offers its first beat during the reset, so it is taken in the first cycle that the spine
+  // is out of reset. Half the streams start with a packet, the other half with a tile.
+  task automatic run_cfg_first();
+    logic [1:0] limit;
+    for (int round = 0; round < 2; round++) begin
+      hold_stream = 4'b1111;
+      rst_n = 1'b0;
+      step();
+      for (int s = 0; s < 4; s++) begin
+        limit = 2'(1 + (s + round) % 3);
+        if ((s + round) % 2 == 0) begin
+          queue_packet(s, 1'b1, limit);
+          send_sizes(s, 1'b1, limit);
+        end
+        else begin
+          send_tile(s, KIND_SIZED, 1, TAG_EXPECT_RAW);
+          queue_packet(s, 1'b1, limit);
+          send_sizes(s, 1'b1, limit);
+        end
+      end
+      hold_stream = 4'b0000;
+      if (round != 0)
+        step(5);
+      rst_n = 1'b1;
+      drain();
+      for (int s = 0; s < 4; s++)
+        if (first_accept[s] != release_cycle_seen)
+          fail($sformatf("stream %0d: first beat after reset taken at cycle %0d, spine out of reset at %0d", s,
+                         first_accept[s], release_cycle_seen));
+    end
+  endtask
+
+  // A packet follows beat 'position' of a tile, the last position being after the tile, while it is still
+  // in the spine and engine. Every stream sees every position.
+  task automatic run_cfg_midtile();
+    beat_t beats [4];
+    int    position;
+    for (int round = 0; round < 4; round++) begin
+      pulse_reset(1 + round);
+      if (round == 3)
+        set_gaps(40);
+      for (int s = 0; s < 4; s++) begin
+        position = (s + round) % 4;
+
+        // the reset value holds for the whole tile
+        tile_beats(s, 1, beats, TAG_EXPECT_RAW);
+        for (int k = 0; k < 4; k++) begin
+          send_q[s].push_back(beats[k]);
+          if (k == position)
+            queue_packet(s, 1'b1, 2'd3);
+        end
+        send_tile(s, KIND_SIZED, 1, TAG_EXPECT_COMPRESSED);
+
+        // and a packet that disables keeps the tile compressed
+        tile_beats(s, 2, beats, TAG_EXPECT_COMPRESSED);
+        for (int k = 0; k < 4; k++) begin
+          send_q[s].push_back(beats[k]);
+          if (k == 3 - position)
+            queue_packet(s, 1'b0, 2'd3);
+        end
+        send_tile(s, KIND_SIZED, 2, TAG_EXPECT_RAW);
+      end
+      drain();
+    end
+    set_gaps(0);
+  endtask
+
+  // One stream per round gets no packet, only a configuration beat without in_last.
+  task automatic run_cfg_after();
+    logic       enables [5] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
+    logic [1:0] limits [5] = '{2'd1, 2'd2, 2'd3, 2'd0, 2'd3};
+    int         first;
+    int         second;
+    for (int round = 0; round < 4; round++) begin
+      pulse_reset(1);
+      for (int s = 0; s < 4; s++) begin
+        if (s == round) begin
+          queue_packet(s, 1'b1, 2'd3, 1'b0);
+          send_sizes(s, 1'b0, 2'd3);
+          send_tile(s, KIND_RANDOM, 0, TAG_EXPECT_RAW);
+          continue;
+        end
+        first = (s + 3 * round) % 5;
+        second = (first + 2) % 5;
+        queue_packet(s, enables[first], limits[first]);
+        send_sizes(s, enables[first], limits[first]);
+        queue_packet(s, enables[second], limits[second]);
+        send_sizes(s, enables[second], limits[second]);
+      end
+      drain();
+    end
+  endtask
+
+  task automatic run_cfg_reset();
+    run_cfg_raw();
+    run_cfg_first();
+    run_cfg_midtile();
+    run_cfg_after();
+  endtask
+
   // MAIN
   initial begin
     cycle = 0;
     errors = 0;
     reset_edges = 0;
+    release_cycle_seen = -1;
     tiles_sent = 0;
     frames_sent_bad = 0;
     tiles_accepted = 0;
@@ -1467,10 +1707,11 @@ module chalet_zc_tb;
       next_sector[s] = 0;
       received[s] = '0;
       frame_length[s] = 0;
-      cfg_enable[s] = 1'b1;
-      cfg_max[s] = 2'd3;
+      first_accept[s] = -1;
+      cfg_enable[s] = RESET_ENABLE;
+      cfg_max[s] = RESET_MAX_SECTORS;
     end
-    for (int t = 0; t < 8; t++)
+    for (int t = 0; t < TAG_COUNT; t++)
       latency_max[t] = 0;
     for (int k = 0; k < 4; k++)
       size_seen[k] = 0;
@@ -1490,6 +1731,7 @@ module chalet_zc_tb;
       "reset":    cycle_limit = 8000;
       "framing":  cycle_limit = 8000;
       "stall":    cycle_limit = 10000;
+      "cfg_reset": cycle_limit = 8000;
       default:    cycle_limit = 5000;
     endcase
 
@@ -1508,6 +1750,11 @@ module chalet_zc_tb;
       "reset":    run_reset();
       "r4":       run_pair();
       "stall":    run_stalls();
+      "cfg_raw":     run_cfg_raw();
+      "cfg_first":   run_cfg_first();
+      "cfg_midtile": run_cfg_midtile();
+      "cfg_after":   run_cfg_after();
+      "cfg_reset":   run_cfg_reset();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
