Revised deficit round robin rule (review rows W1, D6 and G1 to G7), reference model: model/asfs_model.py. Written with git diff against commit ca85e81 and applied in order by eco/w1/apply.sh.

diff --git a/model/asfs_model.py b/model/asfs_model.py
index e0ec71c..53f94b3 100644
--- a/model/asfs_model.py
+++ b/model/asfs_model.py
@@ -35,6 +35,9 @@ TICK_DEFAULT = 16
 QUANTUM_DEFAULT = 1500
 RATE_BLOCK_DEFAULT = 2048
 SWEEP_CYCLES = 256
+# rounds count: 3 owed down to 3 due
+ROUNDS_OWED = 3
+ROUNDS_DUE = -3
 
 # ring edges from one node taking a packet's last word to the next node
 # taking it, on an otherwise idle ring
@@ -56,6 +59,10 @@ def sat15(value):
     return max(-16384, min(16383, value))
 
 
+def sat16(value):
+    return max(-32768, min(32767, value))
+
+
 def config_word(rate, burst, weight_l, weight_c):
     word = (rate & 0xFFFF) | ((burst & 0x7FFFFF) << 16)
     word |= (weight_l & 0xF) << 39
@@ -109,6 +116,7 @@ class Slot:
         self.access = access
         self.aggregate = None
         self.new_turn = False
+        self.circuits = 0
         self.config = None
         self.config_error = False
         self.head_length = [0, 0]
@@ -177,8 +185,11 @@ class Shard:
         self.head_known = [[False] * AGGREGATES, [False] * AGGREGATES]
         self.rate_blocked = [False] * AGGREGATES
         self.open_turn = [False] * AGGREGATES
-        self.rounds_owed = [0] * AGGREGATES
+        self.rounds = [0] * AGGREGATES
+        self.fresh = [False] * AGGREGATES
+        self.empty = [[True] * AGGREGATES, [True] * AGGREGATES]
         self.current = [g * GROUP_SIZE for g in range(GROUPS)]
+        self.resume_from = [g * GROUP_SIZE for g in range(GROUPS)]
         # a pending inject bit takes the sweep's first write, row 0
         self.bad_token[0] = self.consume_inject(TOKEN)
         self.bad_deficit[0] = self.consume_inject(DEFICIT)
@@ -239,29 +250,31 @@ class Shard:
         offset = pointer - base
         chosen = None
         mode = None
+        resume_offset = self.resume_from[group] - base
         for i in range(GROUP_SIZE):
-            a = base + (offset + i) % GROUP_SIZE
-            if self.open_turn[a] and heads_free(a) and self.rounds_owed[a] == 0:
+            a = base + (resume_offset + i) % GROUP_SIZE
+            if self.open_turn[a] and heads_free(a) and self.rounds[a] <= 0:
                 chosen = a
                 mode = "resume"
                 break
         search = [base + (offset + 1 + i) % GROUP_SIZE for i in range(GROUP_SIZE)]
         if chosen is None:
             for a in search:
-                if heads_free(a) and self.rounds_owed[a] == 0:
+                if heads_free(a) and self.rounds[a] <= 0:
                     chosen = a
                     mode = "new"
                     break
         if chosen is None:
-            for a in search:
-                if heads_free(a) and self.rounds_owed[a] > 0:
-                    chosen = a
-                    mode = "owed"
-                    break
+            held = [a for a in search if heads_free(a) and self.rounds[a] > 0]
+            if held:
+                chosen = held[0]
+                mode = "owed"
+                slot.circuits = min(self.rounds[a] for a in held)
         if chosen is None:
             return
 
         slot.aggregate = chosen
+        end["resume_from"][group] = base + (chosen - base + 1) % GROUP_SIZE
         if mode in ("new", "owed"):
             slot.new_turn = True
             end["open_set"].add(chosen)
@@ -273,7 +286,7 @@ class Shard:
                 skipped.append(a)
             self.lower_next.setdefault(cycle + 1, []).extend(skipped)
             if mode == "owed":
-                end["owed_clear"].add(group)
+                end["circuits"][group] = slot.circuits
 
         # S1 reads: config and head fields
         a = chosen
