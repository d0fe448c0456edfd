brocket-asfs design review
==========================

brocket-asfs is a 900 MHz ASAP7 scheduler built from eight hardened
``asfs_shard`` partitions, the top level ``brocket_asfs`` and an integrated
PLL. Before design work began, its plan was reviewed against the
requirements by working concrete cases through it. R1 to R12 come from the
first review, and S1 to S6 from a second review of the corrected plan. P1
and P2 record later changes of the plan, and W1 is a weakness found since.
F1 to F11 come from a review of the fairness rule first proposed for W1,
and G1 to G7 from a review of the revised rule, each made against the
requirements and the changed specification alone (runs record *Byte shares
under interleaved turns*). The RTL has the revised rule. D1 to D6 are
faults found by driving the block at its ports against the specification.
The RTL has the repairs of D1 to D5, and the rule mends D6. The repairs and
the rule are laid out together in one rebuild, whose result goes into the
run record *Layout of the W1 rule*.

B1 to B7 come from a review of the boundary register on the update inputs
(doc/plan.rst, Boundary register on the update inputs). That register is an
RTL change made after the freeze, and it was reviewed against the
requirements and the changed plan alone. C1 to C10 are faults found by
reading the routed runs shard-6 and top-6, and C11 to C18 come from the
later routed runs (shard-7 to shard-9 and top-7 to top-10). C19 and C20
come from clean rebuilds of a release's build inputs, and H1 to H5 from
reading release 1.1 as a chip team reads a block before it accepts the
hand-off. Each is listed with the run that shows its fix or its state.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Requests for groups 0, 1, 2 and 0 arrive on consecutive cycles while
       group 0 is in a turn on aggregate X. The fourth request reads X's
       words one edge before the first writes them back and no forward holds
       the first, so X is granted on tokens already spent and one debit is
       lost (a neighbour in the same deficit row is overwritten the same
       way).
     - high
     - Every table is forwarded at distances 1 to 4 (S2 from S6 and S5, S3
       from S5, S4 from its own result), compared by table row with the
       youngest match first. A ring write in a stolen slot is a producer in
       every compare.
     - bench run ``forwarding``
   * - R2
     - With a 1,500-byte quantum and 1,500-byte packets, the three picks made
       while the first grant's turn end travels to S4 all name the same
       aggregate, two of them find no head, and the shard gives half a grant
       a cycle. The picker never sees the deficit, so an aggregate whose
       packets exceed its quantum is served at every visit until the deficit
       field wraps.
     - high
     - An aggregate is available only while its known heads outnumber its
       older picks in flight and it is neither rate-blocked nor owing
       rounds, and the current aggregate keeps its turn only while it is
       available. The turn-end report names the aggregate, and an overdraft
       is kept as up to three rounds owed in the rounds count, which the
       picker skips and counts down, with the rest left in D (W1, F5).
     - bench run ``drr``
   * - R3
     - Flow X.L holds packets and a known head when a core reset (direct,
       through a loss of lock, or through a reference reset) clears the
       head-known bits. The buffer manager sends an update only after a grant
       or when an empty flow gets a packet, so X.L is never granted again.
     - high
     - The top holds ``upd_resync`` high from the core reset until every
       shard has swept its tables, and requests and grants in flight at the
       reset are void. Afterwards the buffer manager sends one HEAD for every
       flow that is not empty.
     - bench runs ``core_reset`` and ``ref_reset``
   * - R4
     - With toggle handshakes, a ring reset after one write of the PLL
       controls clears the ring side's toggle and held word. The reference
       side sees a toggle and loads the cleared word (divider 0, disabled),
       and the PLL stops. A shard replays zeros into config row 0 the same
       way. Whether a reset of one side replays or loses a transfer depends
       on how many transfers came before.
     - high
     - The toggle handshakes are replaced by four-phase handshakes that act
       only on a rising request and are idle at zero after any reset. Each end
       sees the other domain's reset through a synchronizer, the receiver takes
       nothing while the sender is in reset, and the sender holds its data
       until the acknowledge falls. The ring's PLL control register resets to
       the PLL defaults.
     - bench runs ``core_reset``, ``ring_reset`` and ``ref_reset``
   * - R5
     - The shard outline reached 52% only with the macros left out. Counted
       as the flow and sign-off count it (cells and macros over the core),
       the trial figures start near 69%, and holding 52% inside that outline
       would leave about 0.05 um2 a cell, less than any two-input gate.
     - high
     - Utilization counts cells and macros. The plan derives the shard
       (110 x 116 um) and the die (556 x 278 um) from the trial estimate,
       and derives them again from the first synthesis.
     - floorplan check script (``scripts/check_floorplan.tcl``) at the
       floorplan stage: shard utilization 52% +/- 1, die 2:1
   * - R6
     - A group has 128 backlogged aggregates, 96 of them over their rate. A
       pass of the pointer takes at least 128 cycles, so clearing the
       rate-blocked bits at every time-base tick costs each over-rate
       aggregate a RATE (and up to two more picked in the lag) on every pass,
       and the group falls to about 0.4 grants a cycle.
     - medium
     - The rate-blocked bits clear together on their own period (shard
       register 7), which defaults to 2048 cycles.
     - bench run ``rate``, which at A = 384 backlogs a group of 96 with 72
       of them over their rate
   * - R7
     - Software sees lock and rewrites the rate of aggregate 200 in shard 0.
       The write lands while the sweep after the reset is near row 30, and
       the sweep later writes the default over row 200.
     - medium
     - A table access is answered RETRY until the shard's sweep is done, and
       the AND of the sweep-done bits is a ring status bit. Configuration
       returns to its default after every core reset, and the specification
       says so.
     - bench run ``ring_traffic``
   * - R8
     - All macro pins are on M4 along one side. With both side columns
       reaching the bottom edge, the lowest macro of each faces the back of
       a bottom-row macro across a 4 um halo, which buries at least four pin
       edges with no room for hold buffers, and at A = 768 nine token and
       deficit macros need 168 um of column in a 110 um shard.
     - medium
     - Macros are R0 or MY only, and every pin edge faces at least 8 um of
       placeable area and never the back of a macro. The outer bottom macros
       face the lowest side macros. The floorplan script places the macros
       from A, and the plan shows the A = 768 arrangement (four-high side
       columns, eight macros in the bottom row).
     - floorplan check script: orientation and pin-edge clearance
   * - R9
     - ``req*_ready`` must leave the block 576 ps after the edge
       (1,111 - 500 - 35). With the arbiters above the shard columns, about
       160 um from the slots, the path from the slot flops through compare,
       round robin, credit and output buffer comes to about 640 ps in LVT.
     - medium
     - The request ports, the eight arbiters, the credit counters and a
       registered copy of each ``cfg_hold`` sit together at mid-north, and
       only the dispatch flops stand above the columns.
     - placed and signed-off timing of ``req*_ready`` at the slow corner,
       recorded in runs/
   * - R10
     - S3 held the forward mux, ``now - last``, the refill product and the
       add. The product alone takes about 900 ps at the slow corner, so S3
       needs 1.2 to 1.3 ns against about 1.0 ns.
     - medium
     - ``now - L`` and the first partial products move into S2 behind the
       240 ps read, and S3 only finishes the product and the clamp. The tick
       period is at least 8 cycles, so a forwarded refill is 0 or R.
     - first placed run of the shard, with the S2 and S3 paths within 5% of
       the period at the slow corner, recorded in runs/
   * - R11
     - A grant hides its flow's head until the update comes back, about 14
       cycles plus the buffer manager's turnaround. A group whose only
       backlogged aggregate is X gives two grants (L, then C) and then NONE
       for at least 12 cycles.
     - medium
     - There is no design change, because every grant needs its own
       update. The
       specification states the bound (two grants in a row for one
       aggregate, and one grant a cycle only with at least seven aggregates
       with both heads known in the requested groups), and the throughput
       run is built to it.
     - bench runs ``consecutive`` and ``workload`` (``grant_rate_pct``)
   * - R12
     - Twelve stages, three cycles of waiting when all four streams want one
       shard, and one more cycle when a ``cfg_hold`` falls in that wait add
       up to 16 cycles, not the 15 that the plan gave.
     - low
     - The plan states 16, which is the limit, and adds no stage. If S3
       needs another cycle, the top return stage is removed and S6 feeds the
       merge directly.
     - bench run ``four_streams`` (``latency_max_cycles``)
   * - S1
     - The request, grant and update ports are timed to clk_core, but
       clk_core is made by the PLL inside the block and no neighbour
       receives it, so the request source and the buffer manager have no
       clock to launch or capture on.
     - high
     - Fixed. The block forwards the core clock on ``clk_north`` and
       ``clk_east``, both tapped from the tree at leaf level. The port
       budgets count from the tree's mean arrival at the port registers,
       which the forwarded clocks share.
     - own check of the forwarded clocks against their edge's port
       registers on the routed top (``make own-checks``)
   * - S2
     - The only backlogged aggregate of a group owes a round. The picker
       skips it and no other pick moves the pointer past it, so its count
       never falls and the group answers NONE from then on.
     - high
     - Fixed by the owed-round search. When no aggregate of the group is
       available, the picker takes the first one that owes rounds and lowers
       every count of the group by the least count among the held aggregates
       (F1).
     - bench run ``drr``
   * - S3
     - After a core reset the buffer manager sends the updates it queued
       before ``upd_resync`` rose as well as the HEADs of the
       resynchronization. One head packet then gets two HEADs and is granted
       twice.
     - high
     - Fixed in the specification. While ``upd_resync`` is high the buffer
       manager discards the updates it has not sent, and afterwards it sends
       exactly one HEAD for each head packet.
     - bench runs ``core_reset`` and ``ref_reset``, whose buffer-manager
       model keeps the rule
   * - S4
     - An aggregate that runs out of known heads ends its turn with deficit
       left over, and its next turn adds a fresh quantum on top. With a
       1,500-byte quantum and one 64-byte packet a turn the deficit gains
       1,436 bytes a turn, and the 16-bit field overflows after about two
       dozen packets.
     - high
     - Fixed by the open-turn bit. An aggregate that runs out of known heads
       keeps its turn and resumes it later without a new quantum, and a RATE
       adds no quantum.
     - bench run ``drr``
   * - S5
     - An aggregate overdrawn by the picks in flight records k owed rounds
       and is skipped k times, but its deficit keeps the whole overdraft. Its
       next turn starts negative and it pays for the same bytes again.
     - medium
     - Fixed. S4 credits k quanta to the deficit when it records k owed
       rounds, so each skipped round is credited once.
     - bench run ``drr``
   * - S6
     - The ring ports carry valid and data but no ready. A node that is in
       reset, or still busy with a packet, drops or cuts the words sent to
       it, so ring packets are lost or truncated around a reset.
     - high
     - Fixed. The ring ports and every hop have a ready, which is low in
       reset, and a table access before the sweep is done is answered RETRY.
     - bench runs ``ring_reset`` and ``ring_traffic``
   * - P1
     - Change of the plan, not a fault. The merging write buffer of the head
       tables is replaced by a write-through forward in S2. When a head write
       and a pipeline read meet on one row at one edge, the read takes the
       written field from the write and the other fields from the macro, and
       the head-known bit changes two edges after the write.
     - change
     - Head updates never wait, so the update ports never stall.
     - bench runs ``consecutive`` and ``workload``
   * - P2
     - Change of the plan. The picker counts a HEAD from the cycle it sits in
       the shard's update flop, three cycles before the decide stage sees
       the head-known bit. Before it, a head came back 15 cycles after its
       pick, and a group of seven aggregates gave 14 grants in 15 cycles
       (``grant_rate_pct`` 93).
     - change
     - A pick made in that cycle reads the table at the edge that writes it,
       so it always finds its head. A head then came back after 12 cycles, and
       after 13 since the boundary register on the update inputs (B1).
     - bench run ``workload`` (``grant_rate_pct`` 100)
   * - W1
     - Requests every fourth cycle to one group with two aggregates each of
       64, 700 and 1,500-byte packets: the 64-byte aggregates got 89% of the
       group's mean bytes on the released RTL, because the pointer passes a
       turn that is still open and the aggregate gets nothing for that
       round.
     - medium
     - Every circuit of the pointer credits every backlogged aggregate one
       quantum. A crossing that finds nothing owed keeps the round as a
       round due in a signed rounds count, and the next grant adds it
       (*brocket-asfs interface*, section "Crossings"), and open turns are
       resumed in turn (G1). The RTL has the rule, with the crossings of
       each cycle applied in one unit of A/4 aggregates (G2). Its layout
       goes into the run record *Layout of the W1 rule*.
     - bench run ``drr``, byte-share cases at one request every 1, 2, 4 and
       8 cycles (89% on the released RTL); model, ``eco/run.sh model``
       (99.4% in the bench configuration)
   * - F1
     - An owed pick cleared every rounds-owed count of the group, so debts
       of 1 and 3 rounds were forgiven alike. Every cycle, ten aggregates
       of 1,500-byte packets and ten of 3,000: the 1,500-byte ones got 66%
       of the mean (model). Every 8th cycle, one of 1,600 bytes and seven
       of 1,600 and 3,000: 79%.
     - high
     - An owed pick lowers every count by m, the least count among the held
       aggregates, and picks the first held aggregate as before, so the
       search does not change. The rounds that this aggregate still owes
       are settled into D by its grant.
     - model, review cases: 99.4%, 99.5% and 99.8%
   * - F2
     - Every 4th cycle, one aggregate of 150-byte packets among seven of 160:
       its turn ended at D = 0 with both heads waiting for updates when the
       pointer passed it, and it got nothing for that round. With the first
       rule it got 89.5% of the mean (model).
     - high
     - Two empty bits an aggregate tell a backlogged aggregate from an idle
       one, and a crossing gives a round due to every backlogged aggregate
       that owes nothing, open turn or not (768 flops a shard).
     - model, review cases: 100.0%
   * - F3
     - Every 8th cycle, aggregates of 1,500 bytes at the pointer and 3,000
       bytes: the rule did not say which aggregates a new turn on ``cur[g]``
       passes, and passing none would starve the second.
     - high
     - A new turn on the old pointer passes every other aggregate, one
       whole circuit. The RTL and the model already do this, so only the
       text changes.
     - model, review cases: 99.5% for both rules
   * - F4
     - Every 8th cycle, X empties in its own turn with D = 1,400 and is
       passed while empty. Packets reach it 10,000 cycles later, and it is
       resumed ahead of the pointer and takes 3,000 bytes in two grants.
     - medium
     - A crossing of an aggregate whose two flows are empty closes its turn
       and marks it fresh, so its next grant starts from D = 0, as in
       deficit round robin. The mark is the eighth code of the 3-bit count.
     - model, ``fairness.py --set idle``: a new turn of 1,500 bytes in one
       grant
   * - F5
     - Packets longer than 2Q. With 7,500-byte packets and Q = 1,500, D
       wrapped past -32,768 and the aggregate got 130% of the mean, and with
       3,750-byte packets ``min(3, ro + k)`` dropped debts already credited to
       D: 222% (model).
     - medium
     - D1 and D2 are exact (18 bits), D is written saturated to 16 bits, and
       a grant settles the whole count, so rounds owed beyond three stay in D.
       The specification requires Q(g) of at least half the longest packet
       and states the shares only for packets up to 2Q. Longer packets can
       still get more than their share (117% and 124% of the mean).
     - model, review cases
   * - F6
     - A quantum lowered from 4,000 to 1,500 by a ring reset while D =
       9,000: the next round due took D to 4,500.
     - low
     - The 3Q limit caps only the quanta added and never lowers D. A ring
       reset returns the registers at a cycle in no stated order against
       the requests, as a register write does.
     - none; no bench case lowers Q(g) below a third of D
   * - F7
     - A tick or rate-block period lowered below the running count: the
       specification had the counts end at P - 1 only.
     - medium
     - The counts are 16 bits and end at P - 1 or more, which is what the
       RTL already does, so only the text changes.
     - none; the RTL compares with ``>=`` in the time base and the shard
       control
   * - F8
     - "100 credited rounds of each" left out rounds paid while owing, and
       the span, the set of aggregates and the assumptions of the 95% claim
       were not stated.
     - medium
     - The claim is over any span of 100 circuits of the pointer, for the
       aggregates whose two flows stay backlogged, with the request spacing,
       buffer manager, packet lengths and head load stated.
     - model, ``eco/run.sh model``, which measures that figure (least 96.7%
       over 61 cases and 200 random groups that meet the conditions)
   * - F9
     - Two requests for X in flight when a younger new turn passes X: the
       older one decided with the round due, unlike one-at-a-time
       processing.
     - low
     - Decide's reads of ``hk``, ``rc`` and ``fr`` and the turn end are
       listed as its timing exceptions, with the crossings they see.
     - model (it follows the stated timing)
   * - F10
     - The plan still counted 6 flops an aggregate and left the round due
       and the 3Q limit out of S4's loop and of the freeze table.
     - medium
     - The plan counts the added flops and the S4 loop. The first synthesis
       of the rule added 1,668 flops (7,949 against 6,281) and 26,228 cells,
       most of them in the per-aggregate crossing logic, and at placement
       the S4 loop missed by 340 ps and S1 by 218 ps (see G2).
     - shard synthesis and placement of the rule's RTL (runs/w1_fairness.rst)
   * - F11
     - A ring write of one aggregate's deficit word also writes back its
       neighbour's, and the rounds counts cannot be set over the ring.
     - low
     - Not in this change, because it alters the ring packet and the
       table-write path rather than the fairness rule. The specification
       now states that a deficit write leaves the counts and marks as they
       are.
     - none
   * - G1
     - Six aggregates, two each of 64, 700 and 1,500 bytes, one request every
       second cycle: the resume search from ``cur[g]`` served the open turns
       nearest the pointer first, and a 64-byte aggregate with credit, an
       open turn and a free head waited. It got 74.2% of what its heads
       carry on the model, against the 95% that the byte-share figure
       claimed.
     - high
     - The resume search starts from ``rs[g]``, which every pick moves past
       the picked aggregate, so open turns are resumed in turn (74.2% to
       98.5% in that case). The figure keeps its head-load condition, and an
       aggregate bound by what its heads carry is stated apart, with the
       least figure seen (92%).
     - model, ``eco/fairness.py`` sets (least 96.7% where the condition
       holds); bench run ``drr``, byte-share cases at one request every 1,
       2, 4 and 8 cycles
   * - G2
     - The added flops alone take the frozen shard outline from 52% to
       54.9%, outside the floorplan's 52% +/- 1, and sizing the outline for
       52% needs more than the outline goal of 19,950 um2.
     - high
     - None in the rule. Its first implementation, with the crossings at
       every aggregate, counted 73,587 cells (47,359 before) and a 155.6 x
       155.5 um core at 52%. The RTL applies the crossings of each cycle in
       one unit of A/4 aggregates instead, and the floorplan sizes the
       shard core at 67% (*brocket-asfs plan*, section "RTL freeze"), which
       keeps the die of the floorplan stage within its goal and misses the
       52% start, a miss listed in ``signoff/pending``.
     - floorplan report of the shard; sign-off goal ``die_area_um2``; run
       record *Layout of the W1 rule*
   * - G3
     - The plan had the crossings of an owed pick applied a cycle after the
       pick and S3 choose the quantum multiple, while Decide counts an owed
       pick made two cycles after the request's S1. An aggregate whose new
       turn was followed by another's owed pick two cycles later was decided
       with D = 0 and its turn closed, where the rule gives D = 1,500 and an
       open turn.
     - medium
     - S4 works out the count itself, from the count read in S3 and the
       crossings that land before the decision, and the count only selects
       among the settlements worked out for each of its values
       (*brocket-asfs plan*, section "Pipeline and latency").
     - model check (every bench run replayed through the model)
   * - G4
     - With Q = 16,383 a decision forwarded the unsaturated deficit, and the
       next grant read 32,767 where the rule gives 32,703. The text did not
       say that credit above 32,767 is lost when 3Q exceeds the field.
     - low
     - The RTL writes and forwards the saturated deficit, and
       *brocket-asfs interface*, section "Byte shares", states the loss.
     - model check
   * - G5
     - A request that picked an aggregate with a bad config word and found
       both heads cleared at Decide gave NONE without the parity-error flag
       in the reference model, while the text and the RTL flag it.
     - low
     - The model sets the flag and the sticky bit on that path too.
     - model check; bench run ``parity``
   * - G6
     - The reference model took the time value and the rate-block clear from
       the cycle count divided by the current period, so a write of P moved
       ``now`` at once (640 to 1,282 after a write of 8), where the text
       counts on.
     - medium
     - The model counts both as the text does, and the old rule's model with
       this change replays every bench run of the released RTL.
     - model check
   * - G7
     - Pick said every aggregate is crossed m times by an owed pick, while
       Crossings said the aggregate on which a new turn starts is not
       crossed, and the two readings give a different D.
     - low
     - Pick in *brocket-asfs interface* names the picked aggregate among
       those crossed, as the model and the RTL do.
     - model check
   * - D1
     - A core reset of 4 cycles while a shard config read or a read of top
       register 2 crossed to the core domain left the access unanswered and
       the ring stopped, because the sender missed a destination reset
       shorter than its own clock period and the receiver never served the
       request that was still high.
     - high
     - Each end of every handshake watches the other's reset through a
       reset synchronizer that asserts at once. The acknowledge survives a
       receiver reset, the sender waits three edges for a late one, and a
       finished transfer is answered OK, an unfinished one RETRY.
     - bench run ``core_reset``, three cases
   * - D2
     - With the PLL disabled, a shard access was never answered, because
       the shard's core reset came through pipes clocked by the stopped core
       clock, so the write that enables the PLL again could not pass.
     - high
     - The reset pipes toward and inside each shard assert at once, so the
       shard's ring side sees its core domain in reset and answers RETRY
       without a core clock.
     - bench run ``ref_reset``, two cases
   * - D3
     - A ring reset of 2 or 3 ring cycles let words of a packet in flight
       leave ``ring_out`` after the reset, because the last node was reset
       four edges later.
     - high
     - The ring reset pipes assert at once, and every node masks its ready
       and output valid with its reset.
     - bench run ``ring_reset``
   * - D4
     - A write of top register 1 during a reference reset was answered OK
       and lost, with status bit 2 clear.
     - medium
     - The transfer is repeated until the PLL control flops take it, and
       bit 2 stays set until then.
     - bench run ``ref_reset``
   * - D5
     - A ring reset while the core clock was stopped left the shard
       registers as they were, because their reset came through a plain
       two-flop synchronizer on the core clock.
     - medium
     - The shard registers take the ring reset through a reset synchronizer
       that asserts at once and holds it until the core clock returns.
     - bench run ``ring_reset``
   * - D6
     - A rate-limited aggregate given a new-turn grant and then a RATE in
       each rate-block period gained Q - n of deficit a period until D
       wrapped to -32,508 after 24 periods.
     - medium
     - Quanta added never take D above 3Q, and D is written saturated to 16
       bits. Both are part of the rule of W1, which the RTL has, and are laid
       out with it (run record *Layout of the W1 rule*).
     - the case of 26 rate-block periods in run ``rate``, which failed on
       the RTL without the rule (D read -32,508 in the 21st period)
   * - B1
     - Top-6 missed setup on the update words into shards 0 and 4 by 64.7 ps,
       so with the old 250 ps shard share the top's arrival would have been at
       least 890.7 ps, and the new 900 ps input delay would leave the top
       almost nothing.
     - high
     - No fault in the top's share. The top-6 miss came from the shard view's
       240.7 ps setup arc (the early-HEAD decode behind the pin), not from
       the top's arrival, which was 734 ps after the shard registers' mean
       clock on the worst path. That net's last 500 um had no repeater
       (1,260 ps of slew), which the top's repair must fix. The shard's
       share later grew from 176 to 226 ps for hold buffers (850 ps to the
       top), after shard-7's port flops could not be repaired for hold.
     - top-6 path report (doc/plan.rst, Port budgets); next top run
   * - B2
     - Hold must be met from the fan-out flop into shards 3 and 7, which are 70
       um away, with up to 100 ps of skew between the levels. The changed plan
       had dropped the minimum delays and the rule for hold across the
       boundary.
     - medium
     - Minimum delays of 0 ps are kept in both SDCs and restored in the
       plan, and the top fixes hold across the boundary on its own side.
     - flat timing at the fast corner (``make own-checks``)
   * - B3
     - ``core_rst_n`` is pulsed low for one cycle. If the top's port logic
       left reset
       at the depth of the shard's reset pin, a stale ``init_done`` could
       raise the ready outputs while a shard is still in reset.
     - medium
     - No fault in the RTL. The top's port logic enters reset after two
       stages and leaves it only after the shards' own two stages have
       released (``u_north_release``, ``u_east_release``), and the
       registered sweep status is itself cleared by that reset.
     - bench runs ``core_reset`` and ``ref_reset``; a one-cycle pulse is not
       in the bench yet
   * - B4
     - Requests alternate between a group of one aggregate and a group of
       six. The shard's groups hold seven, but one grant a cycle is not
       reached.
     - low
     - The bound is stated per group, for aggregates that are not
       rate-blocked, with 13r heads for a group that gets a share r of the
       requests (doc/interface.rst, Consecutive grants to one aggregate).
     - bench run ``workload``
   * - B5
     - Two shards each give one L grant a cycle, and stream 0 carries one
       update a cycle.
     - low
     - The block-wide limit of one L and one C grant a cycle is now stated.
     - specification only
   * - B6
     - The changed budget table had lost its clock column and listed
       ``ring_rst_n`` with core-clock figures.
     - low
     - The table has its clock and minimum columns again, and
       ``ring_rst_n`` has its own row.
     - doc/plan.rst, Port budgets
   * - B7
     - The RTL freeze section still said that nothing under ``rtl/`` had
       changed since 7dd95fc.
     - low
     - The section lists the change, its reason and what ran again.
     - doc/plan.rst, RTL freeze
   * - C1
     - The update words into shards 0 and 4 missed setup by 64.7 ps through
       the shard views and by 198.3 ps in flat timing (top-6). The views
       were taken at an instant input edge and without the derates, and
       the update inputs fed the picker's decode before any flop.
     - high
     - Update inputs go straight into flops (B1). The views carry an 80 ps
       input edge, max_transition on their pins and the derates (within
       2 ps of flat timing on the top-6 pair).
     - runs/boundary_gap.rst; shard-7; the next top run
   * - C2
     - Across both levels, insertion was 612 ps against 600 and skew was 195.9
       ps against 100 (top-6 with the shard-5 route). The shard tree spread 60
       to 102 ps, and 216 um of the top's trunk went below M6.
     - high
     - The clock budget is 350 + 200 ps (doc/plan.rst, Clock budget across
       both levels). Shard buffers keep their dummy loads, and the tables' new
       columns remove the detour round config macro 1 (shard-8: 34.6 ps
       spread at global route). The top clock is routed with guides on M6/M7.
       The top is still open, with 382 to 398 ps to the shard pins in a
       trial route.
     - shard-7, shard-8 (global route), trial build/top9
   * - C3
     - The ring tree reached 1.0 ns of slew, 30 ports had no buffer, the
       ring reset pipelines missed hold by 44.4 ps and the PLL's div[3] by
       6.6 ps (top-6).
     - medium
     - The fix adds ring and test trees, insert_buffer on the remaining
       ports and a hold margin on the PLL pins. In the trial, ports and slew
       pass and div[3] reads +15.7 ps. Hold after extraction needs the top's
       ECO stage.
     - trial build/top9
   * - C4
     - The merged top layout had 3,312 n-wells without a tap.
     - high
     - The shards use TAPCELL_ASAP7_75t_L and the top placed the _R
       master, so the shards' taps were not counted. The top now places
       the _L master, and the re-merged top-6 layout shows 0 such wells.
     - runs/top_wells.rst
   * - C5
     - Every router marker of shard-5 and shard-6 lay at config macro 1,
       whose mirrored pin edge was 16 nm off the track grid.
     - medium
     - Mirrored pin edges are placed on the 0.144 um grid, and the
       floorplan check holds them there (it fails on
       tests/cases/floorplan_mirrored_pin_off_grid.tcl).
     - shard-7: 0 router markers
   * - C6
     - The rtl check left 4,416 of 6,238 registers unproved, because flops
       lost their RTL names in synthesis.
     - medium
     - A synthesis hook keeps every flop's name and the replica flops
       apart (108 of 108 survive).
     - shard-7: rtl passes
   * - C7
     - Two routes of one tree differed by 70 ps, the top's hold session
       read the constraints twice, and the top was built on stale shard
       views with the levels check N/A.
     - medium
     - Each session reads the SDC once and pins its threads. A single
       SHARD_DIR is used for views, GDS and report, and the top's
       configuration names the shard's GDS and report.
     - trial build/top9; the next top run
   * - C8
     - Shard setup slack was -11.4 ps on the S2 path from token macro 0,
       which is the path of the requirements' Known risks, and slew missed on
       one clock pin and one data pin.
     - medium
     - Each table's macros stay in one side column, so token 0's read no
       longer crosses the shard (+22.8 ps at placement, from -30.8).
       Shard-7, built before this change, met the S2 path and misses on an
       S1 path (-22.2 ps) and on hold at the update port flops. In shard-8
       the deficit write became the worst path instead (-41.9 ps).
     - shard-7; shard-8
   * - C9
     - Top mutants 25 and 27 and shard mutant 17 survived behaviours that
       the specification states or can state.
     - low
     - The fix adds test-mode, ring-release and ring-cut cases, and the
       ring-cut rule is written in the interface. Shard mutant 108 still
       survives.
     - runs/function.rst
   * - C10
     - A clean CI run took 61 minutes.
     - low
     - Independent groups run side by side on pinned threads.
     - runs/ci.rst
   * - C11
     - Top-7's detailed route left 45 markers on M5 where the channel's VSS
       straps ended 0.1 um below the north row's pin edge.
     - medium
     - The shard macro grid's halo keeps the channel straps 0.8 um or more
       from the shards' edges.
     - top-8 and top-9: 0 markers
   * - C12
     - Each repair round at global route routed the whole top again and
       moved the clock tree (shard pins 35 to 50 ps apart, setup -35.2 ps).
     - medium
     - Repair rounds are incremental, and an incremental shift session is
       used.
     - build/top8ti: +6.0 ps; top-9: pins 6 ps apart after the route
   * - C13
     - The ECO's reroute gives back the setup that its repair reported
       (shard-7 and shard-8 both back at their routed slack).
     - high
     - A vt stage swaps thresholds on the extracted ECO database, which
       keeps every wire. Its first version lost the wires of 337 nets and
       read the resizer's estimates, and both faults are fixed.
     - shard-8: -62.1 to -41.9 ps; top-9: +6.3 ps
   * - C14
     - Flat timing read 51.9 ps of hold at ``ring_in_ready`` (top-9), which
       the top's own run did not. In flat timing the port budgets also
       counted from a mean over every shard register.
     - medium
     - Flat timing takes the reference registers of the top's own session
       and checks that its clocks are propagated.
     - trial top: -66.5 ps with and without the reference change, so the
       reference was not the cause. Top-10: -1.2 ps at a shard's ring
       reset input, traced to the shard's fast view (C18).
   * - C15
     - The PLL input check read no extraction at the fast corner (top-9:
       -6.5 ps at ``div[1]``).
     - medium
     - The extraction is read back at each corner.
     - trial top: +3.8 to +28.1 ps; top-10: +28.4 ps
   * - C16
     - The forwarded clocks were fed from the nearest leaf before the pads
       went in (``clk_east`` +66.2 ps), and the west strip, balanced at SS
       only, came early at FF (skew 108.5 ps).
     - medium
     - The feeds are chosen by arrival at both corners, and the west strip
       is fed from the west leg and padded for both corners.
     - top-10: clk_east +21.3 ps, skew 89.1 ps (targets)
   * - C17
     - Shard-8 missed setup by 41.9 ps on the deficit write, and its ECO
       route, capped at 30 iterations, left two shorts.
     - high
     - Useful skew is applied to failing capture flops inside the tree's
       window, the scan input ports are buffered, and the iteration cap is
       removed.
     - shard-9: SIGNOFF PASS, +6.3 ps
   * - C18
     - Flat timing of top-10 read -1.2 ps of hold at ``u_shard0``'s ring
       reset flop, where the top through the shard's fast view read
       +11.8 ps, and +3.2 ps on a grant bit where the view read +32.8 ps.
       The view took its hold arcs at the 80 ps edge and its
       clock-to-output arcs from the latest path.
     - medium
     - The fast view is written as a hold view, at a 5 ps edge and with
       the earliest clock-to-output (runs/hold_view.rst).
     - top-10 netlist through the hold view: -4.2 and +7.0 ps, against
       -1.2 and +3.2 ps flat
   * - C19
     - A clean ``make signoff`` of the release's build inputs routed a
       different top (top-13) from the release's top-12. The top's global
       placement gave one of several results for one database at a fixed
       thread count.
     - medium
     - The top's placement stage runs on one thread with
       ``OMP_NUM_THREADS=1``, since the placer's solver ran in OpenMP
       regions on every core even at one thread; it then gives top-13's
       placement bit for bit on two machines. Top-13 missed two items that
       top-12 met (a ring data slew into shard 7 and one grant port
       register's clock). The ECO stage now buffers a shard data input
       above 85% of its slew bound beside the pin, and pads a port register
       more than 45 ps early; top-15, on top-13's placement, meets both.
     - runs/top_repeat.rst, top-14 and top-15; release 1.1, the release
       run of e6a05ab (top-16, equal to top-15), SIGNOFF PASS at both
       levels with ``--record`` and ``--release``
   * - C20
     - A clean ``make signoff`` of 6d91e73 (release 1.1's build inputs) on a
       second machine placed the top differently (top-17) and read 119.0 ps
       of clock skew against 100 ps, from a grant FIFO flop of the east
       strip to a token SRAM of shard 5, while both sign-off runs passed.
       The clock stage had corrected its balance by a global route of the
       tree, which put the east bands up to 70 ps off the extraction.
     - high
     - The clock stage balances on the placement estimate in midway terms,
       aims the top's flops 10 ps before the shard registers'
       middle, and pads early leaves at both corners. The ECO stage then
       pads every leaf that comes more than 75 ps before the die's latest
       sink on the extraction, at both corners, without moving that sink.
       Figures repeat on one machine only, so the flow is shown on more
       than one placement.
     - runs/skew_rebuild.rst: top-18 to top-21 on two placements; release
       1.2
   * - H1
     - Every hand-off SDC sourced the sign-off tool's ``sdc.tcl`` and read
       environment variables, so a chip session without that tool could not
       load the block's constraints.
     - high
     - ``make handoff`` writes each level's SDC by mode and corner as a
       plain file, with the reference registers resolved from the final
       database and the case analysis written out, and ships the
       neighbours' constraints on ``clk_north`` and ``clk_east``.
     - runs/handoff_sdc.rst: a bare ``sta`` session on the hand-off files
       alone equals sign-off's worst setup and hold in all 12 level, mode
       and corner cases (``make handoff-timing``, with its bad input)
   * - H2
     - Release 1.1 clocked its north request registers 47.8 ps before the
       mean at FF against the 55.6 ps bar, because the ECO's pad step read
       the slow corner only (44.7 ps there).
     - medium
     - The pad step judges every port register at both corners and pads
       one early at either, unless the pad would take it past the bar late
       at the other.
     - top-18: from -51.0 ps (SS) and -50.6 ps (FF) to -44.9 and -43.9 ps
       with 30 pads (runs/skew_rebuild.rst); release 1.2's sign-off run
   * - H3
     - Top mutants 92, 100 and 103 survived: each changes the owed-round
       lowering of one aggregate (292 of shard 3, 330 of shard 4, 342 of
       shard 7), which no case used. Shard mutant 108 changes the ring cycle
       of a response when the core clock stops during an access, and the
       specification said nothing of that cycle.
     - medium
     - Run ``drr`` builds the owed-lowering situation on those three
       aggregates. The specification now states that the time from a ring
       request to its response is not specified, for any status, and 108's
       survivor row cites that.
     - runs/function.rst: top mutants 30 of 30 and 20 of 20 at eea9a6c
   * - H4
     - The review table kept W1 open, but the README and the integration
       notes did not list it.
     - medium
     - Both list the open review rows with their figures and where the
       figures come from. W1 is mended in the RTL, and the integration notes
       state the byte shares that the block keeps.
     - 7565afa
   * - H5
     - CI took 42 to 48 minutes against the 20-minute aim, bound by the
       top's mutants.
     - low
     - The mutants of each level run apart from the other function checks,
       the top's on 8 jobs from the start and the shard's right after its
       placement. The aim is still missed, because the top's one build of
       its mutated netlist takes about 27 minutes before the first mutant
       runs.
     - runs/ci.rst: 33 min 57 s on a clean clone of 96fc5ee
