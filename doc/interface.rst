brocket-asfs interface
======================

brocket-asfs schedules downstream packets for 32 service groups. A channel
request names a channel, and the block answers with exactly one grant word
for it: the aggregate and flow that may send, or the reason that none may.
The buffer manager tells the block which flows have a packet at their head.
Software reaches the registers and tables over a register ring.

This document gives everything that is seen at the ports and through the
ring, to the cycle where it matters, so that a testbench and a reference
model can be written from it alone. Numbers and names here are the ones the
RTL, the model and the testbench use.

Clocks and cycles
-----------------

All request, grant and update ports belong to the core clock. The core clock
is made inside the block by its PLL, so the block forwards it on two output
ports, ``clk_north`` beside the request ports and ``clk_east`` beside the
grant and update ports. The request source and the buffer manager launch and
capture on these clocks. Both are taps of the core clock tree, so their edges
reach the ports with the same latency as the port registers' clocks.

A *cycle* below is one core clock period (1.111 ns at 900 MHz). "Accepted at
edge k" means that valid and ready were both sampled high at rising edge k.
The ring runs on ``ring_clk`` (100 MHz), the PLL reference on ``pll_ref_clk``
(100 MHz), and the three are asynchronous to each other.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``req{i}_valid``, ``req{i}_channel`` (i = 0..3)
     - in
     - 1, 8
     - core
     - channel request on stream i
   * - ``req{i}_ready``
     - out
     - 1
     - core
     - the request slot of stream i takes a request
   * - ``gnt{i}_valid``, ``gnt{i}_data``
     - out
     - 1, 40
     - core
     - grant word for stream i
   * - ``gnt{i}_ready``
     - in
     - 1
     - core
     - the buffer manager takes the grant
   * - ``upd{j}_valid``, ``upd{j}_data`` (j = 0, 1)
     - in
     - 1, 30
     - core
     - backlog update, stream 0 for low-latency flows, 1 for classic flows
   * - ``upd{j}_ready``
     - out
     - 1
     - core
     - the block takes an update
   * - ``upd_resync``
     - out
     - 1
     - core
     - resynchronization request to the buffer manager
   * - ``clk_north``, ``clk_east``
     - out
     - 1
     - core
     - forwarded core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring
     - ring clock and reset (active low, asynchronous assertion)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - ring words from the ring master
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - the block takes a ring word
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - ring words back to the master
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - the master takes a ring word
   * - ``pll_ref_clk``, ``ref_rst_n``
     - in
     - 1
     - ref
     - PLL reference clock and reset
   * - ``test_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - test
     - scan shift clock, test mode and scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25
     - test
     - scan chains (three per shard, one for the top)

Every valid/ready port follows the usual rule. A transfer happens at an
edge where both are high, valid stays high and data stays stable until then,
and ready must not depend on anything that the other side drives in the same
cycle.
All of ``req*_ready``, ``upd*_ready``, ``gnt*_valid``, ``gnt*_data`` and
``upd_resync`` come from registers or from register outputs through logic
inside the block, never from an input port in the same cycle.

Channel numbering
-----------------

A request's 8-bit channel selects the shard with bits 7:5, the service group
within the shard with bits 4:3, and the channel within the group with bits
2:0. Shard s therefore owns groups 4s to 4s+3. Each shard holds A aggregates
(A = 384), numbered locally 0 to A-1. Aggregate a belongs to group
a / (A/4). The global aggregate number is the shard number followed by the
10-bit local number (13 bits). Every aggregate has a low-latency flow L
(flow 0) and a classic flow C (flow 1).

Grant word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:32
     - channel, as requested
   * - 31:19
     - global aggregate (0 for NONE)
   * - 18
     - flow, 0 for L and 1 for C (0 unless GRANT)
   * - 17:4
     - packet length in bytes (0 unless GRANT)
   * - 3:2
     - status: 0 NONE, 1 GRANT, 2 RATE (3 is never sent)
   * - 1
     - parity error seen while serving this request
   * - 0
     - spare, 0

Update word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 29:17
     - global aggregate
   * - 16:15
     - op: 1 HEAD, 2 EMPTY; 0 and 3 are ignored
   * - 14:1
     - head length in bytes (HEAD only)
   * - 0
     - spare, ignored

An update whose local aggregate number is A or more is ignored.

Request and grant streams
-------------------------