@@ -340,17 +353,19 @@ class Shard:
             else:
                 flow_deficit = sat15(flow_deficit + ((length * (weight_l + 1)) >> 3))
             self.flow_deficit[a] = flow_deficit
+        # The grant settles the rounds count into D. Quanta added never take D
+        # above 3Q and never lower it.
         quantum = self.quantum[slot.group]
-        deficit = self.deficit[a] - length
-        if slot.new_turn:
-            deficit += quantum
+        base = 0 if self.fresh[a] else self.deficit[a]
+        added = (int(slot.new_turn) - self.rounds[a]) * quantum
+        deficit = min(base + added, max(base, 3 * quantum)) - length
+        owed = 0
         if deficit <= 0:
             self.end_turn(slot, a, end)
         if deficit < 0:
-            owed = min(3, (-deficit + quantum - 1) // quantum)
-            deficit += owed * quantum
-            end["owed_add"].append((a, owed))
-        self.deficit[a] = signed(deficit, 16)
+            owed = min(ROUNDS_OWED, (-deficit + quantum - 1) // quantum)
+        self.deficit[a] = sat16(deficit + owed * quantum)
+        end["settled"].append((a, owed))
         self.write_token(slot, a)
         self.write_deficit(slot, row)
 
@@ -361,6 +376,18 @@ class Shard:
                 return
         end["open_clear"].add(a)
 
+    def cross(self, a, times):
+        """The pointer goes past an aggregate."""
+        for _ in range(times):
+            if self.rounds[a] > 0:
+                self.rounds[a] -= 1
+            elif self.empty[0][a] and self.empty[1][a]:
+                self.open_turn[a] = False
+                self.rounds[a] = 0
+                self.fresh[a] = True
+            elif not self.fresh[a] and not self.rate_blocked[a]:
+                self.rounds[a] = max(ROUNDS_DUE, self.rounds[a] - 1)
+
     def write_token(self, slot, a):
         slot.writes.add(("token", a))
         self.bad_token[a] = self.consume_inject(TOKEN)
@@ -449,8 +476,8 @@ class Shard:
                 access.value = self.deficit_word(address)
 
     def step(self, cycle, now_of, rate_block_clear):
-        end = {"open_set": set(), "open_clear": set(), "current": {}, "owed_clear": set(),
-               "owed_add": [], "known_clear": [], "rate_set": set()}
+        end = {"open_set": set(), "open_clear": set(), "current": {}, "resume_from": {}, "circuits": {},
+               "settled": [], "known_clear": [], "rate_set": set()}
 
         for flow, a, length in self.head_writes.pop(cycle, []):
             self.length[flow][a] = length & 0x3FFF
@@ -471,25 +498,28 @@ class Shard:
             else:
                 self.ring_s4(deciding)
 
-        # end of cycle
-        for group in end["owed_clear"]:
+        # end of cycle: the decision's rounds, then the pointer's circuits and passes
+        for a, owed in end["settled"]:
+            self.rounds[a] = owed
+            self.fresh[a] = False
+        for group, circuits in end["circuits"].items():
             for a in range(group * GROUP_SIZE, (group + 1) * GROUP_SIZE):
-                self.rounds_owed[a] = 0
+                self.cross(a, circuits)
         for a in self.lower_next.pop(cycle, []):
-            if self.rounds_owed[a] > 0:
-                self.rounds_owed[a] -= 1
-        for a, owed in end["owed_add"]:
-            self.rounds_owed[a] = min(3, self.rounds_owed[a] + owed)
+            self.cross(a, 1)
         for a in end["open_clear"]:
             self.open_turn[a] = False
         for a in end["open_set"]:
             self.open_turn[a] = True
         for group, a in end["current"].items():
             self.current[group] = a
+        for group, a in end["resume_from"].items():
+            self.resume_from[group] = a
         for flow, a in end["known_clear"]:
             self.head_known[flow][a] = False
         for flow, a, value in self.head_known_events.pop(cycle, []):
             self.head_known[flow][a] = value
+            self.empty[flow][a] = not value
         if rate_block_clear:
             self.rate_blocked = [False] * AGGREGATES
         for a in end["rate_set"]:
