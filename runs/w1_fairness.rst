Byte shares under interleaved turns (review row W1)
===================================================

Deficit round robin should give the backlogged aggregates of one group the
same bytes over many rounds, whatever their packet lengths, as long as each
can take its picks. Review row W1 reported that the resume rule breaks this
when a group's requests come every fourth cycle. This record reproduces the
fault on the released RTL with a bench case, traces its cause in the Python
model, and proposes a changed rule that was tried on the model only. The RTL
and the testbench's own model are unchanged. Every change is a patch under
``eco/``, which ``eco/run.sh`` applies to a copy of the tree under
``build/``.

The RTL, bench and model are those of 6d91e73 (release 1.1 RTL).

Commands
--------

.. code-block:: text

   eco/run.sh bench build/eco/released drr          # eco/bench.patch, the drr run alone, Verilator -j 2
   eco/run.sh bench build/eco/released_signoff      # eco/bench.patch, signoff run signoff/brocket_asfs.toml --only bench -j 2
   eco/run.sh model build/eco/model                 # eco/model.patch, the table at half head load, one thread
   python3 eco/fairness.py --model M --load 88 ...  # the other model rows below, one thread each

No run used more than two threads.

The bench case
--------------

``eco/bench.patch`` adds a case at the start of bench run ``drr``. Group 0 of
shard 1 holds two aggregates each of 64, 700 and 1,500-byte packets (local
aggregates 0, 16, 32, 48, 64, 80), both flows backlogged, under the default
quantum of 1,500 bytes. One stream sends a request for the group every
fourth cycle, and the buffer manager model answers every grant with its
update in the next cycle, as elsewhere in the bench. Every grant is checked
against the bench's model as usual. The case runs until each aggregate has
been granted 100 new turns, then prints each aggregate's bytes and the least
share of the group's mean as ``FIGURE byte_share_min_pct``. The bench's model
counts granted new turns for this (``turns_granted``). The case fails only
when an aggregate does not reach 100 turns. The 95% bar is left to a goal on
``bench_byte_share_min_pct``, because the figure of a failing run is not read.

On the released RTL every grant matched the model, and the 64-byte
aggregates got 89% of the mean (``build/eco/released_signoff``):

.. code-block:: text

   byte share: aggregate 1.0, 64-byte packets, 100 turns, 296192 bytes, 89% of the mean
   byte share: aggregate 1.16, 700-byte packets, 133 turns, 348600 bytes, 105% of the mean
   byte share: aggregate 1.32, 1500-byte packets, 232 turns, 348000 bytes, 105% of the mean
   byte share: aggregate 1.48, 64-byte packets, 100 turns, 296448 bytes, 89% of the mean
   byte share: aggregate 1.64, 700-byte packets, 133 turns, 348600 bytes, 105% of the mean
   byte share: aggregate 1.80, 1500-byte packets, 232 turns, 348000 bytes, 105% of the mean
   byte share: 10720 requests every 4 cycles over 42895 cycles, 1985840 bytes
   FIGURE byte_share_min_pct 89
   summary: test drr, 56946 core cycles, 15003 grants (NONE 992, GRANT 14011, RATE 0), latency max 15, ...
   BENCH PASS

   PASS  bench        17 of 17 items passed, 112 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_grant_rate_pct=100 bench_latency_max_cycles=16 bench_byte_share_min_pct=89

The case adds 42,900 cycles to ``drr`` (14,089 before, 56,946 now), and
``drr`` took 9.4 s of the 42.6 s that the twelve runs took together. The
machine was busy with a flow run, and the eleven other runs took 33.2 s
against 25.1 s in *Testbench, model and mutants*, section "Bench", so at
that record's speed the twelve runs would take about 32 s. The case cannot
be much shorter, because 100 turns of a 64-byte aggregate are about 4,600
grants, and the two of them share one request in four cycles with the
others. The
watchdog of ``drr`` goes from 30 to 140 us.

An earlier version of the case failed the run on a share below 95%, and
``drr`` failed on the released RTL with ``BENCH FAIL cycle 43380: byte
share: an aggregate got 89% of the group's mean bytes``. signoff then
reported no ``bench_byte_share_min_pct``, so the bar was taken out of the
bench.

The 65% of the review row came from a unit simulation that the repository
does not hold, and it was not reproduced. The model below gives 57% to 63%
for the 64-byte aggregates at one request every cycle or every second cycle,
which is about half of what the larger aggregates get.

Cause
-----

``eco/fairness.py`` drives one group of the Python model the way the bench
does and prints the group's state cycle by cycle. The configuration of the
bench case gives 89.4% on the model, the same figure as the RTL. Each
column below holds one aggregate's open-turn bit (T), heads counted by the
picker (L, C), D, ``ro`` and its picks in flight. The state is as the
flip-flops hold it in the cycle, and the events are that cycle's S1 pick and
S4 decision (``python3 eco/fairness.py --gaps 4 --copies 2 --mixes
64/700/1500 --trace 200:280 --turns 3``, lines cut to the aggregates that
matter):

.. code-block:: text

    cycle cur | 0 (64 B)        | 16 (700 B)      | 32 (1500 B)     | 48 (64 B)       | events
      230   0 | T--   348  0 0 | .LC   900  1 0 | .LC     0  0 0 | TL-    28  0 0 | S1 resume 48
      233   0 | TL-   348  0 0 | .LC   900  1 0 | .LC     0  0 0 | TL-    28  0 1 | S4 48 64B
      234   0 | TL-   348  0 0 | .LC   900  1 0 | .LC     0  0 0 | .--  1464  1 0 | S1 resume 0
      238   0 | TL-   284  0 0 | .LC   900  1 0 | .LC     0  0 0 | .--  1464  1 0 | S1 resume 0
      242   0 | T--   220  0 0 | .LC   900  1 0 | .LC     0  0 0 | .-C  1464  1 0 | S1 new 32 passing 16
      246  32 | T--   220  0 0 | .LC   900  0 0 | .L-     0  0 0 | .LC  1464  1 0 | S1 new 80 passing 48,64
      250  80 | T-C   220  0 0 | .LC   900  0 0 | .L-     0  0 0 | .LC  1464  0 0 | S1 resume 0
      254  80 | T-C   156  0 0 | .LC   900  0 0 | .L-     0  0 0 | .LC  1464  0 0 | S1 resume 0
      258  80 | T--    92  0 0 | .LC   900  0 0 | .LC     0  0 0 | .LC  1464  0 0 | S1 new 16 passing 0
      262  16 | T--    92  0 0 | T-C  1700  0 0 | .LC     0  0 0 | .LC  1464  0 0 | S1 resume 16
      273  16 | TL-    28  0 1 | TL-  1000  0 0 | .LC     0  0 0 | .LC  1464  0 0 | S4 0 64B
      274  16 | .--  1464  1 0 | TL-  1000  0 0 | .LC     0  0 0 | .LC  1464  0 0 | S1 resume 16

From the start of the window the two 64-byte aggregates 0 and 48 both have
a turn open, and the resumes alternate between them (230, 234), so each
spends its quantum at half the rate that its own heads allow. Aggregate 48
ends its turn at 233 and owes a round. At 242 both heads of aggregate 0 are
waiting for their updates, so 0 cannot be resumed, and the request starts a
new turn at 32. The same happens at 246 (80) and at 258, where the new turn
at 16 passes aggregate 0 while its turn is still open. That completes a
round of the pointer in which 32 and 80 began turns and 16, 48 and 64 used a
round that they owed, so each of them was credited one quantum. Aggregate 0
got nothing for the round, because a pass only lowers ``ro``. It ends its
old turn at 273, owing a round for 36 bytes, and begins its next turn a
round later than the others.

The head-update latency only makes aggregate 0 unavailable at those
requests. The quantum is lost by the rule, which gives a turn that is
still open nothing when the pointer passes it. Counted over the whole
case, each 64-byte aggregate was crossed by the pointer 232 times: it began
100 turns, was passed 99 times while owing, and 33 times while its turn was
open. It was credited 199 quanta of 232, which is 85.8%, and the 89.4 : 105.3
ratio of the shares is 0.85. The 700 and 1,500-byte aggregates were credited
at every one of their 232 crossings.

With the changed rule below the pass at 258 sets the round-due bit of
aggregate 0 (``+`` after D), and its next grant adds the quantum:

.. code-block:: text

      258  80 | T--    92  0 0 | ...  S1 new 16 passing 0
      260  16 | T--    92+ 0 0 | ...
      269  16 | TLC    92+ 0 1 | ...  S4 0 64B
      270  16 | TL-  1528  0 0 | ...  S1 resume 0

First proposal
--------------

The rule is written as ``eco/interface.rst.patch`` against *brocket-asfs
interface*, section "Scheduling", and as ``eco/model.patch`` against the
Python model. In short:

- Each aggregate has a round-due bit ``rd[a]`` in flip-flops, cleared by a
  core reset.
- A new turn passes the aggregates strictly between the old pointer and the
  new one at the end of the next cycle, as now. A passed aggregate whose
  ``ro`` is not 0 has it lowered by one, as now. One whose ``ro`` is 0 while
  its turn is still open has ``rd`` set.
- In S4 a grant takes a set ``rd`` as one more quantum,
  ``D1 = min(D1 + Q, 3Q, 32767)``, and clears ``rd``. A RATE or NONE leaves
  ``rd`` as it is.
- An aggregate whose head updates come too late for a pick keeps the round
  in ``rd`` if its turn is open when the pointer passes. If its turn has
  ended and it owes nothing, it gets nothing for that round, as an
  aggregate without a backlog would. A second pass before its next grant,
  and any credit above 3Q, are lost, so an aggregate that cannot keep up
  falls behind instead of storing up a burst.

The interface patch also states what verification checks: with packets up
to 2Q and each aggregate needing at most half of the requests that its two
heads can serve, every aggregate gets at least 95% of the group's mean bytes
over 100 credited rounds of each.

The limit was first 2Q, which fits the 16-bit D for every quantum. That
version gave 91.4% with requests every fourth cycle and nine aggregates,
because a 64-byte aggregate begins its turn with nearly 2Q after owing a
round for a few bytes, and 49 of its 50 credits were cut. With 3Q it gives
99.5%. D can then reach 3Q, which is more than 32767 when Q is above 10,922
bytes, hence the saturation.

Model results of the first proposal
-----------------------------------

Each row below drives one group of the model until every aggregate has 100
credited rounds (new turns, and under the changed rule grants that take a
round due), and gives the least share of the group's mean bytes. The
aggregates come in copies of the mix, interleaved, spread evenly through the
group, under a quantum of 1,500 bytes unless a row says otherwise. "Half head
load" chooses the number of copies so that, at equal bytes, a 64-byte
aggregate needs half of the requests that its two heads can serve, that is
half of 2 / ceil(13 / s) with a request every s cycles. Mix A is 64/700/1500,
B is 64/256/1024/1500 and C is 64/576/1300.

.. list-table:: Least share of the group's mean bytes, half head load (``eco/run.sh model``)
   :header-rows: 1

   * - request every
     - aggregates (A, B, C)
     - released A, B, C
     - changed rule A, B, C
   * - cycle
     - 36, 40, 36
     - 86.7, 87.9, 86.7
     - 98.6, 98.9, 99.1
   * - 2nd cycle
     - 21, 24, 21
     - 87.7, 89.3, 87.7
     - 98.7, 98.6, 98.6
   * - 4th cycle
     - 12, 12, 12
     - 99.0, 92.1, 99.0
     - 99.4, 99.6, 99.0
   * - 8th cycle
     - 6, 8, 6
     - 99.2, 99.1, 99.2
     - 99.2, 99.1, 99.2

