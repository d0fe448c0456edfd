--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -216,6 +216,52 @@
 at A = 384. Each group also has a pointer register, kept both as an index and
 as a mask of the indices at or above it.
 
+The fairness change of review row W1 (*brocket-asfs interface*, section
+"Scheduling") is specified but not yet in the RTL. It replaces the
+rounds-owed count by a 3-bit rounds count and adds two empty bits. The
+count runs from three rounds owed to three rounds due, and its eighth code
+marks a fresh aggregate, which needs no flop of its own because the fresh
+bit is only set while the count is 0. That makes 9 bits an aggregate, or
+3,456 flops at A = 384, 4,608 at 512 and 6,912 at 768. The change adds
+these flops to a shard at A = 384:
+
+.. list-table::
+   :header-rows: 1
+
+   * - flops
+     - count
+     - stage
+   * - third bit of the rounds count (rounds due, fresh mark)
+     - 384
+     - state update, from S1's passes and S4's result
+   * - empty bits, two an aggregate
+     - 768
+     - update path, at the edge that changes the head-known bit
+   * - candidate masks of the next group for a count of 2 or more and of 3
+     - 192
+     - S0, registered into S1
+   * - least count m of an owed pick, in one copy for every eight candidates
+     - 24
+     - S1, registered into S2
+   * - rounds count and fresh mark of the requests in S3 and S4
+     - 8
+     - S2 to S4
+   * - 5Q and 7Q of each group, registered beside Q and 3Q
+     - 136
+     - quantum registers, read by S3
+   * - total
+     - 1,512
+     -
+
+At 0.3645 um2 a scan flop these take 551 um2 before their next-state logic.
+The outline is frozen for 52% with 9,732 um2 of cells, taps and macros on a
+core of 18,715 um2, so the flops alone would bring the shard to about 55%,
+outside the 52% +/- 1 of the floorplan rules. Without the empty bits the
+change would still come to 53.5%, and the round-due bit of the first
+proposal alone to 52.7%. The outline or its utilization window therefore
+has to be settled before the change goes into the RTL, and the figures above
+are to be replaced by the first synthesis of the changed RTL.
+
 The single-port config macro is read by S1 and written only by the ring and
 the sweep. A ring write takes a stolen pipeline slot (see Pipeline and
 latency), so it never competes with a read. The head tables are written
@@ -269,12 +315,12 @@
      - S3 refill
      - shard
      - refill product finished, clamp candidates, weighted lengths, forward
-       from S5
+       from S5, sums and limits of the rounds count for S4
    * - 7
      - S4 decide
      - shard
-     - eligibility, flow choice, debits, turn end and rounds owed, forward
-       of its own result
+     - eligibility, flow choice, debits, 3Q limit, turn end and rounds owed,
+       forward of its own result
    * - 8
      - S5 write
      - shard
@@ -352,6 +398,33 @@
 products of ``R * elapsed`` (16 x 10 bits) once the read data arrives, and
 S3 only finishes the product and the clamp.
 
+The fairness change keeps both loops as they are. In S1 the searches, their
+masks and the in-flight count do not change. An owed pick needs m, the
+least count among the held aggregates, which two OR reductions over the
+held candidates find beside the find-first, from the two added candidate
+masks, and which ends in flops. The request after an owed pick takes the
+lowered counts from those flops, where the released rule takes its clear of
+the counts, so no gate is added in series on the path from the in-flight
+count to the pick. The crossings are applied from flops in the cycle after
+the pick, in the state update, like the lowering of the count now.
+
+S2 reads the rounds count and the fresh mark of its aggregate a cycle ahead,
+as it reads the head-known bits, so S3 has them from flops. S3 then selects
+the multiple ``c = u - rc`` of the group quantum (from -3 to 4), and
+prepares for each flow the four sums ``(c + j) * Q - n`` (j from 0 to 3) of
+the released design, a second group of four without the count's quanta for
+a deficit already above 3Q, the sums ``(3 + j) * Q - n`` that follow when
+the limit applies, and the two limits ``(3 - c) * Q`` and ``3 * Q``. For a fresh aggregate the prepared sums
+are already the result, since its deficit counts as 0. S4 keeps one add of
+D in series. It adds D to both groups of sums, compares D with the two
+limits beside the adders, and chooses among the groups in the final select
+that already picks the rounds owed, which takes one more gate level. When
+the request just ahead decided the same aggregate, S4 forwards D2 from
+before its rounds were added back, so that the multiple comes only from the
+new-turn mark and from a crossing in that cycle, both known from flops. The
+16-bit saturation is one more test of the sum's upper bits beside the sign
+tests. The S4 slack must be checked on the first synthesis of the change.
+
 A ring access to a table steals one pipeline slot. The shard raises
 ``cfg_hold`` for a cycle, the top dispatches nothing to that shard once, and
 the access then runs through S1 to S5 in the empty slot. The cycle relations
@@ -1321,18 +1394,20 @@
 Shift runs at 100 MHz, with ``test_clk`` selected at the PLL output and the
 reset synchronizers bypassed by ``test_mode``. A chain never changes clock
 domain, so there are no lock-up latches between domains. The per-aggregate
-flops alone are 2,304 a shard at A = 384, so each core chain will hold about
-2,000 flops (estimate). The chain lengths are not yet measured. A shift
-simulation through every chain checks the stitching.
+flops alone are 2,304 a shard at A = 384, and 3,456 with the fairness change
+(see Shard memories), so each core chain will hold about 2,000 flops
+(estimate), and about 2,750 with the change. The chain lengths are not yet
+measured. A shift simulation through every chain checks the stitching.
 
 Aggregates per shard
 --------------------
 
 A is a parameter of ``asfs_shard``, from 384 to 768, and 512 was planned. It
-sets the number of SRAMs, the per-aggregate flops (6 A), the width of the
-pick (A/4 candidates) and the outline. The cell areas for 384 and 768 below
-are the trial estimate scaled in proportion to A. This overstates the change,
-because the pipeline and the top do not grow with A.
+sets the number of SRAMs, the per-aggregate flops (6 A, and 9 A with the
+fairness change), the width of the pick (A/4 candidates) and the outline.
+The cell areas for 384 and 768 below are the trial estimate scaled in
+proportion to A. This overstates the change, because the pipeline and the
+top do not grow with A.
 
 .. list-table::
    :header-rows: 1
@@ -1457,6 +1532,13 @@
 a failing test, and the commit message names it. The flow, constraints,
 testbench and sign-off configuration are not frozen.
 
+The fairness change of review row W1 and of the review of its rule is not
+in the table below, because the RTL does not have it yet. When it is made,
+its row names that review, and the model check, the bench at both levels
+with its byte-share case, coverage, mutants, gate simulation and sign-off of
+both levels run again, since the shard's cells change and its outline or
+utilization with them (see Shard memories).
+
 The changes since the freeze are listed below.
 
 .. list-table::
