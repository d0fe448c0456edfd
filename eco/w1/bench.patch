Revised deficit round robin rule (review rows W1, D6 and G1 to G7), testbench model and cases, and the byte-share goal of signoff/brocket_asfs.toml. Written with git diff against commit ca85e81 and applied in order by eco/w1/apply.sh.

diff --git a/signoff/brocket_asfs.toml b/signoff/brocket_asfs.toml
index f5ed98b..a3be942 100644
--- a/signoff/brocket_asfs.toml
+++ b/signoff/brocket_asfs.toml
@@ -209,6 +209,12 @@ sources.VSS = [
 ]
 # end of bump feed points
 
+# least byte share of the drr run's six-aggregate group over the four request
+# spacings, against the smaller of the mean and what the heads carry
+[[goal]]
+figure = "bench_byte_share_min_pct"
+min = 95
+
 [[mode]]
 name = "func"
 sdc = ["flow/top/brocket_asfs.sdc"]
diff --git a/tb/asfs_tb_pkg.sv b/tb/asfs_tb_pkg.sv
index fa337b5..8f095b1 100644
--- a/tb/asfs_tb_pkg.sv
+++ b/tb/asfs_tb_pkg.sv
@@ -51,6 +51,16 @@ package asfs_tb_pkg;
     return int'(raw);
   endfunction
 
+  function automatic int sat16(int value);
+    if (value > 32767) begin
+      return 32767;
+    end
+    if (value < -32768) begin
+      return -32768;
+    end
+    return value;
+  endfunction
+
   function automatic int sat15(int value);
     if (value > 16383) begin
       return 16383;
@@ -178,8 +188,12 @@ package asfs_tb_pkg;
     int head_early[SHARDS][2][AGGREGATES];
     bit rate_blocked[SHARDS][AGGREGATES];
     bit open_turn[SHARDS][AGGREGATES];
-    int rounds_owed[SHARDS][AGGREGATES];
+    int rounds[SHARDS][AGGREGATES];
+    bit fresh[SHARDS][AGGREGATES];
+    bit empty[SHARDS][2][AGGREGATES];
     int current[SHARDS][4];
+    int resume_start[SHARDS][4];
+    longint pointer_travel[SHARDS][4];
     slot_t pipe[SHARDS][16];
     bit pipe_valid[SHARDS][16];
     ring_access pipe_access[SHARDS][16];
@@ -206,6 +220,12 @@ package asfs_tb_pkg;
     int first_ready;
     int tick_offset;
     int rate_block_start;
+    int tick_count;
+    int time_value;
+    int time_cycle;
+    int time_history[64];
+    int rate_block_count[SHARDS];
+    int rate_block_next;
     bit slot_valid[STREAMS];
     int slot_channel[STREAMS];
     int round_robin[SHARDS];
@@ -226,9 +246,12 @@ package asfs_tb_pkg;
     int eoc_open_clear;
     int eoc_current_group;
     int eoc_current;
-    int eoc_owed_clear_group;
-    int eoc_owed_add_aggregate;
-    int eoc_owed_add;
+    int eoc_resume_group;
+    int eoc_resume;
+    int eoc_circuits_group;
+    int eoc_circuits;
+    int eoc_settled;
+    int eoc_settled_rounds;
     int eoc_known_clear_flow;
     int eoc_known_clear;
     int eoc_rate_set;
@@ -344,7 +367,10 @@ package asfs_tb_pkg;
         head_early[s][1][a] = 0;
         rate_blocked[s][a] = 0;
         open_turn[s][a] = 0;
-        rounds_owed[s][a] = 0;
+        rounds[s][a] = 0;
+        fresh[s][a] = 0;
+        empty[s][0][a] = 1;
+        empty[s][1][a] = 1;
         lower_mask[s][a] = 0;
         lower_next_mask[s][a] = 0;
       end
@@ -353,6 +379,8 @@ package asfs_tb_pkg;
       end
       for (int g = 0; g < 4; g++) begin
         current[s][g] = g * GROUP_SIZE;
+        resume_start[s][g] = g * GROUP_SIZE;
+        pointer_travel[s][g] = 0;
       end
       // a pending inject bit takes the sweep's first write, row 0
       bad_token[s][0] = consume_inject(s, TB_TOKEN);
@@ -362,32 +390,71 @@ package asfs_tb_pkg;
       bad_config[s][0] = consume_inject(s, TB_CONFIG);
     endfunction
 
+    // tick_offset counts the core cycles from the reset to the first ready cycle
     function void sweep_done(int cycle);
       active = 1;
       first_ready = cycle;
+      tick_count = tick_offset % tick_period;
+      time_value = (tick_offset / tick_period) & 'hFFFF;
+      time_cycle = cycle;
+      rate_block_next = cycle;
       for (int s = 0; s < SHARDS; s++) begin
         sweep(s);
+        rate_block_count[s] = (rate_block_start < 0) ? 0 : rate_block_start % rate_block_period[s];
+      end
+    endfunction
+
+    // The tick and rate-block counts end in a cycle in which they are P - 1
+    // or more, so a write of P takes effect from the count as it stands.
+    function void advance_time(int cycle);
+      while (time_cycle <= cycle) begin
+        time_history[time_cycle & 63] = time_value;
+        if (tick_count >= tick_period - 1) begin
+          time_value = (time_value + 1) & 'hFFFF;
+          tick_count = 0;
+        end else begin
+          tick_count++;
+        end
+        time_cycle++;
       end
     endfunction
 
     function int now_of(int cycle);
-      return ((cycle - first_ready + tick_offset) / tick_period) & 'hFFFF;
+      if (first_ready < 0 || cycle < first_ready) begin
+        return 0;
+      end
+      advance_time(cycle);
+      return time_history[cycle & 63];
     endfunction
 
     // The count runs from 0 after a core reset; rate_block_start is its
     // value in the first ready cycle, -1 while it is not known.
     function bit rate_block_clear(int s, int cycle);
-      if (rate_block_start < 0) begin
+      bit clear;
+      if (rate_block_start < 0 || first_ready < 0 || cycle < first_ready) begin
         return 0;
       end
-      return ((cycle - first_ready + rate_block_start) % rate_block_period[s]) == rate_block_period[s] - 1;
+      clear = rate_block_count[s] >= rate_block_period[s] - 1;
+      rate_block_count[s] = clear ? 0 : rate_block_count[s] + 1;
+      rate_block_next = cycle + 1;
+      return clear;
     endfunction
 
