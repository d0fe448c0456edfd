diff -ruN a/tb/asfs_tb_pkg.sv b/tb/asfs_tb_pkg.sv
--- a/tb/asfs_tb_pkg.sv
+++ b/tb/asfs_tb_pkg.sv
@@ -178,6 +178,7 @@
     bit open_turn[SHARDS][AGGREGATES];
     int rounds_owed[SHARDS][AGGREGATES];
     int current[SHARDS][4];
+    int turns_granted[SHARDS][AGGREGATES];
     slot_t pipe[SHARDS][16];
     bit pipe_valid[SHARDS][16];
     ring_access pipe_access[SHARDS][16];
@@ -237,6 +238,9 @@
       tick_offset = 256;
       rate_block_start = -1;
       config_hits = 0;
+      foreach (turns_granted[s, a]) begin
+        turns_granted[s][a] = 0;
+      end
       active = 0;
       first_ready = -1;
       for (int s = 0; s < SHARDS; s++) begin
@@ -621,6 +625,9 @@
       pipe[s][index].word = make_grant(channel, global_aggregate, flow, length, ST_GRANT, int'(errors != 0));
       eoc_known_clear_flow = flow;
       eoc_known_clear = a;
+      if (pipe[s][index].new_turn) begin
+        turns_granted[s][a]++;
+      end
       tokens[s][a] = wrap_signed(refilled - longint'(length), 24);
       last_time[s][a] = now;
       if (known_l && known_c) begin
diff -ruN a/tb/brocket_asfs_tb.sv b/tb/brocket_asfs_tb.sv
--- a/tb/brocket_asfs_tb.sv
+++ b/tb/brocket_asfs_tb.sv
@@ -1063,7 +1063,8 @@
       case (run)
         "four_streams": timeout_us = 10.0;
         "backpressure", "workload": timeout_us = 20.0;
-        "drr", "forwarding", "ref_reset": timeout_us = 30.0;
+        "forwarding", "ref_reset": timeout_us = 30.0;
+        "drr": timeout_us = 140.0;
         "rate", "ring_reset", "consecutive", "core_reset": timeout_us = 40.0;
         default: timeout_us = 60.0;
       endcase
diff -ruN a/tb/brocket_asfs_tests.svh b/tb/brocket_asfs_tests.svh
--- a/tb/brocket_asfs_tests.svh
+++ b/tb/brocket_asfs_tests.svh
@@ -836,6 +836,83 @@
     refill_near_burst(4, GROUP_SIZE + 4);
   endtask
 
+  // Byte shares of one group with its requests every fourth cycle. Two
+  // aggregates each of 64, 700 and 1,500-byte packets keep both flows
+  // backlogged under the default quantum, and the buffer manager answers
+  // every grant. The least share of the group's mean bytes, once every
+  // aggregate has been granted 100 turns, is the figure byte_share_min_pct.
+  // The 64-byte aggregates often have both heads in flight while their turn
+  // is open, so the pointer passes them in that state many times.
+  localparam int SHARE_TURNS = 100;
+
+  task automatic byte_shares();
+    int s;
+    int g;
+    int lengths [3];
+    int members [6];
+    longint start_bytes [6];
+    longint bytes [6];
+    int start_turns [6];
+    int turns [6];
+    longint total;
+    int least;
+    int fewest;
+    int at;
+    int sent;
+    int first;
+    s = 1;
+    g = 0;
+    lengths = '{64, 700, 1500};
+    for (int k = 0; k < 6; k++) begin
+      members[k] = g * GROUP_SIZE + 16 * k;
+      backlog(s, members[k], 4000, lengths[k % 3]);
+    end
+    wait_updates(400);
+    for (int k = 0; k < 6; k++) begin
+      start_bytes[k] = bm_bytes[flow_index(s, members[k], 0)] + bm_bytes[flow_index(s, members[k], 1)];
+      start_turns[k] = model.turns_granted[s][members[k]];
+    end
+
+    first = cycle;
+    at = cycle + 2;
+    sent = 0;
+    do begin
+      while (request_queue[1].size() < 16) begin
+        send(1, channel_of(s, g, sent % 8), at);
+        at += 4;
+        sent++;
+      end
+      wait_core(16);
+      fewest = SHARE_TURNS;
+      for (int k = 0; k < 6; k++) begin
+        turns[k] = model.turns_granted[s][members[k]] - start_turns[k];
+        if (turns[k] < fewest) begin
+          fewest = turns[k];
+        end
+      end
+    end while (fewest < SHARE_TURNS && cycle - first < 120000);
+    drain(400);
+
+    total = 0;
+    for (int k = 0; k < 6; k++) begin
+      bytes[k] = bm_bytes[flow_index(s, members[k], 0)] + bm_bytes[flow_index(s, members[k], 1)] - start_bytes[k];
+      total += bytes[k];
+    end
+    least = 1000;
+    for (int k = 0; k < 6; k++) begin
+      int share;
+      share = int'((600 * bytes[k]) / total);
+      $display("byte share: aggregate %0d.%0d, %0d-byte packets, %0d turns, %0d bytes, %0d%% of the mean",
+               s, members[k], lengths[k % 3], turns[k], bytes[k], share);
+      if (share < least) begin
+        least = share;
+      end
+    end
+    $display("byte share: %0d requests every 4 cycles over %0d cycles, %0d bytes", sent, cycle - first, total);
+    $display("FIGURE byte_share_min_pct %0d", least);
+    expect_true(fewest >= SHARE_TURNS, $sformatf("byte share: an aggregate was granted only %0d turns", fewest));
+  endtask
+
   task automatic test_drr();
     int s;
     int x;
@@ -845,6 +922,7 @@
     int worst;
     int x_grants;
     longint unsigned value;
+    byte_shares();
     owed_round_cases();
     s = 3;
     for (int g = 1; g < 4; g++) begin