.. list-table:: Other cases, least share over the four request spacings
   :header-rows: 1

   * - case
     - released
     - changed rule
   * - bench configuration: every 4th cycle, mix A, 6 aggregates
     - 89.4 (RTL bench 89)
     - 99.7
   * - half head load, lengths grouped in the group (A, B, C)
     - 85.1
     - 98.2
   * - half head load, lengths shuffled (A, B, C)
     - 86.7
     - 98.6
   * - half head load, quantum 1,024 (A, B)
     - 94.3
     - 98.6
   * - half head load, quantum 3,000 (A, B)
     - 86.2
     - 99.1
   * - half head load, 64/1500/3000 (packets up to 2Q)
     - 81.8
     - 97.0
   * - half head load, 64/1500/6000 (packets up to 4Q)
     - 56.5
     - 67.9 (every cycle and every 2nd; 99.3 at 4th and 8th)
   * - 88% of head load (A, B, C)
     - 56.7
     - 89.4 (C, every 2nd cycle); 94.0 (B, every 2nd); others 97.9 or more

``eco/run.sh model`` fails unless every row of the changed rule reaches
95% (``--bar 95``). The same bar was seen to fail on the released model in
the bench configuration (``FAIL: a share below 95.0%``, exit 1).

No row gave a NONE. The rule does not change which aggregates are available,
so it cannot add NONE where the released rule had a pick.

Two rows stay below 95% under the changed rule, and neither is W1.

At 88% of head load and a request every second cycle, one 64-byte aggregate
(the last in group order) falls behind. The resume search starts at the
pointer, so the open turns nearest after it take the free picks first, and
the last one cannot use its credits: the 3Q limit cut 30 KB of them in
mix C. Those aggregates cannot take their picks in the sense of the rule.

With 6,000-byte packets against a 1,500-byte quantum, an aggregate can be
picked for both of its heads before the first decision shows its debt. The
second grant then owes four rounds more, the rounds-owed count stops at 3,
and the rest of the debt is lost. When no aggregate is available, an owed
pick also clears every ``ro`` of the group. Both give the long-packet
aggregates more than their share. The released rule has the same leaks (and
W1 on top). Closing them would take a wider ``ro`` and an owed pick that
lowers the counts instead of clearing them. In one trial on the model, with
the 2Q limit of the first version, a 3-bit ``ro`` raised the share at one
request a cycle to about 93%. This record proposes neither. The interface patch states the
fairness for packets up to 2Q only.

Cost of the first proposal in the pick loop
-------------------------------------------

The S1 search does not change. ``rd`` is not an input of the pick, so the
masks that the find-first circuits search (available, held, open), the
pointer masks, and the pending changes that the picker folds into its
candidates are as they are now. The pass that sets ``rd`` uses the mask that
already lowers ``ro``, from the pass flops one cycle after the pick, in the
state update behind the loop. Each aggregate gets one AND of its open-turn
flop and ``ro`` = 0 beside its lowering logic. The rule adds 384 flip-flops
to a shard, 7 bits an aggregate instead of 6.

The work lands in S3 and S4. S3 reads ``rd`` of its aggregate a cycle ahead,
as it reads the head-known bits, and selects one more quantum multiple for
the deficit sums. S4 compares D with (1 - m)Q, where m is the new-turn mark,
to find whether the 3Q limit bites, and then selects between the sums and a
limited sum prepared in S3. That is one compare beside the adders and one
more multiplexer before the turn-end and rounds decode, on a path whose
slack must be checked when the RTL is changed. The one-grant-a-cycle rate
and the 16-cycle latency are untouched, because no stage, stall or
availability condition is added.

Not run and not changed
-----------------------

- The RTL and the bench's model (``tb/asfs_tb_pkg.sv``) still follow the
  released rule. The bench case was run on the released RTL only. For the
  changed rule, the bench model needs ``rd`` and must count a grant that
  takes a round due as a round, as ``eco/fairness.py`` does, or a 64-byte
  aggregate whose turn stays open may never reach 100 turns.
