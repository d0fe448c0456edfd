brocket-asfs plan
=================

brocket-asfs is the downstream aggregate-service-flow scheduler of the CMTS
traffic manager. It serves 32 service groups of up to eight bonded
downstream channels and answers every channel request with one grant word.
Eight identical shards each own four groups and A aggregates. A = 512 was
planned, and A = 384 is built, as chosen from the first synthesis (see
Aggregates per shard). The top level routes requests to the shards, merges
their grants, fans out the backlog updates and the time base, runs the
register ring and integrates the PLL. The design is built in ASAP7 for a
900 MHz core clock at SS, 0.63 V and 100 C.

The behaviour at the ports and through the ring is specified in
*brocket-asfs interface*, and this plan does not repeat it. Figures marked
as estimates come from the library tables or from the single-corner SRAM
views.

Design and levels
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - contents
     - cells, planned and built
     - layers
   * - top
     - ``brocket_asfs``
     - 1
     - request slots, arbiters and dispatch, grant return, merge and output
       FIFOs, update and time-base fan-out, ring node 0 and top registers,
       reset and lock synchronizers, PLL controls, test clock mux
     - 17,000 planned, 17,387 after synthesis and 22,677 routed (release
       1.1, top-16)
     - M1 to M7
   * - shard
     - ``asfs_shard``
     - 8, hardened once
     - picker, token bucket, flow choice, deficit counters, per-aggregate
       flops, five tables in 9 SRAMs at A = 384, table sweep, ring node
     - 24,000 planned at A = 512, 47,350 after synthesis and 49,377 routed
       at A = 384 (shard-9 and release 1.1)
     - M1 to M5
   * - PLL
     - ``asfs_pll`` (``u_pll``)
     - 1
     - black box, 48 x 48 um, pins on M4 and M5 along its north edge
     - none
     - M4, M5 pins

As built, the design holds 8 x 49,377 + 21,621 = 416,637 routed cells and
8 x 9 = 72 SRAMs, plus the PLL. The plan's 209,000 cells and 80 SRAMs rested
on the first estimate of 24,000 cells a shard, which the first synthesis
doubled. The shard is hardened once and placed eight times, and every one
of its ports is registered on both sides of the boundary. Top nets cross
the shards on M6 and M7, which the shards leave free.

Every SRAM, clock gate, synchronizer and the test clock mux sits behind a
wrapper of our own (``asfs_sram_2p_128x64`` on ``fakeregfile_128x64``,
``asfs_sram_1p_256x64`` on ``fakeram_256x64``, ``ICGx1`` for clock gates, a
mux cell for the clock mux). The kit's simulation model of the two-port
register file has single-port pins, so we write the two-port model behind
the wrapper ourselves. We write the PLL's LEF, Liberty (150 ps setup and
60 ps hold to ``ref_clk``, 15 fF on ``clk_out``) and simulation model from
its data. Cells are RVT unless a path needs a faster threshold, and SLVT
stays at or below 25% of cells.

Numbering
---------

Channels, groups and aggregates are numbered as in *brocket-asfs interface*,
section "Channel numbering". The physical numbering below is ours.

.. list-table::
   :header-rows: 1

   * - shard s
     - row
     - column (west to east)
     - orientation
     - ring node
     - scan chains
   * - 0 to 3
     - north
     - s
     - MX
     - 1 + s
     - 3s, 3s+1 (core), 3s+2 (ring)
   * - 4 to 7
     - south
     - s - 4
     - R0
     - 1 + s
     - 3s, 3s+1 (core), 3s+2 (ring)

The ring leaves node 0 in the west strip, runs east along the north row
(S0, S1, S2, S3), crosses the central channel at the east end and returns
west along the south row (S7, S6, S5, S4) to the west strip. Chain 24 is the
top's reference-clock chain.

Within a shard, word w of a table sits in macro w / 128 of that table (two
port) or w / 256 (single port), at row w mod 128 or w mod 256. Token macro 0
therefore holds aggregates 0 to 127, and at A = 512 token macro g holds
exactly group g. At A = 512 the group of local aggregate a is bits 8:7 of a.
At 384 and 768 (96 and 192 aggregates a group) the picker compares a with
multiples of A/4, and its candidate vectors are A/4 bits wide.

Shard memories
--------------

Each shard holds five tables. The two-port macro (``fakeregfile_128x64``) is
8.36 x 33.6 um and the single-port macro (``fakeram_256x64``) is
16.72 x 42 um. Both have all their signal pins on M4 along one long side,
which is the west side in R0.

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - aggregates a word
     - words
     - A = 384
     - A = 512
     - A = 768
     - read by
     - written by
   * - token
     - 2P 128x64
     - 1
     - A
     - 3
     - 4
     - 6
     - S1
     - S5, ring, sweep
   * - deficit
     - 2P 128x64
     - 2
     - A/2
     - 2
     - 2
     - 3
     - S1
     - S5, ring, sweep
   * - L head
     - 2P 128x64
     - 4
     - A/4
     - 1
     - 1
     - 2
     - S1
     - update stream 0, sweep
   * - C head
     - 2P 128x64
     - 4
     - A/4
     - 1
     - 1
     - 2
     - S1
     - update stream 1, sweep
   * - config
     - 1P 256x64
     - 1
     - A
     - 2
     - 2
     - 3
     - S1
     - ring, sweep
   * - two-port macros
     -
     -
     -
     - 7
     - 8
     - 13
     -
     -
   * - single-port macros
     -
     -
     -
     - 2
     - 2
     - 3
     -
     -
   * - macro area (um2)
     -
     -
     -
     - 3,371
     - 3,652
     - 5,758
     -
     -

Word layouts, parity and the sweep are given in *brocket-asfs interface*,
sections "Tables and parity" and "Resets". The head tables carry one parity
bit per 15-bit field rather than per word, because an update writes one
field and must not need the other three. A single parity bit detects an odd
number of flipped bits and corrects none ("Fault-Tolerant Design", section
"Fundamentals of Coding Theory"), which is why a bad word is flagged in the
grant and mended by its next write.

The per-aggregate state that every pick looks at is kept in flip-flops
beside the tables: two head-known bits, two empty bits, a rate-blocked bit,
an open-turn bit and a 3-bit rounds count (*brocket-asfs interface*, section
"Scheduling"). The count runs from three rounds owed to three rounds due,
and its eighth code marks a fresh aggregate, which needs no flop of its own
because the fresh bit is only set while the count is 0. That is 9 bits an
aggregate, or 3,456 flops at A = 384, 4,608 at 512 and 6,912 at 768. The
picker holds seven of them. The empty bits of each flow sit in its update
stream and follow the head-known bit one edge later. Each group also has a
pointer ``cur[g]`` and a resume start ``rs[g]``, both kept as indices only.
The masks that the searches need, of the indices at or above each, are
decoded for the next request's group on the way into its candidate flops.

The RTL of the rule of review finding W1 adds and removes these flops in a
shard at A = 384, counted from the RTL against the RTL without the rule:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - stage
   * - third bit of the rounds count
     - 384
     - state flops, from the crossing unit and the S5 grant
   * - empty bits, two an aggregate, and the stage of each update stream
       that sets them
     - 790
     - update streams, one edge after the head-known bit
   * - candidates of the next group: counts of 2 or more and of 3, open
       turns split by the idle bit, resume mask
     - 384
     - S0, registered into S1
   * - pointer masks of the four groups, now decoded from the index
     - -384
     -
   * - resume starts ``rs[g]``, as indices
     - 28
     - loaded from the pick in S2
   * - copies for every eight candidates: the crossing unit's group and the
       S4 and S5 picks' match with it (72), the owed pick's m (36), four more
       S5 outcome bits (48)
     - 156
     - registered from S1 to S4
   * - picks in S3 and S4 against each candidate, loaded a cycle ahead, in
       place of the S4 slot, the last pick's mask and two slot matches
     - -24
     - S1
   * - counts, crossings, empty and rate-blocked bits carried from S2 to S5
     - 38
     - S2 to S5
   * - Q, 3Q, 5Q, 7Q, -Q and -3Q of the request's group and the
       aggregate's own D and F, in place of the eight sums of S3
     - -11
     - S3, registered into S4
   * - total
     - 1,361
     -

