Text for *brocket-asfs design review*: a paragraph for its opening, the row
that replaces W1, and the rows F1 to F11 that follow it. The header row here
only keeps this file valid on its own.

F1 to F11 come from a review of the fairness rule proposed for W1, made
against the requirements and the changed specification alone. The revised
rule is specified in *brocket-asfs interface*, section "Scheduling", and
tried on the reference model, and the RTL does not have it yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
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
       (*brocket-asfs interface*, section "Crossings"). Specified and in
       the model, not yet in the RTL.
     - bench run ``drr``, byte-share case (89% on the released RTL); model,
       ``eco/run.sh model`` (99.4% in the bench configuration)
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
     - none yet; a directed case goes into the bench with the RTL change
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
     - The plan counts 1,512 added flops a shard at A = 384 (9 bits an
       aggregate), which alone would bring the frozen outline to about 55%.
       S3 prepares the sums and limits so that S4 keeps one add in series.
       The freeze section names the runs due when the RTL changes.
     - none until the first synthesis of the changed RTL
   * - F11
     - A ring write of one aggregate's deficit word also writes back its
       neighbour's, and the rounds counts cannot be set over the ring.
     - low
     - Not in this change, because it alters the ring packet and the
       table-write path rather than the fairness rule. The specification
       now states that a deficit write leaves the counts and marks as they
       are.
     - none