Each request stream has a single-entry slot and a credit counter of 16, which
counts grants that are not yet taken from the stream's 16-entry output FIFO. A
grant taken at the end of cycle c (``gnt{i}_valid`` and ``gnt{i}_ready`` both
high) returns its credit at the end of cycle c + 1, so it can raise
``req{i}_ready`` from cycle c + 2 on. The taken grant is registered next to the
east edge, because the path from ``gnt{i}_ready`` to the counters at the middle
of the north edge does not fit in one cycle after the 420 ps input delay.
``req{i}_ready`` is high when the block is out of core reset and every shard
has reported its table sweep done, the stream has a credit, and the slot is
empty or is dispatched in this cycle. Every accepted request yields exactly one
grant word on the same stream, and the grants of one stream come out in request
order. Grants never stall the shards. While ``gnt{i}_ready`` is low, the FIFO
fills and the credits then stop the acceptance of requests.

Each shard takes at most one request a cycle. Its arbiter serves the four
slots that hold a request for it in round-robin order, beginning after the
stream served last. A cycle in which the shard needs a slot for a ring table
access dispatches nothing to that shard (see Ring access against traffic).

A request accepted at edge k and dispatched at once, with the FIFO empty
and ``gnt{i}_ready`` high, gives ``gnt{i}_valid`` high in the cycle that ends
at edge k+12. Each cycle that the request waits in its slot adds one to this
latency. With all four streams on one shard a request waits at most
three cycles, and at most one more when a ring table access falls in that
wait, so the latency with ``gnt{i}_ready`` high is at most 16 cycles. A
request dispatched in cycle d is processed by the shard pipeline with S0 in
cycle d+1, S1 (pick) in d+2, S2 in d+3, S3 in d+4, S4 (decide) in d+5 and
S5 (write) in d+6.

Scheduling
----------

A shard serves each request for group g in one pass through its pipeline.
The outcome is defined by processing the requests of one shard one at a
time in dispatch order, apart from the timing exceptions described in Pick,
Crossings, Decide and Updates.

For each aggregate the shard keeps head-known bits ``hk[a][f]``, empty bits
``em[a][f]``, a rate-blocked bit ``rb[a]``, an open-turn bit ``ot[a]``, a
rounds count ``rc[a]`` (-3 to 3) and a fresh bit ``fr[a]`` in flip-flops. A
positive rounds count is the number of rounds that the aggregate owes, and a
negative one the number of rounds due to it. ``fr[a]`` is set only while
``rc[a]`` is 0. For each group the shard keeps a pointer ``cur[g]`` and a resume
start ``rs[g]`` in flip-flops, which both reset to the group's first
aggregate. Its tables hold,
for each aggregate, tokens T (24-bit signed), last refill time L (16 bits),
aggregate deficit D (16-bit signed), flow deficit F (15-bit signed), head
lengths ``len[a][f]`` and the configuration (rate R, burst B, weights WL and
WC).

Pick (S1)
~~~~~~~~~

In the cycle of its S1 the request's group is searched among its A/4
aggregates. Let ``inflight[a]`` be the number of older requests of this
shard that picked aggregate a and are in S2, S3 or S4 in this cycle, and
``heads[a] = hk[a][0] + hk[a][1]`` as the flip-flops hold them in this
cycle. Then:

- a is *available* when ``heads[a] > inflight[a]``, ``rb[a] = 0`` and
  ``rc[a] <= 0``;
- a is *held by rounds* when ``heads[a] > inflight[a]``, ``rb[a] = 0`` and
  ``rc[a] > 0``.

The pick is the first match of these searches, in order:

1. *resume*: the first available aggregate with ``ot[a] = 1``, searching
   from ``rs[g]`` upwards, wrapping within the group. The pointer does not
   move.
2. *new turn*: the first available aggregate searching from ``cur[g]+1``
   upwards and wrapping, with ``cur[g]`` itself last. ``ot[a]`` is set and
   ``cur[g]`` becomes a. The aggregates strictly between the old pointer and
   a (in search order) are *passed*. When a is the old pointer itself, every
   other aggregate of the group is passed, because the pointer has gone once
   round the group. Each passed aggregate is crossed once at the end of the
   next cycle (see Crossings). The request carries a new-turn mark.
3. *owed*: if no aggregate is available, the first aggregate held by
   rounds, searching as in 2. Let m be the least ``rc`` among the
   aggregates held by rounds in this cycle. The pointer first goes m times
   round the group, so every aggregate of the group, the picked one
   included, is crossed m times at the end of this cycle. The request then starts a new turn as in 2. If the
   picked aggregate's count was above m, it still owes ``rc[a] - m`` rounds
   after those crossings, and its grant settles them (see Decide). A group
   whose only backlogged aggregates owe rounds is therefore never left idle.
4. Otherwise the status is NONE, nothing is read or written, and no state
   changes.

After a pick of any kind, ``rs[g]`` becomes the aggregate after the picked
one, wrapping within the group, at the end of the cycle. Open turns whose
heads are back are therefore resumed in turn, and not always the one
nearest the pointer first.

Crossings
~~~~~~~~~

Each circuit of the pointer round its group credits every aggregate of the
group with one quantum. An aggregate on which a new turn starts gets it
from the new-turn mark in Decide. Every other aggregate is *crossed*, with
this effect:

- if ``rc[a] > 0``, it is lowered by one, which pays a round owed;
- otherwise, if ``em[a][0]`` and ``em[a][1]`` are both set, the aggregate is
  idle. ``ot[a]`` is cleared, ``rc[a]`` becomes 0 and ``fr[a]`` is set, so
  that its next grant starts from a deficit of 0 and keeps nothing of the
  credit it had;
- otherwise, unless ``rb[a]`` or ``fr[a]`` is set, ``rc[a]`` is lowered by
  one, to no less than -3. The round due is added at the aggregate's next
  grant.

A turn that stays open while all its heads are in flight therefore keeps
its quantum when the pointer passes it, and so does a closed turn whose
heads are waiting for their updates. A rate-blocked aggregate collects no
rounds due, because its rate, not the round robin, limits it while it is
blocked.

When one aggregate is changed in several ways in a cycle, the decision of
S4 applies first, then the m crossings of an owed pick made in this cycle,
then the crossings by the new turn of the previous cycle, and a new-turn
pick in this cycle sets ``ot[a]`` last. A crossing therefore takes ``rc``
and ``fr`` after that decision, and ``em`` and ``rb`` as the flip-flops hold
them in its cycle.

Decide (S4)
~~~~~~~~~~~

With (T, L, D, F) the aggregate's latest values, ``now`` the time value of
the request (see Time base) and R, B the configuration as read:

1. Refill: ``T1 = min(B, T + R * min(now - L mod 2^16, 1023))``.
2. Eligibility: if ``T1 < 0`` the status is RATE. ``rb[a]`` is set, T
   becomes T1 and L becomes ``now``, D and F are unchanged, and the turn
   ends (below). No quantum is added, even for a new-turn pick, and
   ``rc[a]`` and ``fr[a]`` are unchanged.
3. Flow choice: let ``kL = hk[a][0]`` and ``kC = hk[a][1]``. L is chosen if
   ``kL`` and (not ``kC`` or ``F >= 0``), else C if ``kC``. If neither is
   known the status is NONE with the aggregate field 0, and nothing changes.
4. Grant: the status is GRANT with the chosen flow and its head length n.
   ``hk[a][f]`` is cleared at the end of this cycle. T becomes ``T1 - n``
   and L becomes ``now``.
5. Flow deficit: when both ``kL`` and ``kC`` were set, a grant of L gives
   ``F = sat15(F - ((n * (WC + 1)) >> 3))`` and a grant of C gives
   ``F = sat15(F + ((n * (WL + 1)) >> 3))``. sat15 clamps to -16384..16383.
   When only one flow was known, F is unchanged.
6. Aggregate deficit: the grant settles the whole rounds count into D. Let
   ``D0 = 0`` if ``fr[a]`` is set and ``D0 = D`` otherwise, and
   ``c = u - rc[a]``, where u is 1 for a new-turn pick and 0 otherwise.
   Quanta added never take D above ``3 * Q(g)`` and never lower it, so
   ``D1 = D0 + c * Q(g)`` when ``c <= 0`` and
   ``D1 = max(D0, min(D0 + c * Q(g), 3 * Q(g)))`` when ``c > 0``. Then
   ``D2 = D1 - n``. If ``D2 > 0`` the turn stays open, and if ``D2 <= 0`` it
   ends. The aggregate owes ``k = min(3, ceil(-D2 / Q(g)))`` rounds when
   ``D2 < 0`` and ``k = 0`` otherwise. D is written as
   ``sat16(D2 + k * Q(g))``, where sat16 clamps to -32768..32767, and at the
   end of this cycle ``rc[a]`` becomes k and ``fr[a]`` is cleared. D1 and D2
   are exact, and 18-bit signed values hold them.

A turn end clears ``ot[a]``, except when a younger new-turn pick of the same
aggregate is in S1, S2 or S3 in this cycle, because that pick has already begun
the next turn.

Decide reads ``hk``, ``rc`` and ``fr`` as the flip-flops hold them in its own
cycle. These reads and the turn end above are its timing exceptions. A HEAD
or EMPTY counts from the edge given in Updates, whatever the order of the
requests, and ``rc`` and ``fr`` already hold the crossings by a younger
new-turn pick made one cycle after this request's S1, and by a younger owed
pick made one or two cycles after it. Crossings that land in the decision's
own cycle come after it.

Rate-blocked bits clear all together at the end of every cycle in which the
shard's 16-bit cycle count is P - 1 or more, where P is the rate-block period
(shard register 7). The count starts from 0 after a core reset and again
after each clear, and a write of P does not restart it. A lowered P
therefore takes effect at once, and a raised one lets the count run on to
the new P - 1. A RATE decided in a clearing cycle leaves its bit set.

Byte shares
~~~~~~~~~~~

Aggregates of one group that stay backlogged get the same bytes over many
rounds, whatever their packet lengths. A round here is a *circuit* of the
pointer. A new turn moves ``cur[g]`` forward past the passed aggregates to
its own, which is a whole circuit when it lands on the old pointer, and an
owed pick adds m circuits. In every circuit each aggregate is credited one
quantum, by the new-turn mark or by a crossing, and every grant pays its
bytes out of D. Several turns of a group can be open at once, because a turn
whose heads are all in flight cannot be resumed and the next request starts
a new turn elsewhere. Rounds due keep the quanta of such turns until their
next grant.

Some credit is given up on purpose. Rounds due beyond three, and quanta
that would take D above ``3 * Q(g)``, are lost, so an aggregate that cannot
keep up falls behind instead of storing up a burst. When ``Q(g)`` is above
10,922 bytes, credit above 32,767 is lost as well, because D saturates
there. An idle aggregate
collects nothing, and once the pointer has crossed it, it starts afresh, as
in deficit round robin. One that gets a packet before the pointer reaches it
resumes its open turn with the deficit it had. Rounds owed beyond three stay
in D as a negative value and are paid by later turns.

``Q(g)`` must be at least half the longest packet that the group's flows
carry. Longer packets are scheduled and no field wraps, but an aggregate
whose deficit is below 0 and that owes no rounds can be picked again, so
such an aggregate can get more than its share.

Verification checks the shares against one figure. Over any span of T
cycles in which ``cur[g]`` makes at least 100 circuits, every aggregate of
the group whose two flows stay backlogged through the span is granted at
least 95% of the mean bytes of those aggregates, provided that:

- the group's requests reach S1 once every s cycles, with s = 1, 2, 4 or 8;
- every grant is taken at once and the buffer manager answers it in the next
  cycle, and the block grants at most one L and one C a cycle, so that each
  head is back 13 cycles after its pick (see Consecutive grants to one
  aggregate);
- the other aggregates of the group have both flows empty;
- no RATE, no ring table access to the shard and no register write falls in
  the span;
- WL = WC for each aggregate, and no packet is longer than ``2 * Q(g)``;
- at equal bytes, split equally between the two flows of each aggregate, no
  flow needs more than half of the requests that its head can serve. With
  ``n(a, f)`` the mean packet length of flow f of aggregate a, and S the sum
  over the backlogged aggregates of ``(1 / n(a, 0) + 1 / n(a, 1)) / 2``,
  this is ``1 / (n(a, f) * S) <= 1 / ceil(13 / s)`` for every flow.

When a flow needs more, its aggregate is bound by what its heads can carry,
``C(a) = (n(a, 0) + n(a, 1)) * T / (ceil(13 / s) * s)``, and gets C(a) less
the picks lost when several heads come back for one request. The other
aggregates then share the rest. For example, with one request every fourth
cycle and six aggregates, two each with 64, 700 and 1,500-byte packets on
both flows, a 64-byte flow needs 0.22 of the requests at equal bytes and its
head can take 0.25. Every aggregate of that group gets at least 95% of the
smaller of the mean and C(a) at s = 1, 2, 4 and 8, which the testbench
checks. With one request every cycle its 64-byte aggregates are bound by
C(a), 128 bytes every 13 cycles. Where several aggregates are bound at s =
2, each got at least 92% of C(a) in the runs of the reference model that the
plan lists.

Time base
~~~~~~~~~

The top counts core cycles in a 16-bit count, from 0 after a core reset. At
the end of a cycle in which the count is P - 1 or more, where P is the tick
period (top register 2, P >= 8), the 16-bit time value advances by one and
the count starts again from 0. A write of P does not restart the count. A
refill therefore uses ticks of P cycles, a lowered P takes effect at once,
and a raised one lets the count run on to the new P - 1. ``now`` is the time
value as it stood two cycles before the request's S2 cycle. The time value
restarts from 0 at a core reset.

Updates
~~~~~~~

Stream 0 writes L head lengths and stream 1 C head lengths. An update
accepted at edge k reaches its shard's head table at edge k+3. A HEAD writes
the length, sets ``hk[a][f]`` and clears ``em[a][f]``, and an EMPTY clears
``hk[a][f]`` and sets ``em[a][f]``, so ``em[a][f]`` is set while the flow is
empty. The bits change at edge k+5, so a decide in the cycle after edge k+5
is the first to see them. A request whose S1 ends at edge k+3 or later reads
the new length.

The picker counts a HEAD two cycles earlier than the decide stage does.
In the cycles after edges k+3 and k+4, while the update is on its way to
the head-known bit, ``heads[a]`` in Pick counts the flow as known. A request
picked in the cycle after edge k+3 reads the new length at edge k+4 and
decides after edge k+5, so it always finds the head that it was picked for.
An EMPTY is not counted early.

The buffer manager sends one HEAD when a granted flow has another packet,
one EMPTY when it has none, and one HEAD when an empty flow receives a
packet. It never sends a HEAD for a flow whose head the block knows, so that
one packet is granted once. While ``upd_resync`` is high it discards the
updates that it has not sent, and after ``upd_resync`` falls it sends exactly
one HEAD for each flow that is not empty. A HEAD for a flow whose head is
known only replaces the length.

Consecutive grants to one aggregate
-----------------------------------

One aggregate can be granted in consecutive cycles, from different channels
of its group, once for each known head. Its L and C heads give two grants,
and a third waits for an update. The second pick is counted against the
first while that is in flight, so a pick never names an aggregate without a
head to grant.

When the buffer manager answers a grant in the cycle after it is taken, a
head is out of use for 12 cycles after its pick. The grant is taken 8 cycles
after the pick, the update is accepted one cycle later, and the picker counts
it 4 cycles after that. Each head can therefore be picked once every 13
cycles. A group that receives every request of its shard gives one grant a
cycle while it holds at least seven aggregates with both heads
known and not rate-blocked, and a group that receives a share r of the
requests needs 13r such heads. Fewer give NONE for the cycles in which every
backlogged aggregate of the group waits for an update. Seven aggregates give
14 heads against 13, so the bound also holds when the buffer manager answers
one cycle later.

Every grant costs one update on the stream of its flow class, and each
stream takes one update a cycle, so the block as a whole sustains at most
one L grant and one C grant a cycle. The buffer manager falls behind when
the shards grant more of one class than that, and heads then stay out of
use for longer.

Tables and parity
-----------------

.. list-table::
   :header-rows: 1

   * - table (space)
     - words
     - word of aggregate a
     - layout (bit 63 is parity unless stated)
   * - token (1)
     - A
     - a
     - 23:0 T, 39:24 L, 62:40 zero
   * - deficit (2)
     - A/2
     - a / 2
     - even a: 15:0 D, 30:16 F; odd a: 46:31 D, 61:47 F; 62 zero
   * - L head (3)
     - A/4
     - a / 4
     - field k = a mod 4 at 15k+14:15k: 15k+13:15k length, 15k+14 parity of
       the field; 63:60 zero, no word parity
   * - C head (4)
     - A/4
     - a / 4
     - as L head
   * - config (5)
     - A
     - a
     - 15:0 R, 38:16 B, 42:39 WL, 46:43 WC, 62:47 zero