At 0.3645 um2 a scan flop these take about 496 um2 of the 2,680 um2 by
which the rule grew the synthesized cells, and the rest is its logic. The
floorplan therefore sizes the shard core at 67% (see RTL freeze).

The single-port config macro is read by S1 and written only by the ring and
the sweep. A ring write takes a stolen pipeline slot (see Pipeline and
latency), so it never competes with a read. The head tables are written
only by the update streams and the sweep, through their own write port, and
a head write is never held back (see Pipeline and latency). The sweep writes
every row of every macro in parallel, and the longest macro has 256 rows, so
the sweep takes 256 cycles at any A.

The SRAM views are single-corner (typical only). The read data leaves the
two-port macro about 220 ps after the clock edge, or 240 ps with the 10%
derate that sign-off applies to such instances. Every path through an SRAM
pin is therefore an estimate until a slow-corner view exists.

Pipeline and latency
--------------------

A request passes through a fixed pipeline that never stalls. Cycle n below
ends at edge k + n, where k is the edge at which the request port accepted
the request.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
     - work
   * - 1
     - slot
     - top, mid-north
     - request held in its stream's slot, per-shard round robin over the four
       slots
   * - 2
     - dispatch
     - top, north strip above the shard's column
     - dispatch flop of the shard
   * - 3
     - S0
     - shard
     - input flop
   * - 4
     - S1 pick
     - shard
     - find-first over the group's A/4 candidates, SRAM read addresses
   * - 5
     - S2 read
     - shard
     - macro data, parity check, forwards from S6 and S5, head write-through,
       ``now - L`` and the odd multiples 3R, 5R and 7R of the rate, the
       aggregate's rounds count, empty and rate-blocked bits from the
       crossing unit
   * - 6
     - S3 refill
     - shard
     - refill product (radix 8, carry-save), clamp, weighted lengths, forward
       from S5, the rounds count after the crossings of this cycle, the
       multiples of the group quantum for S4
   * - 7
     - S4 decide
     - shard
     - eligibility, flow choice, debits, rounds count at the decision, D added
       to every multiple of Q that the count can call for, 3Q limit, 16-bit
       saturation, turn end and rounds owed, forward of its own result
   * - 8
     - S5 write
     - shard
     - write-back into the macros, grant word assembled
   * - 9
     - S6 out
     - shard
     - output flop on ``gnt_*``
   * - 10
     - return
     - top, east strip
     - return flop, the same for all eight shards
   * - 11
     - merge
     - top, east strip
     - one-hot merge per stream into the stream's 16-entry FIFO
   * - 12
     - port
     - top, east edge
     - grant presented

A request that is dispatched at once therefore gives its grant in 12
cycles. When all four streams want one shard, the round robin makes a
request wait up to three cycles, and a ring table access of that shard can
add one more. The worst case is 12 + 3 + 1 = 16 cycles, which is exactly the
limit, so no stage can be added. If S3 needs another cycle after placement,
the return stage goes instead and S6 drives the merge and FIFO in the east
strip directly.

The S1 read address is registered into the macros at the end of S1, so the
read misses the writes of the four older requests. The oldest of them
writes at that same edge. The token, deficit and config tables, which the
pipeline and the ring write, are therefore forwarded at distances 1 to 4:

.. list-table::
   :header-rows: 1

   * - distance
     - older request is in
     - taken by
   * - 4
     - S6
     - S2
   * - 3
     - S5
     - S2
   * - 2
     - S5
     - S3
   * - 1
     - S4 (its own result, one cycle later)
     - S4

The youngest match wins. The compare is by table row, not by aggregate,
because a deficit row holds two aggregates. A ring write in a stolen slot
takes part in every compare as a producer. The time-base tick period is at
least 8 cycles, so at most one tick falls between a request and an older
one that it forwards from. The forwarded refill is therefore 0 or R, and
both values are known before S4.

Head updates do not pass through the pipeline. An update accepted at edge k
is held by the top's port register, the east-strip fan-out flop (edge k+1)
and the shard's input flop (edge k+2), and written into the head macro at
edge k+3. When a pipeline read meets that write on the same row at the same
edge, S2 takes the written field from the write data and the other three
fields from the macro. The head-known bit changes at edge k+5, two edges
after the write, so a pick that counts on the new head always reads its
length. There is no write buffer, so a head update never waits and the
update ports never stall.

Two loops must close in one cycle. S1 includes its own choice of the
previous cycle in the in-flight count, and S4 uses its own result of the
previous cycle. Both are budgeted at one full period. The refill is split
over S2 and S3 for the same reason. Once the read data arrives, S2 finds
``now - L`` for every forward source at once and selects one, and forms the
odd multiples 3R, 5R and 7R. S3 selects one multiple of R for each 3-bit
digit of the elapsed time (16 x 10 bits in four digits), adds them to T in
carry-save form, and takes the clamp to B from a second final adder beside
the sum.

The rounds count keeps both loops as they are. In S1 the searches do not
change, and the in-flight count takes the picks in S3 and S4 from flops
loaded a cycle ahead, one or both of them against each candidate. The
resume start ``rs[g]`` is written from the pick's index in S2. A pick in the
next request's group loads that request's resume mask, and a new turn its
pointer mask, directly from the pick's own search mask, so S1 starts from
flops and sees both at once. An
owed pick needs m, the least count among the held aggregates, which two OR
reductions over the held candidates find beside the find-first, from the two
added candidate masks. m ends in flops, as its thresholds in one copy for
every eight candidates, and the request after an owed pick in the same
group takes the lowered counts from them. No gate is therefore added in
series on the path from the in-flight count to the pick.

The state flops run one cycle behind the rule, and the crossings are
applied from flops. Every crossing of a cycle falls in the group of the
last pick: its owed crossings and, one cycle ahead of the rule, its passes.
One crossing unit of A/4 aggregates therefore serves all four groups, and
the state update only selects its result. The unit's group is that of the
pick now in S2, registered in one copy for every eight candidates, because
it selects every input of the unit. A grant on an aggregate that such an
early pass has already crossed takes that crossing again from its own
count, and the pass of the aggregate in S4 clears its open turn only after
the decision. The pick in S2 reads its aggregate's count after the owed
crossings, and its empty and rate-blocked bits, from the unit with an
A/4-way select instead of an A-way one, so the select follows one crossing.
S3 applies the pass, or takes the count just settled by a grant of the same
aggregate, then adds the owed crossings of its own cycle and registers the
count for S4. S4 takes the crossings that still land before its decision
(none, a pass, m or m + 1) from flops as well.

S3 selects Q and 3Q of the request's group from their registers, forms 5Q,
7Q, -Q and -3Q from them, and registers these with the aggregate's own D
and F from its deficit row, so that S4 starts from flops. In S4 the count
comes last, from the crossings, so it only selects among finished results.
S4 forms ``D + (u + r) * Q - n`` for every multiple that the count can call
for, with r from -3 to 6, in ten carry-save adders, and forms beside them
the seven D-free sums ``m * Q - n`` (m from 0 to 6) of a fresh start and of
the 3Q limit. Every sum with D is saturated to 16 bits, and so is
``3 * Q - n``, the only D-free sum that can pass 32,767. The sums of one
start step up by Q and do not wrap, so the rounds owed are the number of
negative sums among the first three of its window of four, and D is written
from the first sum that is not negative, or from the fourth. Each of the
seven counts settles its own window, from ``D + c * Q - n`` up, and so do a
start that keeps a D already above 3Q, the 3Q limit and a fresh start. The
compares of D with 3Q and with ``(3 - c) * Q`` run beside the adders, and the
count drives only the last select. ``D2 > 0`` comes from the carry-save sum
before its +1, without a test for zero. When the request just ahead granted
the same aggregate, S4 takes its written D and its rounds owed from the S5
flops and applies the crossings of its own cycle to that count. The S4
slack is measured in the layout of the rule (run record *Layout of the W1
rule*).