- Coverage, mutants and gate simulation were not run with the bench patch,
  and the shard-level bench (``signoff/asfs_shard.toml``) was not run. Both
  levels' mutant runs repeat ``drr``, so they will take longer by about the
  share of ``drr`` in the runs.
- No goal for ``bench_byte_share_min_pct`` was added, since the signoff
  configuration is frozen. The released RTL would fail a 95% goal at 89.
- ``scripts/model_check.sh`` was not run with the model patch. Its traces
  would differ from the released RTL wherever a turn is passed while open.
- *brocket-asfs design review*, row W1, and the plan's count of 6 state bits
  an aggregate were not changed.

Review of the first proposal
----------------------------

A reviewer who had only the requirements and the changed specification
worked cases through the first proposal and found eleven faults, three of
them high. An owed pick cleared every rounds-owed count, so unequal debts
were forgiven alike (F1). A closed turn whose heads were waiting for their
updates still lost its round when the pointer passed it (F2). The text did
not say what a new turn on the pointer itself passes (F3). The eleven rows
stand in *brocket-asfs design review* after W1.

Every failing case of the review was run again on the Python model, and the
figures agree with the review's. The 10 + 10 aggregates of F1 at one request
a cycle give 66.2% of the mean on the released model and on the first
proposal, and F2's 150-byte aggregate gets 89.5% on the first proposal
(100.0% on the released model, where every aggregate loses the same rounds).

Revised rule
------------

The revision is written as ``eco/interface.rst.patch`` against *brocket-asfs
interface*, section "Scheduling", and as ``eco/model.patch``. Its idea is
that every circuit of the pointer credits every aggregate of the group one
quantum, and nothing else does:

- The rounds-owed count and the round-due bit become one signed rounds
  count, from three rounds owed to three rounds due. A crossing of the
  pointer lowers it by one. Below 0 it counts rounds due, which the next
  grant adds to D. A grant settles the whole count into D and leaves only
  the rounds it now owes.
- An owed pick lowers every count of the group by m, the least count among
  the held aggregates, and still picks the first held aggregate (F1). That
  aggregate's remaining count is settled by its grant.
- Two empty bits an aggregate, set by EMPTY and cleared by HEAD, tell a
  backlogged aggregate from an idle one. A crossing gives a round due to
  every backlogged aggregate that owes nothing, whether its turn is open or
  closed (F2). It closes the turn of an idle aggregate and marks it fresh, so
  that its next grant starts from D = 0 (F4). Rate-blocked aggregates
  collect nothing.
- A new turn on the pointer passes every other aggregate (F3). The quanta
  that a grant adds never take D above 3Q and never lower it (F6). D1 and D2
  are exact and D is written saturated (F5). Q(g) must be at least half the
  longest packet.
- The share is stated over any span of 100 circuits, for the aggregates
  whose two flows stay backlogged, with the request spacing, the buffer
  manager, packet lengths and head load as conditions (F8). The head-load
  condition is now per flow, at equal bytes split between the two flows.

The specification text also lists Decide's timing exceptions (F9) and states
the 16-bit counts of the time base and the rate-block clear with a compare
of P - 1 or more (F7), which is what the RTL already does. The ring's access
to single aggregates (F11) stays out, because it changes the ring packet and
the table-write path rather than the fairness rule. ``eco/plan.rst.patch``
holds the text for F10.

A first version of the revision kept the round-due bit beside the count. An
owed pick with m above 1 then credits an aggregate that owes nothing with
more rounds than one bit holds. The signed count holds three, in the same
three flops. A version that lowered no count while any backlogged aggregate
owed nothing, and left the picked aggregate's rounds owed, kept turns open
that could not be resumed, and one 64-byte aggregate got 8.2% of the mean.

Model results of the revised rule
---------------------------------