Parity is even, which means that the covered bits, parity included, hold an
even number of ones. A request that picked an aggregate checks the words that
it reads from the macros for it, whatever its status: token, deficit, config,
and the aggregate's L and C head fields. A token, deficit or config word is
taken from a forward, and not checked, when a request or ring write one to
four slots older wrote the same row. A head field written in the same cycle
as it is read is taken from the write and checked. A failed check sets the grant's parity-error flag and the table's
sticky bit in shard register 1, and the request is otherwise served with the
data as read. The shard writes good parity on every write, so a bad word of the
token or deficit table is mended by the next grant of that aggregate, and a bad
config word by a ring write.

A ring access does not check parity. A read returns the word as stored,
parity bit included.

A parity-inject bit (shard register 2) inverts the parity of the next write
to its table and then clears itself. The writes that use it are a HEAD for a
head table, a GRANT, a RATE or a ring write for the token table, a GRANT or a
ring write for the deficit table, a ring write for the config table, and the
sweep for every table. An EMPTY, an ignored update, a NONE and the deficit
word of a RATE write nothing, so they leave the bit armed. A sweep with an
inject bit armed inverts the parity of word 0 of that table, field 0 for a
head table.

Resets
------

Every reset port is synchronized inside the block with asynchronous
assertion and synchronous release, and a low pulse of any width is a whole
reset, also while the clock of its domain is stopped. No port accepts a
transfer while the logic behind it is in reset. A core reset reaches the
port logic and every shard at the first core clock edge after
``core_rst_n`` falls or lock is lost, and a transfer accepted at that edge
is void like any other in flight. After a core reset every request arbiter
serves stream 0 first.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - core (``core_rst_n`` low, or PLL lock lost)
     - Pipelines, slots, FIFOs, credits, head-known, rate-blocked, open-turn
       and fresh bits, rounds counts and pointers clear, and empty bits are
       set. Requests and grants in flight are void, and no grant is given for
       a request accepted before the reset.
       ``upd_resync`` rises at the first core edge after ``core_rst_n``
       falls, the edge at which the ready outputs fall, and stays high until
       every shard has swept its tables. ``req*_ready`` and ``upd*_ready`` stay low for that time and
       ``gnt*_valid`` is low. ``upd*_ready`` rises and ``upd_resync`` falls
       one cycle after ``req*_ready`` rises. Each shard writes every table row with zeros and
       good parity, and each config word with shard register 8, in 256 cycles,
       then reports its sweep done. Registers keep their values. A ring table
       access is answered RETRY until the sweep is done.
   * - ring (``ring_rst_n`` low)
     - Every register returns to its default, the ring drops any word or
       packet in flight, and ``ring_in_ready`` and every node's output valid
       fall as soon as ``ring_rst_n`` falls, so nothing from before the
       reset leaves ``ring_out``. ``ring_in_ready`` stays low until the ring
       logic is out of reset. Core traffic, tables and the PLL continue, and the
       PLL keeps the controls that it last received.
   * - reference (``ref_rst_n`` low)
     - The PLL control flops return to divider 9, bandwidth 4, enabled, so
       the PLL restarts, loses lock and resets the core domain as above. The
       ring and its registers are not affected. The PLL control register
       keeps its value and is not sent again until it is written.

A ring reset does not undo a table write that a shard has already passed to
its core domain. Such a write lands, and only its response is lost. Every
node takes a packet whole before it passes it on, so on an otherwise idle
ring the node of shard s takes the last word of a request 7p ring cycles
after the block has taken it from the master. Here p is the shard's place
on the ring, 1 to 4 for shards 0 to 3 and 5 to 8 for shards 7 down to 4.
The shard passes the request to its core domain two edges after its node
has taken it, and a ring reset reaches the ring logic of the top and of
every shard at the first ring edge after ``ring_rst_n`` falls. If the block
takes the last word at edge m of ``ring_clk``, the write therefore lands
when ``ring_rst_n`` falls after edge m + 7p + 2 and is dropped when it
falls earlier. For example, a write to shard 0 taken at edge 100 lands if
the reset falls after edge 109, and is dropped if it falls between edges
108 and 109.