A ring access to a table steals one pipeline slot. The shard raises
``cfg_hold`` for a cycle, the top dispatches nothing to that shard once, and
the access then runs through S1 to S5 in the empty slot. The cycle relations
are in *brocket-asfs interface*, section "Shard partition ports".

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
     - reaches
   * - clk_core
     - PLL pin ``u_pll/clk_out`` through the test clock mux
     - 1.111 ns
     - func
     - top core flops, shard ``clk`` pins, SRAM clock pins
   * - clk_test
     - port ``test_clk`` through the same mux
     - 10 ns
     - shift
     - as clk_core
   * - clk_ring
     - port ``ring_clk``
     - 10 ns
     - func, shift
     - ring nodes and registers, shard ``ring_clk`` pins
   * - clk_ref
     - port ``pll_ref_clk``
     - 10 ns
     - func, shift
     - PLL ``ref_clk``, PLL control flops
   * - clk_north
     - generated on port ``clk_north`` from a leaf of the clk_core tree
     - 1.111 ns
     - func
     - the request source
   * - clk_east
     - generated on port ``clk_east`` from a leaf of the clk_core tree
     - 1.111 ns
     - func
     - the buffer manager

clk_core, clk_ring and clk_ref are asynchronous to each other. Setup
uncertainty is 35 ps, which includes the PLL's 15 ps jitter, and hold
uncertainty is 8 ps.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - clk_ring
     - clk_core (top and each shard)
     - register writes, table accesses and their answers
     - four-phase request and acknowledge through two-flop synchronizers,
       data held by the sender (``asfs_handshake``). The acknowledge and its
       data survive a receiver reset, and a sender that sees the receiver's
       reset waits three edges for a late acknowledge before it ends the
       transfer as a retry
   * - clk_ring
     - clk_ref
     - PLL control register
     - the same handshake, then clk_ref flops beside the PLL pins
   * - PLL lock
     - clk_core
     - lock
     - core reset held while lock is low, through the core reset
       synchronizer
   * - PLL lock
     - clk_ring
     - status bit "PLL locked"
     - two-flop synchronizer (``asfs_sync``)
   * - clk_core
     - clk_ring
     - status bit "every shard swept"
     - two-flop synchronizer
   * - each reset port
     - its own domain
     - reset
     - ``asfs_reset_sync``, asynchronous assertion and synchronous release
   * - each domain's reset
     - the far end of every handshake
     - reset
     - ``asfs_reset_sync`` inside ``asfs_handshake``, so that a reset of any
       width, or one while the far clock is stopped, is seen

Every crossing and asynchronous input is bounded in the constraints by a
maximum delay of one core period (1.111 ns) without a hold check. None of
them is a false path. The PLL control inputs are launched by the clk_ref
flops and timed against the PLL's Liberty at both corners.

Each reset port is synchronized once, in the west strip. From there the
reset reaches every flop as a pipelined synchronous reset, with the same
number of stages for every shard. We do it this way because the library's
scan flops have no asynchronous reset. The pipeline's own flops are not
scan flops and do assert asynchronously: each stage toward a shard, and
each stage inside it, is an ``asfs_reset_sync``, bypassed by ``test_mode``,
and the top's north, east and ring pipes assert the same way. A reset
pulse of any width therefore reaches every shard at once, also while the
core clock is stopped, and only its release is pipelined. The shard's
ring side then sees its core domain in reset and answers RETRY without a
core clock, and the shard registers, which live in the core domain under
the ring reset, stay in reset until the core clock returns. Their
synchronizer is the one stage that ``test_mode`` does not bypass, because
the ring reset pin would otherwise reach core-domain register inputs in
scan shift, and a crossing is bounded by one core period in every mode. The core reset
is also asserted while the PLL is not locked. What a reset of
one domain alone does is specified in *brocket-asfs interface*, section
"Resets". The AND of the eight ``init_done`` bits is formed at mid-north
beside the arbiters, and a registered copy drives ``upd_resync`` and
``upd*_ready`` in the east strip.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core clock
     - notes
   * - func
     - 0
     - 0
     - PLL output
     -
   * - shift
     - 1
     - 1
     - ``test_clk`` at 100 MHz, selected at the PLL output
     - reset synchronizers bypassed, each chain shifts on its own domain's
       clock

Partitions and floorplan
------------------------

Utilization counts standard cells and macros over the core area, as the
flow and sign-off count it. Shards start at 52%. With the rule of review
finding W1 the flow sizes the shard core at 67% (``CORE_UTILIZATION``) to
keep the die-area goal, which misses the 52% (see RTL freeze).

The shard outline is first derived for A = 512. The cell area is the
trial estimate, and the macro area follows from the macro sizes. The first
synthesis replaced the cell figure, and the outline was derived again from
it (see Aggregates per shard).

.. code-block:: text

   cells          3,000 um2 (estimate)
   macros         8 x 8.36 x 33.6 + 2 x 16.72 x 42 = 2,247.2 + 1,404.5 = 3,652 um2
   total          3,000 + 3,652 = 6,652 um2
   area at 52%    6,652 / 0.52 = 12,792 um2
   height         3 x 33.6 (side column) + 15.2 (pin-edge strip) = 116 um
   width          12,792 / 116 = 110.3, so 110 um
   check          6,652 / (110 x 116) = 6,652 / 12,760 = 52.1%

The height comes from the U of macros below. Three two-port macros stand in
each side column, and we keep a strip of about 15 um along the pin edge for
the port registers and their hold buffers.

The die outline follows from the shard outline. The shards form a 4 x 2
array with 12 um channels, which is the largest width allowed, and the PLL
takes the southwest corner.

.. code-block:: text

   west strip     48 (PLL) + 10 (keep-out) = 58 um
   east strip     22 um
   width          58 + 4 x 110 + 3 x 12 + 22 = 556 um
   height         556 / 2 = 278 um (2:1)
   north strip    278 - (2 x 116 + 12) = 34 um
   die area       556 x 278 = 154,568 um2

The east strip holds the return flops, the merge, the four 16-entry grant
FIFOs and the update and time-base fan-out, about 2,800 um2 of cells
(estimate). Kept at 50% density that needs 5,600 um2, or 20 um over the
278 um height, and we round up to 22 um. The north strip holds the request
ports, slots, arbiters, credit counters and the registered ``cfg_hold`` and
``init_done`` copies together at mid-north, with only the dispatch flops out
above the shard columns. The west strip holds, above the PLL keep-out, the
test clock mux, the VDDA bumps, ring node 0 and the top registers, the PLL
control flops and the reset and lock synchronizers.

::

     north edge: req0..3, clk_north
   +--------+---------------------------------------+--------+
   | ring   | north strip, 34 um: request ports,    | return,|
   | node,  | slots, arbiters, dispatch flops       | merge, |
   | regs,  +---------+---------+---------+---------+ FIFOs, |
   | sync,  |  S0 MX  |  S1 MX  |  S2 MX  |  S3 MX  | update |  east edge: gnt0..3, upd0..1,
   | test   |  pins on the south edge of each shard | and    |  upd_resync, clk_east
   | clock  +======== central channel, 12 um =======+ time   |
   | mux    |  pins on the north edge of each shard | fan-out|
   |        |  S4 R0  |  S5 R0  |  S6 R0  |  S7 R0  |        |
   |        |         |         |         |         |        |
   +--------+         |         |         |         |        |
   | PLL    |         |         |         |         |        |
   +--------+---------+---------+---------+---------+--------+
     west edge: ring, resets, test and scan, pll_ref_clk beside the PLL