``eco/run.sh model build/eco/model`` applies ``eco/model.patch`` to a copy,
takes the first proposal from commit d1d5f33, and runs ``eco/fairness.py``
on the three models with two processes (8 min 38 s, with the same figures as
an earlier run of 8 min 29 s). Each case drives one group of the model as
the bench does, counts the pointer's crossings of every aggregate, and
measures the bytes over the 100 circuits that follow the first 20. Cases
that meet the conditions of the specification count against the 95% bar.
Others show the least share and that of the first aggregate.

.. list-table:: Least share of the mean bytes (%), review cases
   :header-rows: 1

   * - case
     - released
     - first proposal
     - revised
   * - F1, every cycle, 10 x 1,500 B and 10 x 3,000 B
     - 66.2
     - 66.2
     - 99.4
   * - F1, every 2nd cycle, 6 x 1,500 B and 6 x 3,000 B
     - 66.4
     - 66.4
     - 99.5
   * - F1, every 8th cycle, 1,600 B and 7 x (L 1,600 B, C 3,000 B)
     - 79.1
     - 79.1
     - 99.8
   * - F2, every 4th cycle, 150 B and 7 x 160 B
     - 100.0
     - 89.5
     - 100.0
   * - F3, every 8th cycle, 1,500 B at the pointer and 3,000 B (outside the
       head-load condition)
     - 99.5
     - 99.5
     - 99.5
   * - F5, every 8th cycle, 7,500 B (5Q) and 3 x 1,500 B, share of the
       7,500-byte aggregate
     - 130.0
     - 130.0
     - 117.4
   * - F5, every cycle, 3,750 B (2.5Q) and 12 x 1,500 B, share of the
       3,750-byte aggregate
     - 222.1
     - 222.1
     - 123.8

For F4 (``--set idle``), X takes one 100-byte packet in its turn and then
gets four packets on each flow 10,000 cycles later. The released model
resumes X's old turn and grants 1,500 bytes, the first proposal resumes it
with the banked round and grants 3,000 bytes in two grants, and the revised
model starts a new turn after two other grants and grants 1,500 bytes.

.. list-table:: Least share of the mean bytes (%), half head load
   :header-rows: 1

   * - request every
     - aggregates (A, B, C)
     - released A, B, C
     - first proposal A, B, C
     - revised A, B, C
   * - cycle
     - 36, 40, 36
     - 86.7, 87.4, 87.3
     - 98.7, 98.6, 97.9
     - 98.6, 98.8, 98.0
   * - 2nd cycle
     - 21, 24, 21
     - 87.7, 90.1, 86.5
     - 98.4, 99.1, 98.1
     - 99.1, 98.7, 98.5
   * - 4th cycle
     - 12, 12, 12
     - 99.5, 91.9, 99.7
     - 99.5, 99.6, 99.7
     - 99.5, 99.6, 99.5
   * - 8th cycle
     - 6, 8, 6
     - 99.4, 99.9, 99.8
     - 99.4, 99.9, 99.8
     - 99.4, 99.9, 99.8

.. list-table:: Least share of the mean bytes (%), other cases over the four spacings
   :header-rows: 1

   * - cases
     - conditions
     - released
     - first proposal
     - revised
   * - bench configuration, every 4th cycle, mix A, 6 aggregates
     - not met (88% head load)
     - 89.7
     - 99.4
     - 99.4
   * - lengths grouped in the group (A, B, C), 12 cases
     - met
     - 85.2
     - 97.9
     - 98.5
   * - lengths shuffled (A, B, C), 12 cases
     - met
     - 86.2
     - 98.0
     - 97.7
   * - quantum 1,024 (A, B), 8 cases
     - met
     - 91.5
     - 97.9
     - 99.1
   * - quantum 3,000 (A, B), 8 cases
     - met
     - 85.6
     - 98.8
     - 98.8
   * - 64/1500/3000 (packets up to 2Q), 4 cases
     - met
     - 81.6
     - 96.7
     - 98.4
   * - 64/1500/6000 (packets up to 4Q), 4 cases
     - not met
     - 55.8
     - 69.5
     - 73.8
   * - 88% head load (A, B, C), 11 cases
     - not met
     - 56.6
     - 87.3
     - 96.1