An access that crosses to a core domain (a shard register or table, or top
register 2) and meets a core reset is always answered. If the core domain
is in reset when the access reaches it, the access is answered RETRY and
changes nothing, whether or not the core clock runs. If the reset falls
after the core domain has taken the access but before it has finished, the
access is answered RETRY, a register write has not landed, and the sweep
overwrites whatever a table access did. If the core domain finished first,
the access is answered OK with its data, and a register write is kept. Only table writes are concerned, because
a ring reset returns every register to its default anyway.

Ring
----

The ring carries 16-bit words with valid and ready on ``ring_clk``. It runs
from the ring input through the top node and shards 0, 1, 2, 3, 7, 6, 5 and
4, back to the ring output. Every hop has valid and ready, and a node holds
ready and valid low from the moment its reset asserts, and ready low while
it cannot take a word.

A packet is six words, sent in order. A node takes every packet, and passes
it on unchanged unless it is a request addressed to that node, which it
replaces by its response. The master therefore sees one packet come back
for each that it sends, in order. The master may have several packets on
the ring, and they come back in the order sent. A request for node 9 or above returns
unchanged, with the response bit still 0.

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - 0 (header)
     - 15 response, 14 write, 13:12 status (response: 0 OK, 1 RETRY,
       2 ERROR), 11:8 node (0 top, 1 + s for shard s), 7:4 space
       (0 registers, 1 to 5 tables as above), 3:0 zero
   * - 1
     - address: register number, or table word number
   * - 2 to 5
     - data bits 63:48, 47:32, 31:16 and 15:0

A response keeps the request's header, with bit 15 set and the status in
bits 13:12, and its address word. A read response carries the value. A write
response echoes the written data with the parity bits that the node
computed. The node computes the parity of
every table word written over the ring. ERROR answers a space or register that
does not exist, a word number out of range, a write to a read-only register or
a write to a head table, and nothing is changed. RETRY answers a table access
before the shard's sweep is done, and nothing is changed. ERROR takes
precedence over RETRY, so a register or word that does not exist is answered
ERROR while the core is in reset too.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - no.
     - name
     - bits
     - default
     - access
   * - 0
     - status
     - 0 PLL locked, 1 every shard swept, 2 PLL control transfer pending,
       15:8 0xA5
     - 
     - read
   * - 1
     - PLL control
     - 5:0 divider, 8:6 bandwidth, 9 enable, 10 PLL reset
     - 9, 4, 1, 0
     - read, write
   * - 2
     - tick period P
     - 15:0, a write below 8 stores 8
     - 16
     - read, write

A write of register 1 sends the value to the PLL control flops, which sample
it on the reference clock. Bit 2 of the status is set until they have taken
it, and a second write sent meanwhile waits while a transfer is under way.
A write during a reference reset is answered OK, and the transfer is
repeated until the control flops take the value once the reset has ended,
so the PLL then runs with the written value. During the reset each try ends
at once, so a second write replaces the pending value.
Register 2 is held in the core domain, and an access to it while the core is
in reset is answered RETRY.

The PLL is programmed with two writes. The first sets the new divider and
bandwidth with enable 0, which stops the PLL. Lock falls, the core clock
stops and the core domain is held in reset. A second write with the same
value and enable 1 restarts the PLL. Software then reads the status until
bit 0 (lock) is set, and then until bit 1 is set, because the core reset
runs the sweep again. While the
core clock is stopped, bit 1 keeps the value it had when lock fell.

Shard registers (node 1 + s)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shard registers are held in the core domain and reset by the ring reset.
A ring reset returns them to their defaults also while the core clock is
stopped, because they stay in reset until ``clk`` has run two edges after
the ring reset ends. They keep their values through a core reset, and an
access to them while the shard's core domain is in reset is answered
RETRY.

.. list-table::
   :header-rows: 1

   * - no.
     - name
     - bits
     - default
     - access
   * - 0
     - status
     - 0 sweep done
     - 
     - read
   * - 1
     - parity errors
     - 4:0 sticky per table (token, deficit, L, C, config), write 1 clears
     - 0
     - read, write
   * - 2
     - parity inject
     - 4:0 per table, each clears after one write
     - 0
     - read, write
   * - 3 to 6
     - quantum Q of local group 0 to 3
     - 13:0 bytes, a write of 0 stores 1
     - 1500
     - read, write
   * - 7
     - rate-block period
     - 15:0 cycles, a write below 256 stores 256
     - 2048
     - read, write
   * - 8
     - default config word
     - 63:0 as a config word (parity is recomputed)
     - R 0xFFFF, B 0x7FFFFF, WL 0, WC 0
     - read, write