-    // first cycle from `from` on at whose end the rate-blocked bits clear
+    // first cycle from `from` on at whose end the rate-blocked bits clear,
+    // with the period as it stands
     function int next_rate_clear(int s, int from);
       int count;
-      count = (from - first_ready + rate_block_start) % rate_block_period[s];
-      return from + rate_block_period[s] - 1 - count;
+      count = rate_block_count[s];
+      for (int n = rate_block_next; ; n++) begin
+        if (count >= rate_block_period[s] - 1) begin
+          if (n >= from) begin
+            return n;
+          end
+          count = 0;
+        end else begin
+          count++;
+        end
+      end
     endfunction
 
     function bit consume_inject(int s, int which);
@@ -456,15 +523,18 @@ package asfs_tb_pkg;
       int offset;
       int chosen;
       int mode;
+      int circuits;
+      int resume_offset;
       group = pipe[s][index].group;
       base = group * GROUP_SIZE;
       offset = current[s][group] - base;
+      resume_offset = resume_start[s][group] - base;
       chosen = -1;
       mode = 0;
       for (int i = 0; i < GROUP_SIZE; i++) begin
         int a;
-        a = base + (offset + i) % GROUP_SIZE;
-        if (open_turn[s][a] && rounds_owed[s][a] == 0 && heads_free(s, pipe[s][index].dispatch, a)) begin
+        a = base + (resume_offset + i) % GROUP_SIZE;
+        if (open_turn[s][a] && rounds[s][a] <= 0 && heads_free(s, pipe[s][index].dispatch, a)) begin
           chosen = a;
           mode = 1;
           break;
@@ -474,21 +544,27 @@ package asfs_tb_pkg;
         for (int i = 0; i < GROUP_SIZE; i++) begin
           int a;
           a = base + (offset + 1 + i) % GROUP_SIZE;
-          if (rounds_owed[s][a] == 0 && heads_free(s, pipe[s][index].dispatch, a)) begin
+          if (rounds[s][a] <= 0 && heads_free(s, pipe[s][index].dispatch, a)) begin
             chosen = a;
             mode = 2;
             break;
           end
         end
       end
+      // owed: the pointer first goes round the group as often as the least count held
+      circuits = 0;
       if (chosen < 0) begin
         for (int i = 0; i < GROUP_SIZE; i++) begin
           int a;
           a = base + (offset + 1 + i) % GROUP_SIZE;
-          if (rounds_owed[s][a] > 0 && heads_free(s, pipe[s][index].dispatch, a)) begin
-            chosen = a;
-            mode = 3;
-            break;
+          if (rounds[s][a] > 0 && heads_free(s, pipe[s][index].dispatch, a)) begin
+            if (chosen < 0) begin
+              chosen = a;
+              mode = 3;
+              circuits = rounds[s][a];
+            end else if (rounds[s][a] < circuits) begin
+              circuits = rounds[s][a];
+            end
           end
         end
       end
@@ -497,15 +573,19 @@ package asfs_tb_pkg;
       end
 
       pipe[s][index].aggregate = chosen;
+      eoc_resume_group = group;
+      eoc_resume = base + (chosen - base + 1) % GROUP_SIZE;
       if (mode >= 2) begin
         pipe[s][index].new_turn = 1;
         eoc_open_set_valid = 1;
         eoc_open_set = chosen;
         eoc_current_group = group;
         eoc_current = chosen;
+        pointer_travel[s][group] += longint'(circuits) * GROUP_SIZE;
         for (int i = 0; i < GROUP_SIZE; i++) begin
           int a;
           a = base + (offset + 1 + i) % GROUP_SIZE;
+          pointer_travel[s][group]++;
           if (a == chosen) begin
             break;
           end
@@ -513,7 +593,8 @@ package asfs_tb_pkg;
           lower_next_any[s] = 1;
         end
         if (mode == 3) begin
-          eoc_owed_clear_group = group;
+          eoc_circuits_group = group;
+          eoc_circuits = circuits;
         end
       end
 
@@ -546,6 +627,42 @@ package asfs_tb_pkg;
       eoc_open_clear = a;
     endfunction
 
