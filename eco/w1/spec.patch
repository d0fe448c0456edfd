Revised deficit round robin rule (review rows W1, D6 and G1 to G7), specification: doc/interface.rst and doc/plan.rst. Written with git diff against commit ca85e81 and applied in order by eco/w1/apply.sh.

diff --git a/doc/interface.rst b/doc/interface.rst
index f15c33b..20462b1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -222,17 +222,21 @@ Scheduling
 
 A shard serves each request for group g in one pass through its pipeline.
 The outcome is defined by processing the requests of one shard one at a
-time in dispatch order, apart from the timing exceptions described in Pick
-and in Updates.
-
-For each aggregate the shard keeps head-known bits ``hk[a][f]``, a
-rate-blocked bit ``rb[a]``, an open-turn bit ``ot[a]`` and a rounds-owed
-count ``ro[a]`` (0 to 3) in flip-flops. For each group it keeps a pointer
-``cur[g]`` in flip-flops, which resets to the group's first aggregate. Its
-tables hold, for each aggregate, tokens T (24-bit signed), last refill time
-L (16 bits), aggregate deficit D (16-bit signed), flow deficit F (15-bit
-signed), head lengths ``len[a][f]`` and the configuration (rate R, burst B,
-weights WL and WC).
+time in dispatch order, apart from the timing exceptions described in Pick,
+Crossings, Decide and Updates.
+
+For each aggregate the shard keeps head-known bits ``hk[a][f]``, empty bits
+``em[a][f]``, a rate-blocked bit ``rb[a]``, an open-turn bit ``ot[a]``, a
+rounds count ``rc[a]`` (-3 to 3) and a fresh bit ``fr[a]`` in flip-flops. A
+positive rounds count is the number of rounds that the aggregate owes, and a
+negative one the number of rounds due to it. ``fr[a]`` is set only while
+``rc[a]`` is 0. For each group the shard keeps a pointer ``cur[g]`` and a resume
+start ``rs[g]`` in flip-flops, which both reset to the group's first
+aggregate. Its tables hold,
+for each aggregate, tokens T (24-bit signed), last refill time L (16 bits),
+aggregate deficit D (16-bit signed), flow deficit F (15-bit signed), head
+lengths ``len[a][f]`` and the configuration (rate R, burst B, weights WL and
+WC).
 
 Pick (S1)
 ~~~~~~~~~
@@ -244,29 +248,68 @@ shard that picked aggregate a and are in S2, S3 or S4 in this cycle, and
 cycle. Then:
 
 - a is *available* when ``heads[a] > inflight[a]``, ``rb[a] = 0`` and
-  ``ro[a] = 0``;
+  ``rc[a] <= 0``;
 - a is *held by rounds* when ``heads[a] > inflight[a]``, ``rb[a] = 0`` and
-  ``ro[a] > 0``.
+  ``rc[a] > 0``.
 
 The pick is the first match of these searches, in order:
 
 1. *resume*: the first available aggregate with ``ot[a] = 1``, searching
-   from ``cur[g]`` upwards, wrapping within the group. The pointer does not
-   move and no quantum is added.
+   from ``rs[g]`` upwards, wrapping within the group. The pointer does not
+   move.
 2. *new turn*: the first available aggregate searching from ``cur[g]+1``
    upwards and wrapping, with ``cur[g]`` itself last. ``ot[a]`` is set and
-   ``cur[g]`` becomes a. Every aggregate strictly between the old pointer
-   and a (in search order) has its ``ro`` lowered by one at the end of the
-   next cycle, where it is not already 0. When a is the old pointer itself,
-   every other aggregate of the group is passed. The request carries a
-   new-turn mark, so S4 adds the group quantum.
-3. *owed*: if no aggregate is available, the first aggregate held by rounds,
-   searching as in 2. It starts a new turn as in 2, and every ``ro`` of the
-   group is cleared at the end of this cycle, so that a group whose only
-   backlogged aggregates owe rounds is never left idle.
+   ``cur[g]`` becomes a. The aggregates strictly between the old pointer and
+   a (in search order) are *passed*. When a is the old pointer itself, every
+   other aggregate of the group is passed, because the pointer has gone once
+   round the group. Each passed aggregate is crossed once at the end of the
+   next cycle (see Crossings). The request carries a new-turn mark.
+3. *owed*: if no aggregate is available, the first aggregate held by
+   rounds, searching as in 2. Let m be the least ``rc`` among the
+   aggregates held by rounds in this cycle. The pointer first goes m times
+   round the group, so every aggregate of the group, the picked one
+   included, is crossed m times at the end of this cycle. The request then starts a new turn as in 2. If the
+   picked aggregate's count was above m, it still owes ``rc[a] - m`` rounds
+   after those crossings, and its grant settles them (see Decide). A group
+   whose only backlogged aggregates owe rounds is therefore never left idle.
 4. Otherwise the status is NONE, nothing is read or written, and no state
    changes.
 
