--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -226,13 +226,13 @@
 and in Updates.
 
 For each aggregate the shard keeps head-known bits ``hk[a][f]``, a
-rate-blocked bit ``rb[a]``, an open-turn bit ``ot[a]`` and a rounds-owed
-count ``ro[a]`` (0 to 3) in flip-flops. For each group it keeps a pointer
-``cur[g]`` in flip-flops, which resets to the group's first aggregate. Its
-tables hold, for each aggregate, tokens T (24-bit signed), last refill time
-L (16 bits), aggregate deficit D (16-bit signed), flow deficit F (15-bit
-signed), head lengths ``len[a][f]`` and the configuration (rate R, burst B,
-weights WL and WC).
+rate-blocked bit ``rb[a]``, an open-turn bit ``ot[a]``, a round-due bit
+``rd[a]`` and a rounds-owed count ``ro[a]`` (0 to 3) in flip-flops. For each
+group it keeps a pointer ``cur[g]`` in flip-flops, which resets to the
+group's first aggregate. Its tables hold, for each aggregate, tokens T
+(24-bit signed), last refill time L (16 bits), aggregate deficit D (16-bit
+signed), flow deficit F (15-bit signed), head lengths ``len[a][f]`` and the
+configuration (rate R, burst B, weights WL and WC).
 
 Pick (S1)
 ~~~~~~~~~
@@ -256,9 +256,12 @@
 2. *new turn*: the first available aggregate searching from ``cur[g]+1``
    upwards and wrapping, with ``cur[g]`` itself last. ``ot[a]`` is set and
    ``cur[g]`` becomes a. Every aggregate strictly between the old pointer
-   and a (in search order) has its ``ro`` lowered by one at the end of the
-   next cycle, where it is not already 0. The request carries a new-turn
-   mark, so S4 adds the group quantum.
+   and a (in search order) is *passed* at the end of the next cycle. A
+   passed aggregate whose ``ro`` is not 0 has it lowered by one. One whose
+   ``ro`` is 0 while ``ot`` is set, so that the pointer passes a turn that
+   is still open, has ``rd`` set instead. Both take ``ro`` after a clear of
+   that cycle (rule 3) and ``ot`` as the flip-flops hold it in that cycle.
+   The request carries a new-turn mark, so S4 adds the group quantum.
 3. *owed*: if no aggregate is available, the first aggregate held by rounds,
    searching as in 2. It starts a new turn as in 2, and every ``ro`` of the
    group is cleared at the end of this cycle, so that a group whose only
@@ -275,7 +278,8 @@
 1. Refill: ``T1 = min(B, T + R * min(now - L mod 2^16, 1023))``.
 2. Eligibility: if ``T1 < 0`` the status is RATE. ``rb[a]`` is set, T
    becomes T1 and L becomes ``now``, D and F are unchanged, and the turn
-   ends (below). No quantum is added, even for a new-turn pick.
+   ends (below). No quantum is added, even for a new-turn pick, and
+   ``rd[a]`` is unchanged.
 3. Flow choice: let ``kL = hk[a][0]`` and ``kC = hk[a][1]`` as the
    flip-flops hold them in this cycle. L is chosen if ``kL`` and (not ``kC``
    or ``F >= 0``), else C if ``kC``. If neither is known the status is NONE
@@ -287,9 +291,12 @@
    ``F = sat15(F - ((n * (WC + 1)) >> 3))`` and a grant of C gives
    ``F = sat15(F + ((n * (WL + 1)) >> 3))``. sat15 clamps to -16384..16383.
    When only one flow was known, F is unchanged.