+    // The grant settles the whole rounds count into D. Quanta added never take
+    // D above 3Q and never lower it.
+    function int deficit_start(int s, int a, bit new_turn, int count);
+      int q;
+      int start;
+      int added;
+      q = quantum[s][a / GROUP_SIZE];
+      start = fresh[s][a] ? 0 : deficit[s][a];
+      added = (int'(new_turn) - count) * q;
+      if (added <= 0) begin
+        return start + added;
+      end
+      if (start + added > 3 * q) begin
+        return (start > 3 * q) ? start : 3 * q;
+      end
+      return start + added;
+    endfunction
+
+    // the pointer goes past an aggregate
+    function void cross_over(int s, int a);
+      if (rounds[s][a] > 0) begin
+        rounds[s][a]--;
+      end else if (empty[s][0][a] && empty[s][1][a]) begin
+        open_turn[s][a] = 0;
+        rounds[s][a] = 0;
+        fresh[s][a] = 1;
+      end else if (!rate_blocked[s][a] && !fresh[s][a] && rounds[s][a] > -3) begin
+        rounds[s][a]--;
+      end
+    endfunction
+
+    // circuits of the group's pointer since the sweep
+    function int circuits_of(int s, int g);
+      return int'(pointer_travel[s][g] / GROUP_SIZE);
+    endfunction
+
     // decide, S4
     function void decide(int s, int index, int cycle);
       int a;
@@ -562,6 +679,7 @@ package asfs_tb_pkg;
       int fd;
       int d2;
       int q;
+      int owed;
       int dispatch;
       dispatch = pipe[s][index].dispatch;
       a = pipe[s][index].aggregate;
@@ -613,7 +731,8 @@ package asfs_tb_pkg;
       known_l = head_known[s][0][a];
       known_c = head_known[s][1][a];
       if (!known_l && !known_c) begin
-        pipe[s][index].word = make_grant(channel, 0, 0, 0, ST_NONE, 0);
+        sticky[s] |= errors;
+        pipe[s][index].word = make_grant(channel, 0, 0, 0, ST_NONE, int'(errors != 0));
         return;
       end
       fd = flow_deficit[s][a];
@@ -634,24 +753,20 @@ package asfs_tb_pkg;
         flow_deficit[s][a] = fd;
       end
       q = quantum[s][pipe[s][index].group];
-      d2 = deficit[s][a] - length;
-      if (pipe[s][index].new_turn) begin
-        d2 += q;
-      end
+      d2 = deficit_start(s, a, pipe[s][index].new_turn, rounds[s][a]) - length;
       if (d2 <= 0) begin
         end_turn(s, dispatch, a);
       end
+      owed = 0;
       if (d2 < 0) begin
-        int owed;
         owed = (-d2 + q - 1) / q;
         if (owed > 3) begin
           owed = 3;
         end
-        d2 += owed * q;
-        eoc_owed_add_aggregate = a;
-        eoc_owed_add = owed;
       end
-      deficit[s][a] = wrap_signed(longint'(d2), 16);
+      deficit[s][a] = sat16(d2 + owed * q);
+      eoc_settled = a;
+      eoc_settled_rounds = owed;
       pipe[s][index].token_row = a;
       pipe[s][index].deficit_row = a >> 1;
       bad_token[s][a] = consume_inject(s, TB_TOKEN);
@@ -816,8 +931,9 @@ package asfs_tb_pkg;
       eoc_open_set_valid = 0;
       eoc_open_clear = -1;
       eoc_current_group = -1;
-      eoc_owed_clear_group = -1;
-      eoc_owed_add_aggregate = -1;
+      eoc_resume_group = -1;
+      eoc_circuits_group = -1;
+      eoc_settled = -1;
       eoc_known_clear = -1;
       eoc_rate_set = -1;
 
@@ -857,16 +973,23 @@ package asfs_tb_pkg;
         end
       end
 
-      // end of cycle
-      if (eoc_owed_clear_group >= 0) begin
-        for (int a = eoc_owed_clear_group * GROUP_SIZE; a < (eoc_owed_clear_group + 1) * GROUP_SIZE; a++) begin
-          rounds_owed[s][a] = 0;
+      // end of cycle: the decision, then an owed pick's circuits, then the
+      // passes of the previous cycle's new turn
+      if (eoc_settled >= 0) begin
+        rounds[s][eoc_settled] = eoc_settled_rounds;
+        fresh[s][eoc_settled] = 0;
+      end
+      if (eoc_circuits_group >= 0) begin
+        for (int a = eoc_circuits_group * GROUP_SIZE; a < (eoc_circuits_group + 1) * GROUP_SIZE; a++) begin
+          for (int k = 0; k < eoc_circuits; k++) begin
+            cross_over(s, a);
+          end
         end
       end
       if (lower_any[s]) begin
         for (int a = 0; a < AGGREGATES; a++) begin
-          if (lower_mask[s][a] && rounds_owed[s][a] > 0) begin
-            rounds_owed[s][a]--;
+          if (lower_mask[s][a]) begin
+            cross_over(s, a);
           end
           lower_mask[s][a] = lower_next_mask[s][a];
           lower_next_mask[s][a] = 0;
@@ -879,12 +1002,6 @@ package asfs_tb_pkg;
       end
       lower_any[s] = lower_next_any[s];
       lower_next_any[s] = 0;
-      if (eoc_owed_add_aggregate >= 0) begin
-        rounds_owed[s][eoc_owed_add_aggregate] += eoc_owed_add;
-        if (rounds_owed[s][eoc_owed_add_aggregate] > 3) begin
-          rounds_owed[s][eoc_owed_add_aggregate] = 3;
-        end
-      end
       if (eoc_open_clear >= 0) begin
         open_turn[s][eoc_open_clear] = 0;
       end
@@ -894,6 +1011,9 @@ package asfs_tb_pkg;
       if (eoc_current_group >= 0) begin
         current[s][eoc_current_group] = eoc_current;
       end
+      if (eoc_resume_group >= 0) begin
+        resume_start[s][eoc_resume_group] = eoc_resume;
+      end
       if (eoc_known_clear >= 0) begin
         head_known[s][eoc_known_clear_flow][eoc_known_clear] = 0;
       end
@@ -901,6 +1021,7 @@ package asfs_tb_pkg;
         head_event_t entry;
         entry = known_events[s].pop_front();
         head_known[s][entry.flow][entry.aggregate] = entry.set;
+        empty[s][entry.flow][entry.aggregate] = !entry.set;
       end
       if (rate_block_clear(s, cycle)) begin
         for (int a = 0; a < AGGREGATES; a++) begin
@@ -985,6 +1106,9 @@ package asfs_tb_pkg;
     // transfers at edge c
     function void advance(int cycle, int taken_mask, int request_mask, int request_channel[STREAMS],
                           int update_mask, longint unsigned update_word[2]);
+      if (first_ready >= 0 && cycle >= first_ready) begin
+        advance_time(cycle);
+      end
       for (int s = 0; s < SHARDS; s++) begin
         shard_step(s, cycle);
       end
diff --git a/tb/brocket_asfs_tb.sv b/tb/brocket_asfs_tb.sv
index ba2f566..a474133 100644
--- a/tb/brocket_asfs_tb.sv
+++ b/tb/brocket_asfs_tb.sv
@@ -276,6 +276,7 @@ module brocket_asfs_tb;
 
   // model-side counters of interest to the tests
   int config_forward_hits;
+  int shard_mismatches [SHARDS];
 
   function automatic int flow_index(int s, int a, int f);
     return ((s * AGGREGATES) + a) * 2 + f;
@@ -682,12 +683,15 @@ module brocket_asfs_tb;
         if (comparing) begin
           if (take[i] && !model.expected_valid[i]) begin
             fail($sformatf("cycle %0d: stream %0d grant %s, model has none", cycle, i, grant_text(s_gnt_data[i])));
+            shard_mismatches[s_gnt_data[i][39:37]]++;
           end else if (!take[i] && model.expected_valid[i]) begin
             fail($sformatf("cycle %0d: stream %0d no grant, model %s", cycle, i,
                            grant_text(model.expected_grant[i])));
+            shard_mismatches[model.expected_grant[i][39:37]]++;
           end else if (take[i] && longint'(s_gnt_data[i]) != model.expected_grant[i]) begin
             fail($sformatf("cycle %0d: stream %0d grant %s, model %s", cycle, i, grant_text(s_gnt_data[i]),
                            grant_text(model.expected_grant[i])));
+            shard_mismatches[s_gnt_data[i][39:37]]++;
           end
         end
       end
@@ -1068,9 +1072,10 @@ module brocket_asfs_tb;
       case (run)
         "four_streams": timeout_us = 10.0;
         "backpressure", "workload": timeout_us = 20.0;
-        "drr", "forwarding": timeout_us = 30.0;
-        "rate", "consecutive": timeout_us = 40.0;
+        "forwarding": timeout_us = 30.0;
+        "consecutive": timeout_us = 40.0;
         "core_reset", "ring_reset", "ref_reset": timeout_us = 110.0;
+        "drr": timeout_us = 140.0;
         default: timeout_us = 60.0;
       endcase
     end
@@ -1137,6 +1142,9 @@ module brocket_asfs_tb;
     for (int j = 0; j < 2; j++) begin
       upd_data[j] = '0;
     end
+    for (int s = 0; s < SHARDS; s++) begin
+      shard_mismatches[s] = 0;
+    end
     for (int x = 0; x < FLOWS; x++) begin
       bm_count[x] = 0;
       bm_sequence[x] = 0;
diff --git a/tb/brocket_asfs_tests.svh b/tb/brocket_asfs_tests.svh
index 46c392f..7b1a883 100644
--- a/tb/brocket_asfs_tests.svh
+++ b/tb/brocket_asfs_tests.svh
@@ -543,14 +543,14 @@
   endfunction
 
   // Head length that leaves aggregate a with deficit `after` when it is
-  // granted alone: a resume while its turn is open, else a new turn.
+  // granted alone: a resume while its turn is open, else a new turn. An
+  // owed pick of a alone pays its rounds with its circuits.
   function automatic int length_to(int s, int a, int after);
-    int d;
-    d = model.deficit[s][a];
-    if (!model.open_turn[s][a]) begin
-      d += model.quantum[s][a / GROUP_SIZE];
-    end
-    return d - after;
+    bit resume;
+    int count;
+    resume = model.open_turn[s][a] && model.rounds[s][a] <= 0;
+    count = (model.rounds[s][a] > 0) ? 0 : model.rounds[s][a];
+    return model.deficit_start(s, a, !resume, count) - after;
   endfunction
 
   // deficit after a grant that leaves `rounds` owed, or 0 for a turn that
@@ -643,9 +643,9 @@
       pick_step("owed lowering, another group passes the index of x");
       for (int s = 0; s < SHARDS; s++) begin
         if (group[s] >= 0 && other[s] >= 0) begin
-          expect_true(model.rounds_owed[s][x[s]] == rounds[s],
+          expect_true(model.rounds[s][x[s]] == rounds[s],
                       $sformatf("owed lowering: shard %0d aggregate %0d owes %0d rounds in the model, not %0d", s, x[s],
-                                model.rounds_owed[s][x[s]], rounds[s]));
+                                model.rounds[s][x[s]], rounds[s]));
         end
       end
     end
@@ -720,10 +720,12 @@
     pick_step("turn end in its write, the head left");
   endtask
 
-  // An owed pick of x clears every count of its group. Aggregate w keeps its
-  // turn open across it and resumes, although v comes first after x, and
-  // then owes a round. The next requests go to v, to u ahead of w, which
-  // still owes, and last to w.
+  // An owed pick of x takes the pointer once round the group and then all the
+  // way round again to x. Aggregate w has an open turn and both flows empty,
+  // so the circuit finds it idle and closes its turn. Given heads again, w
+  // does not resume, and v, first after x, starts the next turn. Then w
+  // starts afresh from a deficit of 0 and owes a round, u comes next, and
+  // the owed pick of w pays that round with one more circuit.
   task automatic owed_clear(int s, int g);
     int w;
     int u;
@@ -742,15 +744,17 @@
     bm_add(s, x, 0, 1, 64);
     ask(s, g, x, 0, 0);
     pick_step("owed clear, owed pick of x");
+    expect_true(model.fresh[s][w] && !model.open_turn[s][w],
+                "owed clear: the owed pick's circuit left w with an open turn or without its fresh mark");
     backlog(s, w, 1, length_to(s, w, owing(s, w, 1)));
     bm_add(s, v, 0, 1, 64);
-    ask(s, g, w, 0, 0);
-    pick_step("owed clear, w resumes");
-    bm_add(s, u, 0, 1, 64);
     ask(s, g, v, 0, 0);
+    pick_step("owed clear, v before the closed turn of w");
+    bm_add(s, u, 0, 1, 64);
+    ask(s, g, w, 0, 0);
     ask(s, g, u, 0, 8);
     ask(s, g, w, 0, 16);
-    pick_step("owed clear, v, u and w");
+    pick_step("owed clear, w, u and w");
   endtask
 
   // S4 reads the rounds that x owes in the cycle in which a new turn passes
@@ -789,8 +793,8 @@
   endtask
 
   // Aggregate a owes a round and is held until a new turn passes it, and the
-  // owed pick of b clears every count of the group, so that c is granted
-  // ahead of d right after it. The group's pointer stands below a.
+  // owed pick of b takes the pointer once round the group, so that c is
+  // granted ahead of d right after it. The group's pointer stands below a.
   task automatic held_then_cleared(int s, int g);
     int a;
     int b;
@@ -857,8 +861,8 @@
     ring_send(1, 1 + s, 5, a, make_config('hFFFF, 'h7FFFFF, 0, 0));
   endtask
 
-  // Directed cases for the pick's masks, the rounds-owed counts and the
-  // refill clamp, from the state that the sweep leaves
+  // Directed cases for the pick's masks, the rounds counts and the refill
+  // clamp, from the state that the sweep leaves
   task automatic owed_round_cases();
     int group [SHARDS];
     int index [SHARDS];
@@ -976,14 +980,255 @@
     x_grants = bm_grants[flow_index(s, x, 0)] + bm_grants[flow_index(s, x, 1)];
     $display("1500-byte aggregate against quantum 512: %0d grants", x_grants);
     expect_true(x_grants >= 34, "too few grants to wrap an unguarded 16-bit deficit");
+    // Quanta never take D above 3Q. Packets over 2Q can leave D far below 0,
+    // where it saturates, and the model checks the whole word of each read.
     for (int k = 0; k < 3; k++) begin
       int d;
       ring_read(1 + s, 2, (x >> 1) + k, value);
       d = int'($signed(value[15:0]));
-      expect_true(d <= 1024 && d >= -1024, $sformatf("aggregate %0d deficit %0d outside two quanta", x + 2 * k, d));
+      expect_true(d <= 3 * 512, $sformatf("aggregate %0d deficit %0d above 3Q (Q 512)", x + 2 * k, d));
     end
     drr_rounds_owed();
     drr_stress();
+    byte_share_cases();
+  endtask
+
+  // Byte shares of a group of six aggregates, two each of 64, 700 and
+  // 1,500-byte packets on both flows, under the default quantum. Each case
+  // asks its own group once every `spacing` cycles from its own stream, and
+  // the buffer manager answers every grant in the next cycle. After a
+  // warm-up of 4 circuits of the group's pointer, grants are counted by the
+  // cycle in which their request was accepted, over a span of T cycles in
+  // which the pointer makes at least 100 more. Each aggregate must get 95% of
+  // the smaller of the group's mean bytes and
+  // C(a) = (n(a, 0) + n(a, 1)) * T / (ceil(13 / s) * s), what its two heads
+  // carry when each is back 13 cycles after its pick.
+  localparam int SHARE_CASES = 4;
+  localparam int SHARE_WARM = 4;
+  localparam int SHARE_CIRCUITS = 101;
+  localparam int SHARE_MIN_PCT = 95;
+
+  typedef struct {
+    int shard;
+    int group;
+    int spacing;
+    int offset;
+    int stream;
+    int least;
+    int least_permille;
+  } share_case_t;
+
+  // Cases run side by side on different shards. Their offsets put their
+  // requests, and so their grants, in different cycles, so that the block
+  // still grants at most one packet a cycle and every head is back 13 cycles
+  // after its pick.
+  task automatic byte_shares(ref share_case_t cases [$]);
+    int lengths [3];
+    int members [SHARE_CASES][6];
+    int base_circuits [SHARE_CASES];
+    int start [SHARE_CASES];
+    int finish [SHARE_CASES];
+    int at [SHARE_CASES];
+    int sent [SHARE_CASES];
+    int mismatches [SHARE_CASES];
+    bit running;
+    lengths = '{64, 700, 1500};
+    foreach (cases[c]) begin
+      for (int k = 0; k < 6; k++) begin
+        members[c][k] = cases[c].group * GROUP_SIZE + 16 * k;
+        backlog(cases[c].shard, members[c][k], 6000 / cases[c].spacing + 1500, lengths[k % 3]);
+      end
+    end
+    wait_updates(400);
+
+    // the conditions of the figure: the rest of the group empty, WL = WC and
+    // a quantum of at least half the longest packet
+    foreach (cases[c]) begin
+      int s;
+      int g;
+      s = cases[c].shard;
+      g = cases[c].group;
+      for (int a = g * GROUP_SIZE; a < (g + 1) * GROUP_SIZE; a++) begin
+        bit member;
+        member = 0;
+        for (int k = 0; k < 6; k++) begin
+          member |= (a == members[c][k]);
+        end
+        if (member) begin
+          expect_true(model.config_table[s][a][42:39] == model.config_table[s][a][46:43],
+                      $sformatf("byte share every %0d cycles: aggregate %0d.%0d has WL %0d and WC %0d",
+                                cases[c].spacing, s, a, model.config_table[s][a][42:39],
+                                model.config_table[s][a][46:43]));
+        end else begin
+          for (int f = 0; f < 2; f++) begin
+            expect_true(bm_count[flow_index(s, a, f)] == 0 && !model.head_known[s][f][a] && model.empty[s][f][a],
+                        $sformatf("byte share every %0d cycles: flow %0d.%0d.%0d of the group is not empty",
+                                  cases[c].spacing, s, a, f));
+          end
+        end
+      end
+      expect_true(2 * model.quantum[s][g] >= 1500, $sformatf("byte share every %0d cycles: quantum %0d below 750",
+                                                             cases[c].spacing, model.quantum[s][g]));
+    end
+
+    grant_log.delete();
+    log_grants = 1;
+    foreach (cases[c]) begin
+      mismatches[c] = shard_mismatches[cases[c].shard];
+      base_circuits[c] = model.circuits_of(cases[c].shard, cases[c].group);
+      at[c] = cycle + 8 + cases[c].offset;
+      sent[c] = 0;
+      start[c] = -1;
+      finish[c] = -1;
+    end
+    do begin
+      running = 0;
+      foreach (cases[c]) begin
+        int circuits;
+        if (finish[c] >= 0) begin
+          continue;
+        end
+        running = 1;
+        while (request_queue[cases[c].stream].size() < 8) begin
+          send(cases[c].stream, channel_of(cases[c].shard, cases[c].group, sent[c] % 8), at[c]);
+          at[c] += cases[c].spacing;
+          sent[c]++;
+        end
+        circuits = model.circuits_of(cases[c].shard, cases[c].group) - base_circuits[c];
+        if (start[c] < 0 && circuits >= SHARE_WARM) begin
+          start[c] = cycle;
+          base_circuits[c] += circuits;
+        end else if (start[c] >= 0 && circuits >= SHARE_CIRCUITS) begin
+          finish[c] = cycle;
+          request_queue[cases[c].stream].delete();
+        end else if (sent[c] > 200000 / cases[c].spacing) begin
+          test_fail($sformatf("cycle %0d: byte share every %0d cycles: the pointer made %0d circuits in %0d requests",
+                              cycle, cases[c].spacing, circuits, sent[c]));
+          finish[c] = cycle;
+          request_queue[cases[c].stream].delete();
+        end
+      end
+      @(posedge clk_east);
+    end while (running);
+    drain(400);
+    log_grants = 0;
+
+    foreach (cases[c]) begin
+      longint bytes [6];
+      longint total;
+      int span;
+      int reuse;
+      span = finish[c] - start[c];
+      for (int k = 0; k < 6; k++) begin
+        bytes[k] = 0;
+      end
+      foreach (grant_log[n]) begin
+        if (grant_status(grant_log[n].word) != ST_GRANT || grant_log[n].accepted < start[c]
+            || grant_log[n].accepted >= finish[c] || int'(grant_log[n].word[31:29]) != cases[c].shard) begin
+          continue;
+        end
+        for (int k = 0; k < 6; k++) begin
+          if (grant_aggregate(grant_log[n].word) == members[c][k]) begin
+            bytes[k] += grant_log[n].word[17:4];
+          end
+        end
+      end
+      total = 0;
+      for (int k = 0; k < 6; k++) begin
+        total += bytes[k];
+      end
+
+      // requests once every s cycles, no RATE, and both flows of every
+      // member backlogged until the last grant of the span
+      begin
+        int previous;
+        int gaps;
+        int rates;
+        previous = -1;
+        gaps = 0;
+        rates = 0;
+        foreach (grant_log[n]) begin
+          if (grant_log[n].stream != cases[c].stream || grant_log[n].accepted < start[c]
+              || grant_log[n].accepted >= finish[c]) begin
+            continue;
+          end
+          if (previous >= 0 && grant_log[n].accepted - previous != cases[c].spacing) begin
+            gaps++;
+          end
+          if (grant_status(grant_log[n].word) == ST_RATE) begin
+            rates++;
+          end
+          previous = grant_log[n].accepted;
+        end
+        expect_true(gaps == 0 && rates == 0,
+                    $sformatf("byte share every %0d cycles: %0d requests off the spacing and %0d RATE in the span",
+                              cases[c].spacing, gaps, rates));
+        for (int k = 0; k < 6; k++) begin
+          for (int f = 0; f < 2; f++) begin
+            expect_true(bm_count[flow_index(cases[c].shard, members[c][k], f)] > 0,
+                        $sformatf("byte share every %0d cycles: flow %0d.%0d.%0d ran empty", cases[c].spacing,
+                                  cases[c].shard, members[c][k], f));
+          end
+        end
+      end
+      reuse = ((13 + cases[c].spacing - 1) / cases[c].spacing) * cases[c].spacing;
+      cases[c].least_permille = 10000;
+      for (int k = 0; k < 6; k++) begin
+        longint capacity;
+        longint bound;
+        int share;
+        capacity = (2 * longint'(lengths[k % 3]) * span) / reuse;
+        bound = (total / 6 < capacity) ? total / 6 : capacity;
+        share = (bound > 0) ? int'((1000 * bytes[k]) / bound) : 0;
+        $display("byte share every %0d cycles: aggregate %0d.%0d, %0d-byte packets, %0d bytes, mean %0d, C(a) %0d, %0d.%0d%% of the smaller",
+                 cases[c].spacing, cases[c].shard, members[c][k], lengths[k % 3], bytes[k], total / 6, capacity,
+                 share / 10, share % 10);
+        if (share < cases[c].least_permille) begin
+          cases[c].least_permille = share;
+        end
+      end
+      cases[c].least = cases[c].least_permille / 10;
+      $display("byte share every %0d cycles: %0d cycles from %0d, %0d bytes, least share %0d.%0d%%", cases[c].spacing,
+               span, start[c], total, cases[c].least_permille / 10, cases[c].least_permille % 10);
+      // the model's report of each wrong grant stops after the first few of a run
+      mismatches[c] = shard_mismatches[cases[c].shard] - mismatches[c];
+      if (mismatches[c] > 0) begin
+        test_fail($sformatf("cycle %0d: byte share every %0d cycles: %0d grants of shard %0d differ from the model", cycle,
+                            cases[c].spacing, mismatches[c], cases[c].shard));
+      end
+    end
+  endtask
+
+  // Every second, fourth and eighth cycle side by side, with requests in
+  // odd cycles, in cycles 2 and 6 and in cycle 0 of every eight; then every
+  // cycle alone.
+  task automatic byte_share_cases();
+    share_case_t cases [$];
+    share_case_t done [$];
+    int figure;
+    cases.push_back('{shard: 1, group: 0, spacing: 4, offset: 2, stream: 0, least: 0, least_permille: 0});
+    cases.push_back('{shard: 2, group: 0, spacing: 2, offset: 1, stream: 1, least: 0, least_permille: 0});
+    cases.push_back('{shard: 4, group: 0, spacing: 8, offset: 0, stream: 2, least: 0, least_permille: 0});
+    byte_shares(cases);
+    done = cases;
+    cases.delete();
+    cases.push_back('{shard: 1, group: 1, spacing: 1, offset: 0, stream: 3, least: 0, least_permille: 0});
+    byte_shares(cases);
+    done.push_back(cases[0]);
+
+    figure = 1000;
+    foreach (done[k]) begin
+      if (done[k].least < figure) begin
+        figure = done[k].least;
+      end
+    end
+    $display("FIGURE byte_share_min_pct %0d", figure);
+    foreach (done[k]) begin
+      if (done[k].least < SHARE_MIN_PCT) begin
+        test_fail($sformatf("cycle %0d: byte share every %0d cycles: least share %0d%%, below %0d%% (FIGURE byte_share_min_pct %0d)",
+                            cycle, done[k].spacing, done[k].least, SHARE_MIN_PCT, figure));
+      end
+    end
   endtask
 
   // Random aggregates of every group of every shard, with lengths that are
@@ -1190,7 +1435,9 @@
       $display("TR %0d CAL %0d", cycle, start);
     end
 
-    // checked epoch, after a core reset that starts the count again from 0
+    // checked epoch, after a core reset that starts the count again from 0,
+    // with the shortest rate-block period on shard 6
+    register_write(7, 7, 256);
     reset_core_port(20.0);
     wait_active();
     wait_core(40);
@@ -1304,6 +1551,259 @@
     end
     expect_true(grant_log.size() - rate_grants >= over * (rate_span / 513 - 1),
                 "over-rate aggregates were not picked again after each rate-block clear");
+
+    deficit_under_rate(6, 2 * GROUP_SIZE + 7, 26);
+    rate_period_writes(4, 3 * GROUP_SIZE + 1);
+    tick_period_writes(5, 2);
+  endtask
+
+  // Requests to group g of shard s in n consecutive cycles from `from`. The
+  // rate-blocked bits cleared 3 cycles after the acceptance of the first
+  // RATE, and -1 means that none came.
+  task automatic probe_clear(int s, int g, int from, int n, output int clear);
+    if (from - cycle > 20) begin
+      wait_core(from - cycle - 20);
+    end
+    grant_log.delete();
+    log_grants = 1;
+    for (int k = 0; k < n; k++) begin
+      send(3, channel_of(s, g, k % 8), from + k);
+    end
+    drain(200);
+    log_grants = 0;
+    expect_true(grant_log.size() == n && grant_log[0].accepted == from,
+                $sformatf("rate-block probe: %0d requests not accepted back to back from cycle %0d", n, from));
+    clear = -1;
+    foreach (grant_log[k]) begin
+      if (clear < 0 && grant_status(grant_log[k].word) == ST_RATE) begin
+        clear = grant_log[k].accepted + 3;
+      end
+    end
+  endtask
+
+  // Writes of the rate-block period while its count runs. Aggregate a has
+  // rate 0, so it is RATE once after every clear. A raised period written
+  // just after a clear gives the next clear one new period after it, and so
+  // does a period lowered to above the count, because a write does not
+  // restart the count. A period lowered below the count clears the bits at
+  // once. The cycle in which a register write lands is not stated, so that
+  // case only checks that the bits are clear soon after the write response,
+  // long before the old period or a restarted count would clear them.
+  task automatic rate_period_writes(int s, int a);
+    int g;
+    int clear;
+    int seen;
+    int answered;
+    g = a / GROUP_SIZE;
+    config_write(s, a, 0, 'h7FFFFF, 0, 0);
+    bm_add(s, a, 0, 8, 1500);
+    wait_updates(100);
+    send(3, channel_of(s, g, 0), cycle + 2);
+    drain(200);
+
+    // 2048 raised to 4096
+    clear = model.next_rate_clear(s, cycle + 2);
+    wait_core(clear - cycle + 1);
+    send(3, channel_of(s, g, 0), cycle + 2);
+    ring_send(1, 1 + s, 0, 7, 4096);
+    ring_wait_idle(4000);
+    drain(200);
+    probe_clear(s, g, clear + 4096 - 3 - 12, 24, seen);
+    $display("rate-block period 2048 raised to 4096 after the clear at cycle %0d: next clear at %0d", clear, seen);
+    expect_true(seen == clear + 4096, $sformatf("rate-block period raised to 4096: clear at cycle %0d, expected %0d",
+                                                seen, clear + 4096));
+
+    // 4096 lowered to 1280, above the count
+    clear = clear + 4096;
+    ring_send(1, 1 + s, 0, 7, 1280);
+    ring_wait_idle(4000);
+    answered = cycle;
+    probe_clear(s, g, clear + 1280 - 3 - 12, 24, seen);
+    $display("rate-block period 4096 lowered to 1280, answered at count %0d: next clear at %0d", answered - clear,
+             seen);
+    expect_true(seen == clear + 1280, $sformatf("rate-block period lowered to 1280: clear at cycle %0d, expected %0d",
+                                                seen, clear + 1280));
+
+    // 1280 lowered to 256, below the count
+    clear = clear + 1280;
+    wait_core(clear + 280 - cycle);
+    ring_send(1, 1 + s, 0, 7, 256);
+    ring_wait_idle(4000);
+    answered = cycle;
+    probe_clear(s, g, cycle + 40, 1, seen);
+    $display("rate-block period 1280 lowered to 256 from count 280, answered at count %0d: %s 40 cycles after the answer",
+             answered - clear, (seen < 0) ? "NONE" : "RATE");
+    expect_true(seen >= 0 && answered + 44 < clear + 1280,
+                $sformatf("rate-block period lowered to 256 from count 280: bits not clear 40 cycles after the answer at count %0d",
+                          answered - clear));
+  endtask
+
+  // Time values of requests accepted at the given cycles, read back as L of
+  // the token word of the aggregate that each was granted
+  task automatic tick_samples(int s, int g, int at [$], output int now [$]);
+    int first;
+    grant_log.delete();
+    log_grants = 1;
+    foreach (at[k]) begin
+      send(1, channel_of(s, g, k % 8), at[k]);
+    end
+    wait_core(at[at.size() - 1] - cycle);
+    drain(200);
+    log_grants = 0;
+    now.delete();
+    expect_true(grant_log.size() == at.size(), $sformatf("tick samples: %0d grants for %0d requests",
+                                                         grant_log.size(), at.size()));
+    first = ring_responses.size();
+    foreach (grant_log[k]) begin
+      expect_true(grant_status(grant_log[k].word) == ST_GRANT && grant_log[k].accepted == at[k],
+                  $sformatf("tick sample %0d: status %0d, accepted at %0d instead of %0d", k,
+                            grant_status(grant_log[k].word), grant_log[k].accepted, at[k]));
+      ring_send(0, 1 + s, 1, grant_aggregate(grant_log[k].word), 0);
+    end
+    ring_wait_idle(8000);
+    for (int k = first; k < ring_responses.size(); k++) begin
+      now.push_back(int'(ring_responses[k][39:24]));
+    end
+  endtask
+
+  // Writes of the tick period P while the count runs, seen in the time
+  // values that grants write to L. Every aggregate of group g holds one
+  // packet, so each sample takes a new one. The cycle in which the write
+  // lands is not stated. After P is raised from 16 to 64 the ticks keep the
+  // phase that they had modulo 16, because the count runs on to 63. After P
+  // is lowered from 64 to 8 the time value advances once every 8 cycles
+  // whatever the count was. A restarted count would shift the phase of the
+  // first, and a count that ends only at P - 1 exactly would stop the time
+  // value for 65,536 cycles in the second.
+  task automatic tick_period_writes(int s, int g);
+    int at [$];
+    int now [$];
+    int phase;
+    int start;
+    int jumps;
+    int where;
+    for (int k = 0; k < 27; k++) begin
+      bm_add(s, g * GROUP_SIZE + k, 0, 1, 64);
+    end
+    wait_updates(200);
+
+    // phase at P = 16
+    start = cycle + 20;
+    for (int k = 0; k < 17; k++) begin
+      at.push_back(start + k);
+    end
+    tick_samples(s, g, at, now);
+    phase = -1;
+    jumps = 0;
+    for (int k = 0; k + 1 < now.size(); k++) begin
+      if (((now[k + 1] - now[k]) & 'hFFFF) != 0) begin
+        jumps++;
+        phase = at[k];
+      end
+    end
+    expect_true(now.size() == 17 && jumps == 1 && ((now[16] - now[0]) & 'hFFFF) == 1,
+                $sformatf("tick period 16: %0d steps of the time value in 17 cycles", jumps));
+
+    // raised to 64
+    register_write(0, 2, 64);
+    start = cycle + 20;
+    start += (phase - start) & 15;
+    at.delete();
+    for (int k = 0; k < 4; k++) begin
+      at.push_back(start + 16 * k);
+      at.push_back(start + 16 * k + 1);
+    end
+    tick_samples(s, g, at, now);
+    jumps = 0;
+    where = -1;
+    for (int k = 0; k < 4 && now.size() == 8; k++) begin
+      if (((now[2 * k + 1] - now[2 * k]) & 'hFFFF) != 0) begin
+        jumps++;
+        where = k;
+      end
+    end
+    $display("tick period 16 raised to 64: steps after cycles %0d mod 16 before, %0d of 4 sample pairs step after",
+             phase % 16, jumps);
+    expect_true(now.size() == 8 && jumps == 1 && ((now[7] - now[0]) & 'hFFFF) == 1,
+                $sformatf("tick period raised to 64: %0d of 4 sample pairs at the old phase step, %0d steps over 49 cycles",
+                          jumps, (now.size() == 8) ? (now[7] - now[0]) & 'hFFFF : -1));
+
+    // lowered to 8
+    register_write(0, 2, 8);
+    at.delete();
+    at.push_back(cycle + 20);
+    at.push_back(cycle + 100);
+    tick_samples(s, g, at, now);
+    $display("tick period 64 lowered to 8: %0d steps in 80 cycles", (now.size() == 2) ? (now[1] - now[0]) & 'hFFFF : -1);
+    expect_true(now.size() == 2 && ((now[1] - now[0]) & 'hFFFF) == 10,
+                $sformatf("tick period lowered to 8: %0d steps of the time value in 80 cycles",
+                          (now.size() == 2) ? (now[1] - now[0]) & 'hFFFF : -1));
+    register_write(0, 2, TICK_DEFAULT);
+  endtask
+
+  // Aggregate a has rate 8 a tick and no burst, and only its L flow is
+  // backlogged, with 64-byte packets. Its group is asked every other cycle,
+  // so in each rate-block period of 256 cycles a gets one grant on a new turn
+  // and then a RATE, which ends the turn with its credit kept. Quanta never
+  // take D above 3Q, so the deficit read back over the ring once a period
+  // stays above 0 and at most 3Q. Without that bound D would grow by 1,436 a
+  // period and pass 32,767 after 23 periods.
+  task automatic deficit_under_rate(int s, int a, int periods);
+    int g;
+    int q;
+    int first;
+    int grants;
+    int worst;
+    string seen;
+    g = a / GROUP_SIZE;
+    q = model.quantum[s][g];
+    config_write(s, a, 8, 0, 0, 0);
+    bm_add(s, a, 0, 2 * periods + 8, 64);
+    wait_updates(100);
+
+    grant_log.delete();
+    log_grants = 1;
+    first = ring_responses.size();
+    for (int k = 0; k < periods * 128; k++) begin
+      send(2, channel_of(s, g, k % 8), cycle + 2 + 2 * k);
+    end
+    for (int p = 0; p < periods; p++) begin
+      wait_core(256);
+      ring_send(0, 1 + s, 2, a >> 1, 0);
+    end
+    drain(1000);
+    ring_wait_idle(8000);
+    log_grants = 0;
+
+    grants = 0;
+    foreach (grant_log[k]) begin
+      if (grant_status(grant_log[k].word) == ST_GRANT && grant_aggregate(grant_log[k].word) == a) begin
+        grants++;
+      end
+    end
+    worst = 0;
+    seen = "";
+    for (int k = first; k < ring_responses.size(); k++) begin
+      longint unsigned value;
+      int d;
+      value = ring_responses[k][63:0];
+      d = (a % 2 == 0) ? int'($signed(value[15:0])) : int'($signed(value[46:31]));
+      seen = {seen, $sformatf(" %0d", d)};
+      if (d > worst) begin
+        worst = d;
+      end
+      expect_true(d > 0 && d <= 3 * q,
+                  $sformatf("rate-limited aggregate %0d.%0d: deficit %0d in read %0d, outside 1 to 3Q (%0d)", s, a,
+                            d, k - first + 1, 3 * q));
+    end
+    $display("rate-limited aggregate %0d.%0d: %0d grants in %0d periods of 256 cycles, deficit read back (largest %0d):%s",
+             s, a, grants, periods, worst, seen);
+    expect_true(ring_responses.size() - first == periods,
+                $sformatf("rate-limited aggregate: %0d deficit reads answered of %0d", ring_responses.size() - first,
+                          periods));
+    expect_true(grants >= periods - 1,
+                $sformatf("rate-limited aggregate %0d.%0d: %0d grants in %0d rate-block periods", s, a, grants,
+                          periods));
   endtask
 
   //--------------------------------------------------------------------------
@@ -1468,6 +1968,7 @@
   task automatic test_parity();
     int s;
     int x;
+    int y;
     longint unsigned word;
     longint unsigned value;
     s = 2;
@@ -1522,6 +2023,31 @@
     ring_read(1 + s, 0, 2, value);
     expect_true(value[4:0] == 0, "every inject bit cleared after its write");
 
+    // A NONE decided after a pick checks the words read for it. Aggregate y
+    // has a bad config word and both heads, and EMPTY updates for both flows
+    // are accepted with the request, so that they clear the heads after its
+    // pick and before its decide.
+    y = 2 * GROUP_SIZE + 5;
+    register_write(1 + s, 2, 1 << 4);
+    config_write(s, y, 'hFFFF, 'h7FFFFF, 0, 0);
+    update_queue[0].push_back(update_word(s, y, OP_HEAD, 64));
+    update_queue[1].push_back(update_word(s, y, OP_HEAD, 64));
+    wait_updates(100);
+    grant_log.delete();
+    log_grants = 1;
+    update_queue[0].push_back(update_word(s, y, OP_EMPTY, 0));
+    update_queue[1].push_back(update_word(s, y, OP_EMPTY, 0));
+    send(0, channel_of(s, 2, 0), 0);
+    drain(200);
+    log_grants = 0;
+    word = (grant_log.size() > 0) ? grant_log[0].word : 0;
+    expect_true(grant_log.size() == 1 && word[3:2] == ST_NONE && word[1] == 1,
+                $sformatf("NONE after a pick of a bad config word: status %0d, parity error %0d", word[3:2], word[1]));
+    ring_read(1 + s, 0, 1, value);
+    expect_true(value[4:0] == 5'b10000, $sformatf("NONE after a pick of a bad config word: sticky bits %b", value[4:0]));
+    register_write(1 + s, 1, 'h1F);
+    config_write(s, y, 'hFFFF, 'h7FFFFF, 0, 0);
+
     // Config words 44, 172 and 300 (rows 44 and 172 of macro 0, row 44 of
     // macro 1), then the sweep after a core reset: its first write of each
     // table takes the inject bit, and later rows leave that word alone. The