The write response of register 8 echoes bit 63 as written, and a read
returns the recomputed parity.

Ring access against traffic
---------------------------

A table access takes one pipeline slot of its shard. The shard holds
``cfg_hold`` for one cycle, the top then dispatches nothing to that shard in
one cycle, and the access takes the empty slot as S1 to S5. Within that order
of slots the access behaves like a request. A write of a token or deficit word
is seen by every younger request and by no older one, a config write is seen by
requests whose S1 comes after the access's S1, and a read returns the value
that a request in its place would see. A deficit write replaces D and F of
both aggregates of its row and leaves their rounds counts, fresh and
open-turn bits as they are, and the next grant of a fresh aggregate does not
use the D that a read returns. A register write takes effect in the core
domain a few ring cycles after the write response is sent, in no stated order
against the requests of that time. A quantum changed in this way applies to
the decisions after it, and D is kept.

The time from a request packet to its response is not specified, in ring
cycles or otherwise, for any node and any status. A master must not assume a
response time or count cycles. A shard access crosses to the core
domain and back through synchronizers, so its time follows the core clock
and the phase of the two clocks. While the core clock is stopped, as it is
when software stops the PLL, the core domain is held in reset, and every
access to a shard register, a shard table or top register 2 is answered
RETRY without the core clock.

Shard partition ports
---------------------

The eight shards are one hardened partition, ``asfs_shard``. Every port is
registered on both sides of the boundary. Scan outputs are tied low in the
RTL and stitched by the flow.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core (or test) clock; core reset, active low, asserted
       asynchronously with no minimum width and released synchronously to
       ``clk``. ``init_done`` falls at the first rising edge of ``clk``
       after ``rst_n`` falls, and keeps its value while ``clk`` is stopped
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock; ring reset, active low, asserted asynchronously with no
       minimum width and released synchronously to ``ring_clk``
   * - ``req_valid``, ``req_stream``, ``req_channel``
     - in
     - 1, 2, 5
     - dispatched request: stream, group (4:3) and channel in group (2:0)
   * - ``gnt_valid``, ``gnt_stream``, ``gnt_channel``
     - out
     - 1, 2, 5
     - grant, one for every request, seven cycles after ``req_valid``
   * - ``gnt_aggregate``, ``gnt_flow``, ``gnt_length``
     - out
     - 10, 1, 14
     - local aggregate, flow and length
   * - ``gnt_status``, ``gnt_parity_error``
     - out
     - 2, 1
     - status and parity-error flag as in the grant word
   * - ``upd_l_valid``, ``upd_l_aggregate``, ``upd_l_op``, ``upd_l_length``
     - in
     - 1, 10, 2, 14
     - update for an L flow, already routed to this shard
   * - ``upd_c_valid``, ``upd_c_aggregate``, ``upd_c_op``, ``upd_c_length``
     - in
     - 1, 10, 2, 14
     - update for a C flow
   * - ``time_now``
     - in
     - 16
     - time value from the top
   * - ``cfg_hold``
     - out
     - 1
     - one-cycle pulse: dispatch nothing to this shard in the next cycle
   * - ``init_done``
     - out
     - 1
     - table sweep done since the last core reset
   * - ``ring_node``
     - in
     - 4
     - node number of this shard (1 + s), tied by the top
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``
     - in, in, out
     - 1, 16, 1
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - out, out, in
     - 1, 16, 1
     - ring words to the next node
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test mode, which also bypasses the synchronizers of ``rst_n`` and
       ``ring_rst_n``, and scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - chains 0 and 1 on ``clk``, chain 2 on ``ring_clk``

At the shard boundary, a request with ``req_valid`` high in cycle d (the
top's dispatch flop) is in the shard's S0 flop in cycle d+1, and its grant
is on ``gnt_*`` in cycle d+7 (the S6 flop). An update on ``upd_*`` in cycle
u goes straight into the shard's port flop, is written to the head table at
the end of cycle u+1, is counted by the picker in cycles u+2 and u+3, and
changes the head-known bit at the end of cycle u+3. ``time_now`` is flopped
at the shard input, and S2 uses that flop. ``cfg_hold`` high in
cycle h makes the top's dispatch flop for this shard empty in cycle h+2, so
S0 is empty in cycle h+3 and the ring access takes S1 in cycle h+4.