Every shard has its signal pins and its clock pin on one edge. The north
row is mirrored (MX), so all pin edges face the central channel. The 12 um
channels between columns hold the clock tree's branch points and
repeaters, and the central channel holds the trunk, repeaters and the last
reset pipeline flops. Shard columns start at x = 58, 180, 302 and 424 um,
the south row spans y = 0 to 116 um, the central channel y = 116 to 128 um
and the north row y = 128 to 244 um.

Macro U at A = 512
~~~~~~~~~~~~~~~~~~

Inside a shard the macros form a U that opens towards the pin edge, with
their pins facing the logic between them. Macros are placed R0 or MY only,
because their pins are on M4 along one side. Every pin edge faces placeable
area at least 8 um wide, and no pin edge faces the back of another macro.
In the bottom row the outer macros face the lowest macros of the side
columns, and the two head tables face each other across the middle channel.
Coordinates are the lower-left corners in the shard's own frame (R0, pin
edge at the top), before the script snaps them to the row and site grid.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
     - pins face
   * - token 0
     - MY
     - 0
     - 67.2
     - east, logic
   * - token 1
     - MY
     - 0
     - 33.6
     - east, logic
   * - deficit 0
     - MY
     - 0
     - 0
     - east, config 0
   * - config 0
     - R0
     - 22.73
     - 0
     - west, deficit 0
   * - L head
     - MY
     - 39.45
     - 0
     - east, C head
   * - C head
     - R0
     - 62.18
     - 0
     - west, L head
   * - config 1
     - MY
     - 70.54
     - 0
     - east, deficit 1
   * - deficit 1
     - R0
     - 101.64
     - 0
     - west, config 1
   * - token 3
     - R0
     - 101.64
     - 33.6
     - west, logic
   * - token 2
     - R0
     - 101.64
     - 67.2
     - west, logic

The bottom row leaves three pin channels. Their width is
(110 - 2 x 8.36 - 2 x 16.72 - 2 x 8.36) / 3 = 43.12 / 3 = 14.37 um each.
Groups 0 and 1 find their token, deficit and config words on the west side,
groups 2 and 3 on the east side, and both head tables sit in the middle.

::

              pin edge, faces the central channel
   +-------------------------------------------------------+
   |        port registers at the pins, 15 um strip        |
   +----+                                             +----+
   | T0>|                                             |<T2 |
   +----+           picker, refill, decide,           +----+
   | T1>|             forwards, port logic            |<T3 |
   +----+     +--------+----+     +----+--------+     +----+
   | D0>|     |<C0     | LH>|     |<CH |     C1>|     |<D1 |
   +----+-----+--------+----+-----+----+--------+-----+----+
   ">" and "<" mark the pin side of each macro

Inside a mirrored shard of the north row the macros appear as MX and R180
in the top's frame. The orientation rule applies in the shard's own frame.

Two rules were added after the routed runs. A mirrored macro's pin edge is
its origin plus its width, so the 16.72 um config SRAM placed MY on the
row grid had its pins 16 nm off the track grid. Every via that could land
on them then reached into the macro's M4 blockage, and all router markers
of shard-5 and shard-6 lay on config macro 1. The floorplan script now
moves a mirrored macro toward its pin side until its pin edge lies on the
0.144 um grid (at most 0.143 um), and the floorplan check holds every
macro to it. Shard-7 routed with no marker.

The other rule keeps each table's macros in one side column where they fit,
the largest table first. Their read data meet in one multiplexer, and with
the token table split over both columns the read of token macro 0 crossed
the shard to the multiplexer beside the other two (62 ps of wire at
placement, the S2 path that the requirements name as a known risk). At A = 384 the three token
macros stand in the east column and the two deficit macros in the west
column. On the shard-6 netlist at placement this moved the slack of the
token 0 path from -30.8 to +22.8 ps. The arrangements for A = 512 and
A = 768 in this section were drawn before the rule. At A = 512 it puts
three token macros in one column and the fourth in the other, and those
tables are not redrawn.

Macro U at A = 768
~~~~~~~~~~~~~~~~~~

At A = 768 the shard holds 13 two-port and 3 single-port macros. Nine
token and deficit macros would need a column of 5 x 33.6 = 168 um on one
side, so we stand four in each side column and put the ninth, deficit 1, in
the bottom row. The bottom row then holds eight macros in four back-to-back
pairs, which leaves five pin channels.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - token 0, 1, 2, deficit 0 (west column, top to bottom)
     - MY
     - 0
     - 100.8, 67.2, 33.6, 0
   * - config 0
     - R0
     - 16.36
     - 0
   * - L head 0
     - MY
     - 33.08
     - 0
   * - C head 0
     - R0
     - 49.44
     - 0
   * - config 1
     - MY
     - 57.80
     - 0
   * - deficit 1
     - R0
     - 82.52
     - 0
   * - L head 1
     - MY
     - 90.88
     - 0
   * - C head 1
     - R0
     - 107.24
     - 0
   * - config 2
     - MY
     - 115.60
     - 0
   * - token 3, 4, 5, deficit 2 (east column, top to bottom)
     - R0
     - 140.32
     - 100.8, 67.2, 33.6, 0

The facing pairs are deficit 0 with config 0, L head 0 with C head 0,
config 1 with deficit 1, L head 1 with C head 1, and config 2 with
deficit 2. Each pair shares its aggregates (config 1 and deficit 1 both
hold aggregates 256 to 511, for example). The outline is set by the macros,
not by the area:

.. code-block:: text

   width     2 x 8.36 + 3 x 16.72 + 5 x 8.36 + 5 x 8 = 108.68 + 40 = 148.68 um
   height    4 x 33.6 = 134.4 um
   area      148.68 x 134.4 = 19,983 um2
   macros    13 x 280.9 + 3 x 702.2 = 5,758 um2

Here the channels are 8 um, the least allowed, and there is no strip above
the side columns. See Aggregates per shard for what this does to
utilization.

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
   * - shard
     - channel edge, west third
     - ``ring_*``, ``ring_node``, ``test_mode``, ``scan_*``, ``rst_n``
   * - shard
     - channel edge, middle third
     - ``clk`` at the centre, ``req_*``, ``cfg_hold``, ``init_done``
   * - shard
     - channel edge, east third
     - ``gnt_*``, ``upd_l_*``, ``upd_c_*``, ``time_now``
   * - top
     - north
     - ``req{i}_*``, ``clk_north``, at mid-north
   * - top
     - east
     - ``gnt{i}_*``, ``upd{j}_*``, ``upd_resync``, ``clk_east``
   * - top
     - west
     - ``ring_*``, ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, and ``pll_ref_clk`` and ``ref_rst_n`` just
       north of the PLL keep-out

A shard has 168 pins besides its supply straps, and they take a small part
of its channel edge on M5. The reference clock port sits just north of the
keep-out at the southwest corner, so its wire reaches the PLL's ``ref_clk``
pin on the north edge without crossing the PLL.

Floorplan rules
~~~~~~~~~~~~~~~

The CI floorplan check holds the placed design and the flow settings to
these figures. It prints every miss, and a miss whose check name stands as
a key in ``signoff/pending`` does not fail CI.

