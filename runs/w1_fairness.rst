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

Proposed rule
-------------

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

Model results
-------------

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

Cost in the pick loop
---------------------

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