+After a pick of any kind, ``rs[g]`` becomes the aggregate after the picked
+one, wrapping within the group, at the end of the cycle. Open turns whose
+heads are back are therefore resumed in turn, and not always the one
+nearest the pointer first.
+
+Crossings
+~~~~~~~~~
+
+Each circuit of the pointer round its group credits every aggregate of the
+group with one quantum. An aggregate on which a new turn starts gets it
+from the new-turn mark in Decide. Every other aggregate is *crossed*, with
+this effect:
+
+- if ``rc[a] > 0``, it is lowered by one, which pays a round owed;
+- otherwise, if ``em[a][0]`` and ``em[a][1]`` are both set, the aggregate is
+  idle. ``ot[a]`` is cleared, ``rc[a]`` becomes 0 and ``fr[a]`` is set, so
+  that its next grant starts from a deficit of 0 and keeps nothing of the
+  credit it had;
+- otherwise, unless ``rb[a]`` or ``fr[a]`` is set, ``rc[a]`` is lowered by
+  one, to no less than -3. The round due is added at the aggregate's next
+  grant.
+
+A turn that stays open while all its heads are in flight therefore keeps
+its quantum when the pointer passes it, and so does a closed turn whose
+heads are waiting for their updates. A rate-blocked aggregate collects no
+rounds due, because its rate, not the round robin, limits it while it is
+blocked.
+
+When one aggregate is changed in several ways in a cycle, the decision of
+S4 applies first, then the m crossings of an owed pick made in this cycle,
+then the crossings by the new turn of the previous cycle, and a new-turn
+pick in this cycle sets ``ot[a]`` last. A crossing therefore takes ``rc``
+and ``fr`` after that decision, and ``em`` and ``rb`` as the flip-flops hold
+them in its cycle.
+
 Decide (S4)
 ~~~~~~~~~~~
 
@@ -276,11 +319,11 @@ the request (see Time base) and R, B the configuration as read:
 1. Refill: ``T1 = min(B, T + R * min(now - L mod 2^16, 1023))``.
 2. Eligibility: if ``T1 < 0`` the status is RATE. ``rb[a]`` is set, T
    becomes T1 and L becomes ``now``, D and F are unchanged, and the turn
-   ends (below). No quantum is added, even for a new-turn pick.
-3. Flow choice: let ``kL = hk[a][0]`` and ``kC = hk[a][1]`` as the
-   flip-flops hold them in this cycle. L is chosen if ``kL`` and (not ``kC``
-   or ``F >= 0``), else C if ``kC``. If neither is known the status is NONE
-   with the aggregate field 0, and nothing changes.
+   ends (below). No quantum is added, even for a new-turn pick, and
+   ``rc[a]`` and ``fr[a]`` are unchanged.
+3. Flow choice: let ``kL = hk[a][0]`` and ``kC = hk[a][1]``. L is chosen if
+   ``kL`` and (not ``kC`` or ``F >= 0``), else C if ``kC``. If neither is
+   known the status is NONE with the aggregate field 0, and nothing changes.
 4. Grant: the status is GRANT with the chosen flow and its head length n.
    ``hk[a][f]`` is cleared at the end of this cycle. T becomes ``T1 - n``
    and L becomes ``now``.
@@ -288,17 +331,30 @@ the request (see Time base) and R, B the configuration as read:
    ``F = sat15(F - ((n * (WC + 1)) >> 3))`` and a grant of C gives
    ``F = sat15(F + ((n * (WL + 1)) >> 3))``. sat15 clamps to -16384..16383.
    When only one flow was known, F is unchanged.