.. list-table::
   :header-rows: 1

   * - rule
     - figure
   * - shard utilization at the floorplan, cells and macros
     - 52% +/- 1
   * - die outline
     - 2:1
   * - channels between shards
     - at most 12 um
   * - PLL
     - southwest corner, 10 um cell keep-out, no signal or supply wire over
       it
   * - macro orientation, in the shard's frame
     - R0 or MY
   * - space in front of every macro pin edge
     - at least 8 um of placeable area, no macro or blockage
   * - macro pin edge
     - on the 0.144 um grid that the M3 and M5 tracks share
   * - shard pins
     - all signal pins and the clock pin on the channel edge
   * - routing layers
     - shards M1 to M5, top M1 to M7
   * - scan chains
     - 3 per shard, 25 at the top

Port budgets
------------

Every shard port is registered on both sides of the boundary, so each path
across it runs from one flop to another within one period. The shard gets a
fixed share of that period for every port, and the top takes the rest,
because the top has to carry the channel wire. Budgets count from the mean
clock arrival at the port registers.

The share available for a core port path is

.. code-block:: text

   1,111 (period) - 35 (setup uncertainty) = 1,076 ps

and the top's share has to cover the skew between the two levels as well as
its flop and the wire. We estimated the parts of the path from the
slow-corner library tables and the platform's M6 and M7 resistance and
capacitance. The sums further down add the 5% derate.

.. list-table::
   :header-rows: 1

   * - part
     - delay (estimate)
   * - port flop, clock to output
     - 60 to 80 ps
   * - port flop, setup
     - 30 to 35 ps
   * - input or output buffer and the short wire inside the shard
     - 40 ps
   * - M6 and M7 wire with a buffer about every 130 um
     - 0.4 to 0.55 ps a um
   * - skew between a top flop and a shard flop
     - 100 ps (the whole limit)

The maximum delay set at each shard port is the top's share, and what is
left of the period is the shard's. The minimum delays are 0 ps on both
sides, so each level fixes its own hold against the port. Hold across the
boundary depends on the real skew between the levels, and the top fixes it
on its own side, where flat timing with extracted parasitics shows a
violation.

.. list-table::
   :header-rows: 1

   * - shard ports
     - clock
     - top end
     - longest wire
     - top needs (estimate)
     - delay at the shard, max / min
     - shard keeps
   * - ``req_*``
     - clk
     - dispatch flop above the column
     - 170 um
     - (80 + 170 x 0.55 + 100) x 1.05 = 287 ps
     - 400 / 0 ps
     - 676 ps
   * - ``upd_l_*``, ``upd_c_*``, ``time_now``
     - clk
     - fan-out flop in the east strip
     - 550 um
     - (80 + 550 x 0.55 + 100) x 1.05 = 507 ps
     - 850 / 0 ps
     - 226 ps
   * - ``rst_n``
     - clk
     - reset pipeline flop in the central channel
     - 510 um
     - (80 + 510 x 0.55 + 100) x 1.05 = 484 ps
     - 600 / 0 ps
     - 476 ps
   * - ``gnt_*``, ``init_done``
     - clk
     - return flop in the east strip, sweep status at mid-north
     - 470 um
     - (470 x 0.55 + 35 + 100) x 1.05 = 413 ps
     - 600 / 0 ps
     - 476 ps
   * - ``cfg_hold``
     - clk
     - registered copy at mid-north
     - 350 um
     - (350 x 0.55 + 35 + 100) x 1.05 = 344 ps
     - 500 / 0 ps
     - 576 ps
   * - ``ring_rst_n``
     - ring_clk
     - ring reset pipeline flop
     - 510 um
     - as ``rst_n``, because it also enters core-domain synchronizers under
       the one-period crossing bound
     - 600 / 0 ps
     - 476 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_node``
     - ring_clk
     - ring node or the next shard
     - 600 um
     - well under the period
     - 4,000 / 0 ps
     - 5,965 ps
   * - every port in scan shift
     - clk (shift), ring_clk
     - top scan flops, west strip
     - 600 um
     - well under the period
     - 4,000 / 0 ps
     - 5,965 ps

The update and time-base inputs have the longest wire behind them of all
shard inputs. They fan out from one flop in the east strip to all eight
shards, so the far copies (shards 0 and 4) see the whole central channel.
These inputs therefore go straight into flops at the shard's pins, with no
logic in front of them. The shard needs (40 + 35) x 1.05 = 79 ps for the
input buffer, a short wire and the flop's setup. It also needs room for
hold buffers, because the port flops can be clocked up to 70 ps after the
mean at the fast corner while the minimum delay is 0. Shard-7 had 176 ps
(900 ps to the top), and its ECO stage could not repair hold on 12 of the
port flops (-17.7 ps at the fast corner) without breaking their 33 ps of
setup slack at the slow corner. The shard therefore now keeps 226 ps and
the top 850 ps.

Routed run top-6, in which the update inputs fed the picker's early-HEAD
decode directly, missed setup on exactly these paths by 64.7 ps (see
Boundary register on the update inputs). Its worst path
(``u_update_fanout.shard_op[1]`` into ``u_shard0/upd_l_op[1]``, slow
corner) reached the shard pin 734 ps after the mean clock arrival at the
shard's registers, within the new 850 ps, although the last 500 um of that
net had no repeater (1,260 ps of slew at the pin). The shard view's setup
arc on the pin was 240.7 ps, because the early-HEAD decode sat behind it.

Boundary register on the update inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to RTL 7dd95fc the shard split an incoming update into group and index
in front of its port flop and, in the same cycle, compared the group with
the next request's and decoded the index for the picker. That left the top
726 ps for a path of 550 um and a fan-out of eight, and the top's route
missed it. Since the RTL change that follows the freeze, the port flop takes
the update word as it arrives, and the split and decode run behind it.

The head-table write and the head-known bit keep their edges (k+3 and k+5
for an update accepted at edge k). Only the picker sees a HEAD one cycle
later than before. It counts the HEAD in the cycles after edges k+3 and
k+4 rather than after edges k+2 to k+4. When the buffer manager answers a
grant in the cycle after the grant is taken, a head is out of use for 12
cycles after its pick. The grant is taken 8 cycles after the pick, the
update is accepted one cycle later, and the picker counts it 4 cycles after
that. Each head can be picked once every 13 cycles, so a shard gives one
grant a cycle while its requested groups hold at least seven aggregates
with both heads known. The specification already states this bound. The
request-to-grant latency does not change.

The top's own ports follow the same rule. Their outside delays are the
specification's, and they count from the mean arrival at the top's port
registers, which the forwarded clocks share. The mean is taken over the
top's own registers, the shards being timing views there. Flat timing of
the whole block would also count the shards' registers, so it counts the
port budgets from the same reference registers that the top's own session
chooses. For the ring clock the two differ most, because the shards hold
most of its registers behind their own ring trees.

.. list-table::
   :header-rows: 1

   * - top ports
     - edge
     - outside
     - left inside the top
   * - ``req{i}_*``
     - north
     - 500 ps
     - 1,111 - 35 - 500 = 576 ps
   * - ``gnt{i}_*``, ``upd{j}_*``, ``upd_resync``
     - east
     - 420 ps
     - 1,111 - 35 - 420 = 656 ps
   * - ring, test and scan ports
     - west
     - 4 ns
     - 10,000 - 35 - 4,000 = 5,965 ps

The 576 ps for ``req*_ready`` is why its slot flops, arbiters and credit
counters sit together at mid-north next to the port.

Shard timing views
~~~~~~~~~~~~~~~~~~

The top is built and signed off on a Liberty view of the shard for each
corner, written from the routed shard in a session of its own, because with
several corners loaded the fast view takes the slow clock-to-output. The
model writer leaves the SDC's derates out, so every check and
clock-to-output arc is measured again in the derated session and written
over the model's value. Each arc is scalar and taken at one input edge,
which makes that edge a bound. The slow and typical views take 80 ps at
every data pin and 20 ps at the clock pins, and carry 80 ps and 30 ps as
each pin's ``max_transition``, so the top's repair holds its nets to them.

