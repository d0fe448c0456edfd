diff -ruN a/model/asfs_model.py b/model/asfs_model.py
--- a/model/asfs_model.py
+++ b/model/asfs_model.py
@@ -177,6 +177,7 @@
         self.rate_blocked = [False] * AGGREGATES
         self.open_turn = [False] * AGGREGATES
         self.rounds_owed = [0] * AGGREGATES
+        self.round_due = [False] * AGGREGATES
         self.current = [g * GROUP_SIZE for g in range(GROUPS)]
         # a pending inject bit takes the sweep's first write, row 0
         self.bad_token[0] = self.consume_inject(TOKEN)
@@ -339,9 +340,13 @@
                 flow_deficit = sat15(flow_deficit + ((length * (weight_l + 1)) >> 3))
             self.flow_deficit[a] = flow_deficit
         quantum = self.quantum[slot.group]
-        deficit = self.deficit[a] - length
+        deficit = self.deficit[a]
         if slot.new_turn:
             deficit += quantum
+        if self.round_due[a]:
+            deficit = min(deficit + quantum, 3 * quantum, 32767)
+            end["due_clear"].add(a)
+        deficit -= length
         if deficit <= 0:
             self.end_turn(slot, a, end)
         if deficit < 0:
@@ -448,7 +453,7 @@
 
     def step(self, cycle, now_of, rate_block_clear):
         end = {"open_set": set(), "open_clear": set(), "current": {}, "owed_clear": set(),
-               "owed_add": [], "known_clear": [], "rate_set": set()}
+               "due_clear": set(), "owed_add": [], "known_clear": [], "rate_set": set()}
 
         for flow, a, length in self.head_writes.pop(cycle, []):
             self.length[flow][a] = length & 0x3FFF
@@ -473,9 +478,14 @@
         for group in end["owed_clear"]:
             for a in range(group * GROUP_SIZE, (group + 1) * GROUP_SIZE):
                 self.rounds_owed[a] = 0
+        for a in end["due_clear"]:
+            self.round_due[a] = False
+        # passed aggregates: a round less owed, or a round due to an open turn
         for a in self.lower_next.pop(cycle, []):
             if self.rounds_owed[a] > 0:
                 self.rounds_owed[a] -= 1
+            elif self.open_turn[a]:
+                self.round_due[a] = True
         for a, owed in end["owed_add"]:
             self.rounds_owed[a] = min(3, self.rounds_owed[a] + owed)
         for a in end["open_clear"]:
