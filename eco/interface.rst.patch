--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -222,17 +222,20 @@
 
 A shard serves each request for group g in one pass through its pipeline.
 The outcome is defined by processing the requests of one shard one at a
-time in dispatch order, apart from the timing exceptions described in Pick
-and in Updates.
+time in dispatch order, apart from the timing exceptions described in Pick,
+Crossings, Decide and Updates.
 
-For each aggregate the shard keeps head-known bits ``hk[a][f]``, a
-rate-blocked bit ``rb[a]``, an open-turn bit ``ot[a]`` and a rounds-owed
-count ``ro[a]`` (0 to 3) in flip-flops. For each group it keeps a pointer
-``cur[g]`` in flip-flops, which resets to the group's first aggregate. Its
-tables hold, for each aggregate, tokens T (24-bit signed), last refill time
-L (16 bits), aggregate deficit D (16-bit signed), flow deficit F (15-bit
-signed), head lengths ``len[a][f]`` and the configuration (rate R, burst B,
-weights WL and WC).
+For each aggregate the shard keeps head-known bits ``hk[a][f]``, empty bits
+``em[a][f]``, a rate-blocked bit ``rb[a]``, an open-turn bit ``ot[a]``, a
+rounds count ``rc[a]`` (-3 to 3) and a fresh bit ``fr[a]`` in flip-flops. A
+positive rounds count is the number of rounds that the aggregate owes, and a
+negative one the number of rounds due to it. ``fr[a]`` is set only while
+``rc[a]`` is 0. For each group the shard keeps a pointer ``cur[g]`` in
+flip-flops, which resets to the group's first aggregate. Its tables hold,
+for each aggregate, tokens T (24-bit signed), last refill time L (16 bits),
+aggregate deficit D (16-bit signed), flow deficit F (15-bit signed), head
+lengths ``len[a][f]`` and the configuration (rate R, burst B, weights WL and
+WC).
 
 Pick (S1)
 ~~~~~~~~~
@@ -244,28 +247,63 @@
 cycle. Then:
 
 - a is *available* when ``heads[a] > inflight[a]``, ``rb[a] = 0`` and
-  ``ro[a] = 0``;
+  ``rc[a] <= 0``;
 - a is *held by rounds* when ``heads[a] > inflight[a]``, ``rb[a] = 0`` and
-  ``ro[a] > 0``.
+  ``rc[a] > 0``.
 
 The pick is the first match of these searches, in order:
 
 1. *resume*: the first available aggregate with ``ot[a] = 1``, searching
    from ``cur[g]`` upwards, wrapping within the group. The pointer does not
-   move and no quantum is added.
+   move.
 2. *new turn*: the first available aggregate searching from ``cur[g]+1``
    upwards and wrapping, with ``cur[g]`` itself last. ``ot[a]`` is set and
-   ``cur[g]`` becomes a. Every aggregate strictly between the old pointer
-   and a (in search order) has its ``ro`` lowered by one at the end of the
-   next cycle, where it is not already 0. The request carries a new-turn
-   mark, so S4 adds the group quantum.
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
+   round the group, so every aggregate of the group is crossed m times at
+   the end of this cycle. The request then starts a new turn as in 2. If the
+   picked aggregate's count was above m, it still owes ``rc[a] - m`` rounds
+   after those crossings, and its grant settles them (see Decide). A group
+   whose only backlogged aggregates owe rounds is therefore never left idle.
 4. Otherwise the status is NONE, nothing is read or written, and no state
    changes.
 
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
 
@@ -275,11 +313,11 @@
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
@@ -287,40 +325,111 @@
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
+
+Rate-blocked bits clear all together at the end of every cycle in which the
+shard's 16-bit cycle count is P - 1 or more, where P is the rate-block period
+(shard register 7). The count starts from 0 after a core reset and again
+after each clear, so a lowered P takes effect at once. A RATE decided in a
+clearing cycle leaves its bit set.
+
+Byte shares
+~~~~~~~~~~~
 
-Rate-blocked bits clear all together every P cycles, where P is the
-rate-block period (shard register 7). The shard counts cycles from 0 after a
-core reset and clears the bits at the end of the cycle in which the count is
-P - 1, and the count then starts again from 0. A RATE decided in that cycle
-leaves its bit set.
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
+keep up falls behind instead of storing up a burst. An idle aggregate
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
+Verification checks the shares against one figure. Over any span in
+which ``cur[g]`` makes at least 100 circuits, every aggregate of the group
+whose two flows stay backlogged through the span is granted at least 95% of
+the mean bytes of those aggregates, provided that:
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
+  this is ``1 / (n(a, f) * S) <= 1 / ceil(13 / s)`` for every flow.
+
+For example, at one request every fourth cycle a head can serve a quarter
+of the requests. Twelve aggregates, four each with 64, 700 and 1,500-byte
+packets on both flows, meet the last condition, because a 64-byte flow needs
+0.11 of the requests. Six aggregates, two of each, do not, because a 64-byte
+flow then needs 0.22.
 
 Time base
 ~~~~~~~~~
 
-The top counts core cycles and advances a 16-bit time value every P cycles
-(top register 2, P >= 8), so a refill uses ticks of P cycles. ``now`` is the
-time value as it stood two cycles before the request's S2 cycle. Time and
-the cycle count restart from 0 at a core reset.
+The top counts core cycles in a 16-bit count, from 0 after a core reset. At
+the end of a cycle in which the count is P - 1 or more, where P is the tick
+period (top register 2, P >= 8), the 16-bit time value advances by one and
+the count starts again from 0. A refill therefore uses ticks of P cycles,
+and a lowered P takes effect at once. ``now`` is the time value as it stood
+two cycles before the request's S2 cycle. The time value restarts from 0 at
+a core reset.
 
 Updates
 ~~~~~~~
 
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
@@ -428,8 +537,9 @@
      - outcome
    * - core (``core_rst_n`` low, or PLL lock lost)
      - Pipelines, slots, FIFOs, credits, head-known, rate-blocked, open-turn
-       and rounds-owed bits and pointers clear. Requests and grants in flight
-       are void, and no grant is given for a request accepted before the reset.
+       and fresh bits, rounds counts and pointers clear, and empty bits are
+       set. Requests and grants in flight are void, and no grant is given for
+       a request accepted before the reset.
        ``upd_resync`` rises within 3 cycles of the reset reaching the core
        domain and stays high until every shard has swept its tables.
        ``req*_ready`` and ``upd*_ready`` stay low for that time and
@@ -596,9 +706,14 @@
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
+against the requests of that time, and so does the return of the registers
+to their defaults at a ring reset. A quantum changed in this way applies to
+the decisions after it, and D is kept.
 
 Shard partition ports
 ---------------------