The fast view is the one the top's hold checks read, and a slow edge is the
optimistic one for hold, since it adds delay ahead of the first register.
The fast view is therefore written at a 5 ps edge on the data pins, and its
clock-to-output arcs come from the earliest path to each output, not the
latest one that the model writer keeps. The table shows the two paths on
which flat timing of top-10 read less hold than the top through its views.

.. list-table:: Hold at FF on the top-10 netlist and SPEF (ps)
   :header-rows: 1

   * - path
     - view at 80 ps, latest arcs
     - hold view
     - flat
   * - ``g_shard_reset[0]`` into ``u_shard0/ring_rst_n``
     - +11.8
     - -4.2
     - -1.2
   * - ``u_shard4/gnt_aggregate[3]`` into ``u_grant_merge.return_word[161]``
     - +32.8
     - +7.0
     - +3.2

Setup at the fast corner reads the same fast view, so its boundary figures
there are a few picoseconds optimistic. They have several hundred
picoseconds of slack. Hold at the slow corner reads the slow view with the
latest arcs, which flat timing of top-10 met with +20.6 ps.

Clock tree
----------

The PLL output drives only the test clock mux. We put ``clk_out`` at the
east end of the PLL's north edge and the mux just north of the keep-out, so
the PLL sees the mux input and about 12 um of wire, a few fF against its
15 fF limit. From the mux the trunk runs north inside the west strip to the
central channel and then east to its centre. This keeps the tree clear of
the PLL and its keep-out, although most sinks lie northeast of the corner
where the clock enters. At the centre an H-tree on M6 and M7 branches to
points in the two outer column channels (x = 174 and 418 um) and from
there to the eight shard clock pins at the middle of each pin edge.

.. list-table::
   :header-rows: 1

   * - segment
     - length
   * - PLL pin to the mux
     - 12 um
   * - mux north to the central channel
     - 62 um
   * - east along the central channel to its centre (x = 296 um)
     - 252 um
   * - centre to a branch point
     - 122 um
   * - branch point to a column centre
     - 61 um
   * - column centre to a shard clock pin
     - 6 um
   * - total
     - 515 um

.. list-table::
   :header-rows: 1

   * - insertion delay
     - estimate
   * - top, PLL pin to a shard clock pin (515 um x 0.55 ps/um + 35 ps mux)
     - 320 ps
   * - shard, clock pin to the farthest register or SRAM clock pin
     - 230 ps
   * - total
     - 550 ps, against 600 ps

The top's own core flops (mid-north, east strip, channels and west strip)
get branches of their own, padded so that their insertion delay matches the
shard leaves. The SRAM clock pins (``rclk`` and ``wclk`` on the two-port
macros, ``clk`` on the single-port ones) are sinks of their shard's
register tree, and there is no separate macro tree.

The skew limit is 100 ps across both levels. We share it out as follows:

.. list-table::
   :header-rows: 1

   * - part
     - share
   * - H-tree, between the eight shard clock pins
     - 20 ps
   * - inside a shard
     - 50 ps
   * - top registers against the shard leaves
     - 30 ps

The forwarded clocks tap the tree at leaf level. ``clk_north`` comes from a
leaf buffer at mid-north beside the request port registers, and
``clk_east`` from a leaf in the east strip beside the grant and update port
registers, each through one output buffer. They leave with the port
registers' latency, so the neighbours launch and capture against the same
edge that the port budgets count from.

The ring clock has a plain tree from the west edge to ring node 0, the
ring-domain flops of the top and the ``ring_clk`` pin of every shard. The
reference clock reaches the PLL's ``ref_clk`` pin and the PLL control flops
inside the west strip. Neither has an insertion limit.

Clock budget across both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register and SRAM clock pin on the die must be clocked within 600 ps
of the PLL pin, and all of them within 100 ps of each other, at the slow
corner. Arrivals are counted midway between the early and the late arrival,
as the port budgets count them, except that the skew target runs from the
earliest sink's early arrival to the latest sink's late arrival, both
without the derates. That adds the spread between a sink's own early and
late paths, about 17 ps at the earliest top flop of top-18. The estimate above left 50 ps of insertion
and no skew to spare, and the routed runs missed both. Top-6 reached the
eight shard clock pins at 344 to 358 ps, the shard views of the shard-5
route added up to 255 ps, and the latest shard SRAM was clocked 612 ps
after the PLL pin. Inside shard-6 the arrivals spread over 60 ps after
extraction, against a share of 50 ps.

We therefore fix the insertion of each level as follows.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - routed runs
   * - top, PLL pin to every shard clock pin
     - 350 ps, all eight within 15 ps
     - 344 to 358 ps (top-6)
   * - shard, clock pin to the latest flop or SRAM clock pin
     - 200 ps
     - 225 ps (shard-6), 255 ps (shard-5 route)
   * - total
     - 550 ps
     - 612 ps

The 5% late derate stretches the whole path, so the latest late arrival is
1.05 x 550 = 578 ps, 22 ps inside the limit. The top has little room to
grow. With its pins at 360 ps the late arrival is 1.05 x 560 = 588 ps.

The top's own flops are padded to the shard pins' insertion plus the mean
arrival inside the shard, about 350 + 180 = 530 ps, so that they sit in the
middle of the shard sinks rather than at one end. The skew limit is then
spent like this:

.. list-table::
   :header-rows: 1

   * - part
     - share
   * - top, between the eight shard clock pins
     - 15 ps
   * - shard, over its flops and SRAM clock pins (160 to 200 ps)
     - 40 ps
   * - top flops, 20 ps of their own spread around the shard mean
     - inside the 55 ps above
   * - margin for the move from the tree estimate to extraction
     - 45 ps

The shard sinks of the whole die span 15 + 40 = 55 ps. The top flops stay
inside that window as long as the shard mean lies at least 10 ps from
either end of the shard's spread. We keep the remaining 45 ps as margin
rather than giving it to either level, because the tree's placement
estimate has missed the routed spread before (shard-6 went from 41 ps after
the tree to 60 ps extracted).