.. list-table:: Random groups that meet the conditions, 50 at each spacing (seed 1)
   :header-rows: 1

   * - request every
     - released, least and below 95%
     - first proposal
     - revised
   * - cycle
     - 66.7, 13
     - 66.7, 12
     - 96.7, 0
   * - 2nd cycle
     - 68.0, 14
     - 68.0, 12
     - 96.9, 0
   * - 4th cycle
     - 84.0, 18
     - 84.0, 18
     - 97.1, 0
   * - 8th cycle
     - 80.6, 28
     - 80.6, 28
     - 97.5, 0

The random groups have 13 / s to 3 x 13 / s + 8 aggregates, a quantum of
1,024, 1,500 or 3,000 bytes, and flows of one fixed length, small packets
(64 to 400 bytes), large ones (Q to 2Q) or up to five lengths each, redrawn
until the group meets the conditions. Over the 61 cases and 200 random
groups that meet them, the least share is 96.7% on the revised model, and
none is below 95%. The released model has 106 below 95% and the first
proposal 74. For the five lowest random groups, spans that begin after 0 to
233 circuits instead of 20 gave 96.4% at least.

The run ends with ``least where met`` at 96.7% and exit status 0. Before
that, ``eco/run.sh`` runs the bar on the released model at half head load
and one request a cycle, and stops unless it fails:

.. code-block:: text

   | 64/700/1500, every 1, 36 aggregates | met | 86.7 | 26977 | 41 |
   FAIL: Cases: a share below 95.0% on released

The window is now 100 circuits rather than 100 credited rounds, so the
first proposal's figures differ a little from those of the earlier table.
A 64-byte aggregate whose turn stays open is credited in every circuit but
starts few new turns (as few as 37 in 100 circuits at half head load, and
none in one case at 88%).

Cost of the revised rule
------------------------

At A = 384 the revision adds 1,512 flops to a shard: 384 for the third bit
of the rounds count, 768 empty bits, 192 for two more candidate masks, 24
for m with its copies, 8 in S2 to S4 and 136 for 5Q and 7Q of each group.
The pick's searches and masks do not change, and m is found by two OR
reductions beside them that end in flops. S3 prepares the sums and limits,
and S4 keeps one add of D in series with a wider final select. The
``eco/plan.rst.patch`` text gives the stage of each part. The flops alone,
at 0.3645 um2 a scan flop, would take the frozen shard outline from 52% to
about 55% utilization, outside its 52% +/- 1. The empty bits are half of
that. Without them F2 and F4 stay open, because the head-known bits do not
tell an empty flow from one whose update is on its way.

Not run after the revision
--------------------------

- The RTL, the bench and its model are unchanged. The bench case still runs
  on the released RTL only, and ``scripts/model_check.sh`` was not run with
  the model patch, whose traces now differ from the RTL wherever a round is
  due, an owed pick lowers the counts or an aggregate goes idle.
- No case covers F6 or F7. A ring reset that lowers Q(g) while D is above
  3Q needs a bench case with the RTL change.
- The flop and utilization figures are counts and an estimate from the scan
  flop's area, not from synthesis. Next-state logic, the wider S3 multiplexer
  and S4's second group of adders come on top.
- The model runs cover one group at a time with no RATE, ring access or
  register write, as the conditions state.
- *brocket-asfs plan* is not changed in place; its text for the ECO is in
  ``eco/plan.rst.patch``. The review rows W1 and F1 to F11 stand in
  *brocket-asfs design review*.

Second review, and the rule in the RTL
--------------------------------------

A second reviewer, with only the requirements, the changed plan and
interface, the model and ``eco/fairness.py``, reported seven faults (G1 to
G7 in *brocket-asfs design review*). The one that changed the rule is G1:
the resume search started at ``cur[g]``, so the open turns nearest the
pointer took the free picks first, and a 64-byte aggregate with credit and
a free head waited. The rule now starts the resume search at ``rs[g]``,
which every pick moves past the picked aggregate. Three forms were tried
on the model, on the six-aggregate group of the bench case (least share of
the smaller of the mean and C(a), ``figure.py`` of the review, 100 credited
rounds):