-6. Aggregate deficit: ``D2 = D + Q(g) - n`` for a new-turn pick and
-   ``D2 = D - n`` otherwise. If ``D2 > 0`` the turn stays open. If
-   ``D2 <= 0`` the turn ends. If ``D2 < 0`` the aggregate owes
-   ``k = min(3, ceil(-D2 / Q(g)))`` rounds. D is then written as ``D2 + k * Q(g)``
-   and ``ro[a]`` becomes ``min(3, ro[a] + k)``, so each skipped round is
-   credited once. Otherwise D is written as D2.
+6. Aggregate deficit: the grant settles the whole rounds count into D. Let
+   ``D0 = 0`` if ``fr[a]`` is set and ``D0 = D`` otherwise, and
+   ``c = u - rc[a]``, where u is 1 for a new-turn pick and 0 otherwise.
+   Quanta added never take D above ``3 * Q(g)`` and never lower it, so
+   ``D1 = D0 + c * Q(g)`` when ``c <= 0`` and
+   ``D1 = max(D0, min(D0 + c * Q(g), 3 * Q(g)))`` when ``c > 0``. Then
+   ``D2 = D1 - n``. If ``D2 > 0`` the turn stays open, and if ``D2 <= 0`` it
+   ends. The aggregate owes ``k = min(3, ceil(-D2 / Q(g)))`` rounds when
+   ``D2 < 0`` and ``k = 0`` otherwise. D is written as
+   ``sat16(D2 + k * Q(g))``, where sat16 clamps to -32768..32767, and at the
+   end of this cycle ``rc[a]`` becomes k and ``fr[a]`` is cleared. D1 and D2
+   are exact, and 18-bit signed values hold them.
 
 A turn end clears ``ot[a]``, except when a younger new-turn pick of the same
 aggregate is in S1, S2 or S3 in this cycle, because that pick has already begun
-the next turn. When ``ro`` is changed by S4 and by the pointer in the same
-cycle, the lowering or clearing applies first and the addition after it.
+the next turn.
+
+Decide reads ``hk``, ``rc`` and ``fr`` as the flip-flops hold them in its own
+cycle. These reads and the turn end above are its timing exceptions. A HEAD
+or EMPTY counts from the edge given in Updates, whatever the order of the
+requests, and ``rc`` and ``fr`` already hold the crossings by a younger
+new-turn pick made one cycle after this request's S1, and by a younger owed
+pick made one or two cycles after it. Crossings that land in the decision's
+own cycle come after it.
 
 Rate-blocked bits clear all together at the end of every cycle in which the
 shard's 16-bit cycle count is P - 1 or more, where P is the rate-block period
@@ -307,6 +363,68 @@ after each clear, and a write of P does not restart it. A lowered P
 therefore takes effect at once, and a raised one lets the count run on to
 the new P - 1. A RATE decided in a clearing cycle leaves its bit set.
 
+Byte shares
+~~~~~~~~~~~
+
+Aggregates of one group that stay backlogged get the same bytes over many
+rounds, whatever their packet lengths. A round here is a *circuit* of the
+pointer. A new turn moves ``cur[g]`` forward past the passed aggregates to
+its own, which is a whole circuit when it lands on the old pointer, and an
+owed pick adds m circuits. In every circuit each aggregate is credited one
+quantum, by the new-turn mark or by a crossing, and every grant pays its
+bytes out of D. Several turns of a group can be open at once, because a turn
+whose heads are all in flight cannot be resumed and the next request starts
+a new turn elsewhere. Rounds due keep the quanta of such turns until their
+next grant.
+
+Some credit is given up on purpose. Rounds due beyond three, and quanta
+that would take D above ``3 * Q(g)``, are lost, so an aggregate that cannot
+keep up falls behind instead of storing up a burst. When ``Q(g)`` is above
+10,922 bytes, credit above 32,767 is lost as well, because D saturates
+there. An idle aggregate
+collects nothing, and once the pointer has crossed it, it starts afresh, as
+in deficit round robin. One that gets a packet before the pointer reaches it
+resumes its open turn with the deficit it had. Rounds owed beyond three stay
+in D as a negative value and are paid by later turns.
+
+``Q(g)`` must be at least half the longest packet that the group's flows
+carry. Longer packets are scheduled and no field wraps, but an aggregate
+whose deficit is below 0 and that owes no rounds can be picked again, so
+such an aggregate can get more than its share.
+
+Verification checks the shares against one figure. Over any span of T
+cycles in which ``cur[g]`` makes at least 100 circuits, every aggregate of
+the group whose two flows stay backlogged through the span is granted at
+least 95% of the mean bytes of those aggregates, provided that:
+
+- the group's requests reach S1 once every s cycles, with s = 1, 2, 4 or 8;
+- every grant is taken at once and the buffer manager answers it in the next
+  cycle, and the block grants at most one L and one C a cycle, so that each
+  head is back 13 cycles after its pick (see Consecutive grants to one
+  aggregate);
+- the other aggregates of the group have both flows empty;
+- no RATE, no ring table access to the shard and no register write falls in
+  the span;
+- WL = WC for each aggregate, and no packet is longer than ``2 * Q(g)``;
+- at equal bytes, split equally between the two flows of each aggregate, no
+  flow needs more than half of the requests that its head can serve. With
+  ``n(a, f)`` the mean packet length of flow f of aggregate a, and S the sum
+  over the backlogged aggregates of ``(1 / n(a, 0) + 1 / n(a, 1)) / 2``,
+  this is ``1 / (n(a, f) * S) <= 1 / (2 * ceil(13 / s))`` for every flow.
+
+When a flow needs more, its aggregate is bound by what its heads can carry,
+``C(a) = (n(a, 0) + n(a, 1)) * T / (ceil(13 / s) * s)``, and gets C(a) less
+the picks lost when several heads come back for one request. The other
+aggregates then share the rest. For example, with one request every fourth
+cycle and six aggregates, two each with 64, 700 and 1,500-byte packets on
+both flows, a 64-byte flow needs 0.22 of the requests at equal bytes and its
+head can take 0.25. Every aggregate of that group gets at least 95% of the
+smaller of the mean and C(a) at s = 1, 2, 4 and 8, which the testbench
+checks. With one request every cycle its 64-byte aggregates are bound by
+C(a), 128 bytes every 13 cycles. Where several aggregates are bound at s =
+2, each got at least 92% of C(a) in the runs of the reference model that the
+plan lists.
+
 Time base
 ~~~~~~~~~
 
@@ -324,9 +442,11 @@ Updates
 
 Stream 0 writes L head lengths and stream 1 C head lengths. An update
 accepted at edge k reaches its shard's head table at edge k+3. A HEAD writes
-the length and sets ``hk[a][f]``, and an EMPTY clears ``hk[a][f]``. The bit
-changes at edge k+5, so a decide in the cycle after edge k+5 is the first to
-see it. A request whose S1 ends at edge k+3 or later reads the new length.
+the length, sets ``hk[a][f]`` and clears ``em[a][f]``, and an EMPTY clears
+``hk[a][f]`` and sets ``em[a][f]``, so ``em[a][f]`` is set while the flow is
+empty. The bits change at edge k+5, so a decide in the cycle after edge k+5
+is the first to see them. A request whose S1 ends at edge k+3 or later reads
+the new length.
 
 The picker counts a HEAD two cycles earlier than the decide stage does.
 In the cycles after edges k+3 and k+4, while the update is on its way to
@@ -445,8 +565,9 @@ serves stream 0 first.
      - outcome
    * - core (``core_rst_n`` low, or PLL lock lost)
      - Pipelines, slots, FIFOs, credits, head-known, rate-blocked, open-turn
-       and rounds-owed bits and pointers clear. Requests and grants in flight
-       are void, and no grant is given for a request accepted before the reset.
+       and fresh bits, rounds counts and pointers clear, and empty bits are
+       set. Requests and grants in flight are void, and no grant is given for
+       a request accepted before the reset.
        ``upd_resync`` rises at the first core edge after the reset reaches
        the core domain and stays high until every shard has swept its
        tables. ``req*_ready`` and ``upd*_ready`` stay low for that time and
@@ -641,9 +762,13 @@ one cycle, and the access takes the empty slot as S1 to S5. Within that order
 of slots the access behaves like a request. A write of a token or deficit word
 is seen by every younger request and by no older one, a config write is seen by
 requests whose S1 comes after the access's S1, and a read returns the value
-that a request in its place would see. A register write takes effect in the
-core domain a few ring cycles after the write response is sent, in no stated
-order against the requests of that time.
+that a request in its place would see. A deficit write replaces D and F of
+both aggregates of its row and leaves their rounds counts, fresh and
+open-turn bits as they are, and the next grant of a fresh aggregate does not
+use the D that a read returns. A register write takes effect in the core
+domain a few ring cycles after the write response is sent, in no stated order
+against the requests of that time. A quantum changed in this way applies to
+the decisions after it, and D is kept.
 
 The time from a request packet to its response is not specified, in ring
 cycles or otherwise, for any node and any status. A master must not assume a
diff --git a/doc/plan.rst b/doc/plan.rst
index 5fe3413..31c1fb8 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -216,6 +216,52 @@ and a 2-bit rounds-owed count. That is 6 bits an aggregate, or 2,304 flops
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
@@ -269,12 +315,12 @@ the request.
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
@@ -352,6 +398,37 @@ over S2 and S3 for the same reason. S2 starts ``now - L`` and the partial
 products of ``R * elapsed`` (16 x 10 bits) once the read data arrives, and
 S3 only finishes the product and the clamp.
 
+The fairness change keeps both loops as they are. In S1 the searches and
+the in-flight count do not change, and the resume search takes its start
+from a second pointer register per group, ``rs[g]``, kept like ``cur[g]`` as
+an index and a mask (4 x 103 flops). Every pick loads it with the aggregate
+after the picked one, from the find-first's own output, as a new turn loads
+``cur[g]``. An owed pick needs m, the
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
@@ -1382,18 +1459,20 @@ numbered as in Numbering.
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
@@ -1518,6 +1597,13 @@ From here on an RTL change needs a reason from a report, a review finding or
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