The tops built on a final shard came out as follows at the slow corner,
with both levels extracted. The figures are counted by the top's final
stage through the shard views.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - top-9 on shard-8
     - top-10 on shard-9
     - release 1.0, top-12
     - release 1.1, top-16
   * - top, PLL pin to every shard clock pin
     - 350 ps, all eight within 15 ps
     - 361.4 to 367.4 ps
     - 358.3 to 369.8 ps
     - 323.2 to 341.4 ps
     - 355.1 to 372.7 ps
   * - shard, over its flops and SRAM clock pins
     - 160 to 200 ps, 40 ps
     - 168.9 to 202.8 ps, 33.9 ps
     - 169.4 to 210.8 ps, 41.5 ps
     - 169.4 to 210.8 ps, 41.5 ps (shard-9's tree)
     - the same
   * - top flops
     - around the shard mean (about 530 ps)
     - 481.9 to 550.4 ps, mean 532.0 ps
     - 495.5 to 568.9 ps, mean 546.4 ps
     - 465.3 to 545.2 ps, mean 525.5 ps
     - 503.3 to 587.0 ps, mean 564.2 ps
   * - all sinks, slow / fast corner
     - 100 ps
     - 72.1 / 108.5 ps
     - 73.3 / 76.3 ps
     - 79.9 / 75.2 ps
     - 87.3 / 73.1 ps

In top-9 the west strip was fed from the trunk's first wire and padded to
balance at the slow corner, so it came early at the fast one, where the
pads are relatively quicker than the shard trees. Top-10 feeds it from the
west leg and balances every region at both corners. In top-10 the top's
pins came 8 to 20 ps over their budget. In release 1.0's top they came 9
to 27 ps under it, but spread over 18.2 ps against the 15 ps planned. In
release 1.1's top, placed on one OpenMP thread, they come 5 to 23 ps over
it and spread over 17.6 ps. Shard-9's tree ends 10.8 ps over its own
budget. The targets script, which reads both levels flat, gives 587.0 ps
of insertion and 96.1 ps of skew for release 1.1 (545.2 and 92.4 ps for
release 1.0), so little room is left.

The skew figure leaves the derates out. They do act on every path between two sinks, over the part of the tree
that they do not share. For a top flop and a shard flop that part starts at
the H-tree centre, about 220 ps after the PLL pin (326 of the top's 515 um),
which leaves each end 350 - 220 + 180 = 310 ps of its own tree. Launch and
capture then draw a further 0.05 x (310 + 310) = 31 ps apart. With the
55 ps window this makes 86 ps, within the 100 ps of skew that the port
budgets allow on the top's side.

Skew on any placement
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 read 96.1 ps of skew on its own placement, but a rebuild of the
same inputs on another machine placed the top differently and read 119.0
ps (runs/skew_rebuild.rst). The top's placement repeats on one machine but
need not repeat elsewhere, so the skew must hold on whatever placement the
flow gives. We build it up from the parts that do not depend on the
placement, at the slow corner:

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - top-19
   * - shard sinks behind the clock pin (shard-9's tree)
     - 41.5 ps
     - 41.5 ps
   * - spread of the eight shard clock pins (H-tree)
     - 20 ps
     - 19.4 ps
   * - early against late path of one sink, without derates
     - 20 ps
     - about 17 ps at the earliest top flop of top-18
   * - top flops
     - inside the shard sinks' window, or within 75 ps of the latest sink
     - inside the window
   * - total, against 100 ps
     - 81.5 ps, or 75 ps plus the ECO route where top flops set the early end
     - 80.6 ps

The shard sinks alone span 41.5 + 20 + 20 = 81.5 ps, which leaves 18.5 ps
of margin. The top's flops must not widen that window. The clock stage
aims them 10 ps before the shard registers' middle at both corners, on the
placement estimate with the derates taken off, and pads any leaf that
comes more than 20 ps early. From the estimate to the extraction, regions
moved by up to 45 ps against each other in earlier tops, so the tree alone
cannot hold the window. The ECO stage therefore reads the extraction and
pads every leaf whose earliest flop comes more than 75 ps before the die's
latest sink, at both corners. A pad is never put where it would make a leaf
the latest sink, so the late end and with it the insertion stay where the
tree put them. The 10 ps aim keeps the top's flops from setting that late
end: on top-18, without it, a grant FIFO flop was the latest sink at
592.6 ps of insertion, and with it (top-19) the latest sink is a shard SRAM
at 581.5 ps.

Power
-----

VDD and VSS bumps sit on two interleaved arrays of 50 um pitch over the
whole die, the VSS array offset by 25 um in x and y. No bump sits over the
PLL or its keep-out. The top grid is M6 and M7 straps fed at the bumps. A
shard has M1 and M2 rails and M5 straps, and the M5 straps are its supply
pins, which meet the top's M6 straps.

VDDA has two bumps of its own just north of the PLL keep-out and its own M6
and M7 straps to the PLL's VDDA pin (M5, north edge). The PLL's VSS pin
joins the VSS grid at the same edge. No other strap and no signal wire
crosses the PLL, and VDDA must stay a separate net through LVS.

The static drop limit is 2% on every supply net. A shard's drop adds to
the top's drop at its supply pins, so we share it out between the levels.
VDDA exists only in the top and is held to the top's share.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
   * - top (VDD, VSS, VDDA)
     - 1.5%
     - 10.5 mV
   * - each shard (VDD, VSS)
     - 0.5%
     - 3.5 mV
   * - sum at a shard register
     - 2.0%
     - 14 mV

.. list-table::
   :header-rows: 1

   * - load for the drop analysis
     - figure
     - a shard at A = 384
     - die
   * - two-port SRAM
     - 1.2 mW each
     - 8.4 mW
     - 67.2 mW
   * - single-port SRAM
     - 0.9 mW each
     - 1.8 mW
     - 14.4 mW
   * - PLL on VDDA
     - 3 mA (2.1 mW at 0.7 V)
     -
     - 2.1 mW
   * - logic
     - activity of the testbench workload run
     - 16.3 mW (shard-5 route, typical corner)
     - 130 mW in the shards, 11 mW in the top (top-5)

The VDDA path is short enough to size by hand. Its share allows
10.5 mV / 3 mA = 3.5 ohm from the bumps to the pin. The platform gives M6
about 0.0119 kohm a um at its 0.032 um width, or 0.38 ohm a square. Two
straps 2 um wide and about 30 um long are 15 squares each, so
15 x 0.38 = 5.7 ohm each and 2.85 ohm together. That is a drop of about
8.6 mV, or 1.2% (estimate, vias left out).

As built (run top-6), the M6 and M7 straps stand every 2.7 um, because the
kit allows no wider strap than 0.544 um on those layers and the shards'
current has to cross the top grid. Each bump is taken as a 16 um pad with
a feed point on every strap of its net under it, and the VSS array is
anchored on the PLL's VSS feed, so that the PLL's return meets a VSS bump
just north of the keep-out. ``flow/top/sources.py`` copies the feed points
that the grid stage writes into the sign-off configuration. The top counts
each shard at 26.46 mW, its logic at sign-off power plus its SRAMs at the
figures above, and reads 1.22% on VDD, 1.45% on VSS and 0.57% on VDDA. At
the shard's full Liberty power (65.77 mW, with 49.5 mW in the SRAM views)
the same grid, grafted onto the top-5 database, read 4.16% on VDD.

Scan
----

Scan chains are per clock domain. Each shard has two core chains on ``clk``
and one ring chain on ``ring_clk``. The top stitches its own core-domain
and ring-domain flops into the shard chains of the same domain, between its
scan ports and the shard's scan pins. Its reference-domain flops form one
chain of their own on ``pll_ref_clk``. That gives 8 x 3 + 1 = 25 chains,
numbered as in Numbering.

Shift runs at 100 MHz, with ``test_clk`` selected at the PLL output and the
reset synchronizers bypassed by ``test_mode``, except the shard registers'
own (see Clocks, resets and modes). A chain never changes clock
domain, so there are no lock-up latches between domains. The per-aggregate
flops alone are 3,456 a shard at A = 384. The shard of top-9, without the
rule of review finding W1, had 6,271 scan flops in its three chains (runs
record *Top level to GDS (top-6)*). The rule adds 1,361 flops (see Shard
memories), and the scan shift check counts the chains of every build. A
shift simulation through every chain checks the stitching.

Aggregates per shard
--------------------

A is a parameter of ``asfs_shard``, from 384 to 768, and 512 was planned. It
sets the number of SRAMs, the per-aggregate flops (9 A), the width of the
pick (A/4 candidates) and the outline.
The cell areas for 384 and 768 below are the trial estimate scaled in
proportion to A. This overstates the change, because the pipeline and the
top do not grow with A.

.. list-table::
   :header-rows: 1

   * - A
     - 384
     - 512
     - 768
   * - aggregates a group
     - 96
     - 128
     - 192
   * - two-port, single-port macros
     - 7, 2
     - 8, 2
     - 13, 3
   * - macro area
     - 3,371 um2
     - 3,652 um2
     - 5,758 um2
   * - per-aggregate flops
     - 3,456
     - 4,608
     - 6,912
   * - cell area (estimate)
     - 2,250 um2
     - 3,000 um2
     - 4,500 um2
   * - shard outline (estimate)
     - 103 x 105 um
     - 110 x 116 um
     - 148.68 x 134.4 um
   * - utilization
     - 52.0%
     - 52.1%
     - 51.3%
   * - die (estimate)
     - 528 x 264 um
     - 556 x 278 um
     - 711 x 355 um
   * - SRAM power a shard
     - 10.2 mW
     - 11.4 mW
     - 18.3 mW
   * - SRAMs on the die
     - 72
     - 80
     - 128

At A = 768 the U of macros sets the outline (see Macro U at A = 768), and
the shard cannot be made smaller to reach 52%. With the scaled estimate it
starts at 51.3%, at the lower edge of the 52% +/- 1 window. It stays inside
the window only if the cells come to at least
0.51 x 19,983 - 5,758 = 4,433 um2. Because the scaled figure overstates the
cells, A = 768 will most likely start below the window.

These estimates come from before the rule of review finding W1, which added
45% to the shard's cells at A = 384 (see RTL freeze). Scaled the same way,
A = 768 would have about 6,500 um2 of cells, and the U would start at
(6,525 + 5,758) / 19,983 = 61%, below the 67% at which the flow sizes the
core, so the U would still set the outline.

We made the choice from the first synthesis count at A = 512, because
that count settles the shard's cell area and so its outline, whether the
one-cycle loops in S1 and S4 close, and how far the real cells sit from the
24,000-cell estimate.

.. list-table:: First synthesis (runs/placement.rst)
   :header-rows: 1

   * - figure
     - estimate
     - measured
   * - standard cells a shard at A = 512
     - 24,000
     - 47,704 (RTL a111558), 48,340 (RTL 06a2a6d)
   * - standard cells a shard at A = 384
     - 18,000
     - 40,149 (RTL a111558)
   * - cell area a shard at A = 512
     - 3,000 um2
     - 5,689 um2 after synthesis, 6,148 um2 with scan flops (RTL 06a2a6d)
   * - standard cells in the top
     - 17,000
     - 17,443 (RTL 06a2a6d)
   * - standard cells a shard at A = 384, timing restructure
     - 18,000
     - 47,971 (RTL 7dd95fc)
   * - chosen A
     - 512
     - 384, the nearest to 24,000 cells a shard in the accepted range,
       applied from RTL 8db4eae

With the measured cells the shard outline grows from the trial figure. At
A = 384 and RTL 7dd95fc the floorplan stage reads 6,288 um2 of cells (scan
flops included), 73 um2 of taps and 3,371 um2 of macros, so 52% needs
(6,288 + 73 + 3,371) / 0.52 = 18,715 um2, a core of 136.8 x 136.9 um and a
die of 141.1 x 141.2 um (runs/placement.rst, shard-5). The top's die then
comes to 58 + 4 x 141.1 + 3 x 12 + 22 = 680.4 um by 340.2 um. The U of
macros above is drawn for A = 512, and the floorplan script places the
seven two-port and two single-port macros of A = 384 by the same rules.

For A = 512 the floorplan stage had read 6,148 um2 of cells (scan flops
included), 71 um2 of taps and 3,652 um2 of macros, so 52% needed
(6,148 + 71 + 3,652) / 0.52 = 18,983 um2, a core of 137.8 x 137.7 um and a
die of 142.1 x 142.0 um. The top's die then came to 684.4 x 342.2 um
(runs/placement.rst, top-3). Its width adds up the 58 um west strip, four
shards, three 12 um channels and the 22 um east strip, and its height adds
up two shards, one channel and the north strip.

RTL freeze
----------

The RTL is frozen at commit 7dd95fc, the third restructure of the S1 picker.
The runs of both levels to GDS up to shard-6 and top-6 were made from it.
The outline freezes with it. The shard die is 141.1 x 141.2 um (core
136.8 x 136.9 um), and the top die is 680.35 x 340.175 um, a 2.0:1
rectangle with 11.97 and 11.88 um channels (runs/placement.rst, shard-5
and top-4).

The floorplan stage sizes the shard core from its synthesized cells at
the flow's ``CORE_UTILIZATION``, and the goals on die area in the limits
hold the outline near these figures. Release 1.1 was sized at 52%. Its
shard die is 140.724 x 140.670 um (19,796 um2, goal 19,950 um2), and its
top die is 678.82 x 339.41 um (230,398 um2, goal 231,700 um2), still 2.0:1,
with channels of 11.96 and 11.88 um.

With the rule of review finding W1, a core at 52% would need
(9,091.5 + 3,370.8) / 0.52 = 23,966 um2 before the taps, more than the
shard's goal for the whole die, so the core is sized at 67%. This misses
the 52% start, and the miss stands in ``signoff/pending`` with its figure
(key ``shard_utilization``) until one floorplan meets both. The floorplan
stage reads:

.. list-table:: Shard floorplan stage
   :header-rows: 1

   * - RTL
     - utilization
     - cells
     - die
   * - without the rule (2f906fb)
     - 52%
     - 6,258.5 um2
     - 140.940 x 140.940 um, 19,864 um2
   * - with the rule (8fadb2f)
     - 67%
     - 9,091.5 um2
     - 141.102 x 140.940 um, 19,887 um2

With the rule the core is 136.782 x 136.620 um and holds 3,370.8 um2 of
macros. The top die of this RTL comes from its layout (run record *Layout
of the W1 rule*).

From here on an RTL change needs a reason from a report, a review finding or
a failing test, and the commit message names it. The flow, constraints,
testbench and sign-off configuration are not frozen.

The changes since the freeze are listed below.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - what ran again
   * - The shard's update inputs go straight into the port flop, and the
       group split and early-HEAD decode move behind it. The picker counts
       a HEAD one cycle later. The reference model and the testbench moved
       with it.
     - top-6 missed setup by 64.7 ps on the update words into shards 0 and
       4, and flat timing by 198.3 ps on the same paths (runs/top_route.rst)
     - the model check, the bench at both levels, the ordering cases
       (doc/design_review.rst, B1 to B7)
   * - Each handshake watches its far side through a reset synchronizer,
       and its acknowledge survives a receiver reset. The reset stages
       toward and inside each shard, and the top's north, east and ring
       pipes, assert at once. Ring nodes mask ready and valid with their
       reset. A PLL control transfer that meets a reference reset is
       repeated. The picker takes the core reset at its flops.
     - faults at the ports: a short core reset or a stopped PLL stopped the
       ring, a short ring reset let old words out, a PLL control write was
       lost, and shard registers missed a ring reset without a core clock
       (doc/design_review.rst, D1 to D5; runs/reset_repairs.rst)
     - the model check and the bench with a case for each fault, and the
       layout and sign-off of both levels in the same rebuild as the W1 rule
       (next row)
   * - The shard registers' reset synchronizer stays in use in test mode,
       so in scan shift they take the ring reset from its second stage on
       the shift clock. Function mode is unchanged.
     - the shard's sign-off run in shift mode failed setup at every corner
       (-3.64 ns at SS, 130 endpoints), from ``ring_rst_n`` through the
       synchronizer's bypass to the shard registers, against the bound of
       one core period on a crossing
     - the shard's constraints, and the layout and sign-off of both levels
       in the same rebuild as the W1 rule
   * - The deficit round robin takes the rule of review finding W1: a 3-bit
       rounds count with a fresh mark in place of the 2-bit count of rounds
       owed, two empty bits an aggregate, a resume start per group, the
       crossings in one unit of A/4 aggregates, and a grant that settles the
       whole count into D. Quanta never take D above 3Q, and D is written
       saturated to 16 bits. The shard core is sized at 67%. The reference
       model and the testbench moved with it.
     - review finding W1, where 64-byte aggregates got 89% of the group's
       mean bytes at one request every fourth cycle, fault D6, where a
       rate-limited aggregate's D wrapped after 24 rate-block periods, and
       the review of the rule, G1 to G7 (*brocket-asfs design review*)
     - the model check, the bench at both levels with the byte-share and
       deficit-bound cases, coverage and the mutants of both levels. The
       layout and sign-off of both levels have not passed yet (runs record
       *Layout of the W1 rule*)