.. list-table::
   :header-rows: 1

   * - resume search from
     - every cycle
     - every 2nd
     - every 4th
     - every 8th
   * - ``cur[g]``
     - 95.1
     - 74.2
     - 99.4
     - 99.4
   * - a pointer moved by resumes only
     - 95.1
     - 89.4
     - 99.6
     - 99.4
   * - ``rs[g]``, moved by every pick
     - 95.1
     - 98.5
     - 99.5
     - 99.4

Over 36 groups (mixes 64/700/1500, 64/256/1024/1500 and 64/576/1300, one to
three copies, four spacings), the least figure went from 70.6% to 92.3%
with ``rs[g]``. The misses left are at one request every second cycle, where
two or three aggregates are bound by what their heads carry and their heads
come back for the same request. A fourth form, which resumes aggregates
with rounds due first, changed no figure by more than 0.6 points and was
not taken. The ``fairness.py`` sets (review, half head load, other and 200
random groups) give at least 96.7% of the mean wherever the head-load
condition holds, with none below 95%.

The rule was then written into the shard's RTL, and the bench's own model
was brought to the rule from the text. On the patched tree of ``eco/w1/``
(``eco/w1/apply.sh build/w1 model`` and ``... bench``) the model check
replays all twelve runs with no mismatch, and the sign-off bench passes:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 221 s
           note: the runs took 123 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_grant_rate_pct=100 bench_latency_max_cycles=16 bench_byte_share_min_pct=98

The six-aggregate group's least share of the smaller of the mean and C(a)
is 100.0%, 98.4%, 99.3% and 99.7% at one request every 1, 2, 4 and 8
cycles, against 85% and 84% at every 4th and 2nd cycle on the RTL of this
tree. The twelve runs take 109.6 s one at a time against 42.9 s on this
tree: the ``drr`` and ``rate`` runs have 2.4 to 4 times the cycles for the
new cases, and each cycle costs 1.5 to 2.1 times as much. The
implementation's cost is far above the plan's:

.. list-table::
   :header-rows: 1

   * - shard RTL
     - cells
     - area with macros (um2)
     - flops
   * - released rule
     - 47,359
     - 9,075.4
     - 6,281
   * - revised rule, first form
     - 78,923
     - 12,380.5
     - 7,947
   * - shorter crossing logic
     - 76,304
     - 12,180.7
     - 7,947
   * - state update from its own flop copies
     - 73,587
     - 11,857.7
     - 7,949

Most of the added logic is the crossing of each aggregate, about 40 gates
an aggregate, since an owed pick can cross every aggregate of a group up to
three times plus a pass. The floorplan sized the core for 52% at
155.6 x 155.5 um (the release's shard core is 136.4 x 136.4 um). At
placement the S4 loop missed by 340.4 ps and S1 by 217.6 ps, because S4
works out the quantum multiple in series before its add: S3 cannot, since
an owed pick in the request's own S3 cycle still counts (review row G3).

With ``rs[g]`` the shard has 79,989 cells and 8,524 flops after
synthesis; its placement was not run. A CI run of the tree before ``rs[g]``
on this machine stopped in the top's mutants: the
Verilator build of the mutated top was killed (``Verilator threw signal
9``) while two Yosys reads of the mutated netlist held 12 to 15 GB each, on
a machine of 47 GB.

The rule is therefore kept out of ``rtl/``. Its specification, model, RTL
and bench stand as patches in ``eco/w1/``, which ``eco/w1/apply.sh`` applies
to a copy of the checkout. Two changes should bring it to size and speed
before it goes in: one crossing unit of 96 aggregates for the group of the
owed pick and one for the group of the pass, in place of logic at every
aggregate of all four groups, and S4 sums for every multiple prepared in
parallel, selected after the adders.