-6. Aggregate deficit: ``D2 = D + Q(g) - n`` for a new-turn pick and
-   ``D2 = D - n`` otherwise. If ``D2 > 0`` the turn stays open. If
-   ``D2 <= 0`` the turn ends. If ``D2 < 0`` the aggregate owes
+6. Aggregate deficit: ``D1 = D + Q(g)`` for a new-turn pick and
+   ``D1 = D`` otherwise. If ``rd[a]`` is set as the flip-flops hold it in
+   this cycle, the round due is added as
+   ``D1 = min(D1 + Q(g), 3 * Q(g), 32767)`` and ``rd[a]`` is cleared at the
+   end of this cycle. Then ``D2 = D1 - n``. If ``D2 > 0`` the turn stays
+   open. If ``D2 <= 0`` the turn ends. If ``D2 < 0`` the aggregate owes
    ``k = min(3, ceil(-D2 / Q(g)))`` rounds. D is then written as ``D2 + k * Q(g)``
    and ``ro[a]`` becomes ``min(3, ro[a] + k)``, so each skipped round is
    credited once. Otherwise D is written as D2.
@@ -298,6 +305,8 @@
 aggregate is in S1, S2 or S3 in this cycle, because that pick has already begun
 the next turn. When ``ro`` is changed by S4 and by the pointer in the same
 cycle, the lowering or clearing applies first and the addition after it.
+In the same way, a clear of ``rd`` by S4 applies before a pass that sets it
+in the same cycle.
 
 Rate-blocked bits clear all together every P cycles, where P is the
 rate-block period (shard register 7). The shard counts cycles from 0 after a
@@ -305,6 +314,38 @@
 P - 1, and the count then starts again from 0. A RATE decided in that cycle
 leaves its bit set.
 
+Byte shares
+~~~~~~~~~~~
+
+A round of group g is one circuit of ``cur[g]`` through the group. In every
+round each backlogged aggregate is credited one quantum, in one of three
+ways. It begins a new turn and S4 adds Q(g), or it is passed while it owes
+rounds and uses up a quantum that it was credited in advance, or it is
+passed while its turn is still open and ``rd`` carries the quantum to its
+next grant. Aggregates of one group that stay backlogged therefore get the
+same bytes over many rounds, whatever their packet lengths, as long as each
+can take the picks that its share needs. Several turns of a group can be
+open at once, because a turn whose heads are all in flight cannot be
+resumed and the next request starts a new turn elsewhere. Without ``rd`` the
+pointer would pass such a turn and its aggregate would lose that round.
+
+When an aggregate's own head updates come too late for a pick, what it gets
+depends on its turn. If its turn is open when the pointer passes it, the
+round is kept in ``rd`` and added at its next grant. If its turn has ended
+and it owes nothing, it gets nothing for that round, as an aggregate without
+a backlog would. A pass that finds ``rd`` already set is lost, and so is the
+part of a credit above 3Q(g). An aggregate that cannot keep up therefore
+falls behind, instead of storing up a burst of more than three quanta.
+
+Verification takes "can take its picks" to mean that, at equal bytes, the
+aggregate needs at most half of the requests that its two heads can serve.
+A head can be picked once every 13 cycles (see Consecutive grants to one
+aggregate), so with one request for the group every s cycles the two heads
+serve at most 2 / ceil(13 / s) of the group's requests. Under that
+condition, and with packets no longer than 2Q(g), every aggregate gets at
+least 95% of the group's mean bytes over 100 credited rounds of each (new
+turns and rounds due).
+
 Time base
 ~~~~~~~~~
 
@@ -427,9 +468,10 @@
    * - reset alone
      - outcome
    * - core (``core_rst_n`` low, or PLL lock lost)
-     - Pipelines, slots, FIFOs, credits, head-known, rate-blocked, open-turn
-       and rounds-owed bits and pointers clear. Requests and grants in flight
-       are void, and no grant is given for a request accepted before the reset.
+     - Pipelines, slots, FIFOs, credits, head-known, rate-blocked, open-turn,
+       round-due and rounds-owed bits and pointers clear. Requests and grants
+       in flight are void, and no grant is given for a request accepted
+       before the reset.
        ``upd_resync`` rises within 3 cycles of the reset reaching the core
        domain and stays high until every shard has swept its tables.
        ``req*_ready`` and ``upd*_ready`` stay low for that time and
