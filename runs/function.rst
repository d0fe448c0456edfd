Testbench, model and mutants
============================

The top-level testbench drives ``brocket_asfs`` through its ports and checks
every grant word, ready and valid against the reference model in the bench
package. The same twelve runs check the shard partition in place, as
``dut.u_shard0`` to ``dut.u_shard7``. ``scripts/model_check.sh`` runs the
twelve tests with ``+trace`` and replays each trace through the Python
model.

Owed lowering on shards 3, 4 and 7
----------------------------------

The top's mutant run of 6d91e73 left the three control survivors of the
last record, 92, 100 and 103. Each changes the lowering of the high bit of
one aggregate's rounds-owed count, so a count of 2 falls to 0 where it
should stay, while 1 and 3 keep their values. The owed-lowering case of
``drr`` used other aggregates on those shards (40, 10 and 54), so no run
reached them.

.. list-table::
   :header-rows: 1

   * - number
     - change, as the mutants check names it
     - wrong lowering
   * - 92
     - ``'lower_group[a / GROUP_SIZE] && passed[a % GROUP_SIZE]'`` stuck at 1
       as the condition of ``end else if (lower)``, in the logic of
       ``u_shard3.u_picker.owed_high_next``
     - aggregate 292 in every cycle, so its count of 2 is gone one cycle
       after it is written
   * - 100
     - ``u_shard4.u_picker.lower_group[3]`` stuck at 1, in the logic of
       ``owed_high_next``
     - aggregate 330 whenever ``passed[42]`` is set, whichever group's
       search set it
   * - 103
     - ``u_shard7.u_picker.passed[54]`` stuck at 1, in the logic of
       ``owed_high_next``
     - aggregate 342 at every new turn of group 3, also one that stops
       short of it

We ran ``owed_lowering`` a second time in ``drr``, right after the first,
on shards 3, 4 and 7 only, with x = 292, 330 and 342 and two rounds owed.
On shard 4 a new turn of group 0, from its pointer at 0 to index 43, now
passes index 42 after x owes, and x must still owe two rounds. The case
checks that the group 0 pointer does not stand on the index, and that the
model still has x owing two rounds after that turn, so that a later change
cannot quietly lose the situation. As in every case, the bench checks each
grant against its model, and each request against the aggregate the step
was built for. ``drr`` grew from 14,089 to 14,305 core cycles.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - drr
     - owed lowering, second pass
     - on shards 3, 4 and 7, x (292, 330, 342, in group 3) owes two rounds;
       a new turn stops short of x and the next passes it, so x still owes
       one round and the aggregate after it is granted first, and x last
   * - drr
     - another group across x
     - on shard 4, a new turn of group 0 passes index 42 while 330 owes two
       rounds, and must leave the count alone

All three now fail ``drr`` in the step in which x and the aggregate after
it both have a head:

.. code-block:: text

   92:  BENCH FAIL cycle 877: stream 3 grant ch 78 agg 3.292 flow 0 len 64 status 1 perr 0,
          model ch 78 agg 3.293 flow 0 len 64 status 1 perr 0
   100: BENCH FAIL cycle 877: stream 0 grant ch 98 agg 4.330 flow 0 len 64 status 1 perr 0,
          model ch 98 agg 4.331 flow 0 len 64 status 1 perr 0
   103: BENCH FAIL cycle 878: stream 3 grant ch f9 agg 7.342 flow 0 len 64 status 1 perr 0,
          model ch f9 agg 7.343 flow 0 len 64 status 1 perr 0

Each run had its own folder under ``build``, and no two together used more
than four threads. ``mut_top_base`` ran on 6d91e73, the others on eea9a6c.
Another flow job used eight threads of the machine throughout.

.. code-block:: text

   signoff run signoff/brocket_asfs.toml --only mutants -j 2 --out build/mut_top_base
   signoff run signoff/brocket_asfs.toml --only mutants -j 2 --out build/mut_top
   signoff run signoff/brocket_asfs.toml --only design,bench,coverage -j 2 --out build/top_bench
   signoff run signoff/asfs_shard.toml --only mutants -j 2 --out build/mut_shard
   (the steps of scripts/model_check.sh, verilator -j 2)   # build/plain

.. list-table::
   :header-rows: 1

   * - level and run
     - commit
     - all (bar 85%)
     - control (bar 70%)
     - survivors
     - mutants check
   * - ``brocket_asfs``, ``mut_top_base``
     - 6d91e73
     - 30 of 30
     - 17 of 20
     - 92, 100, 103
     - 3,240 s
   * - ``brocket_asfs``, ``mut_top``
     - eea9a6c
     - 30 of 30
     - 20 of 20
     - none
     - 2,770 s
   * - ``asfs_shard``, ``mut_shard``
     - eea9a6c
     - 29 of 30
     - 19 of 20
     - 18, 108
     - 1,240 s

The top's bench passes 17 of 17 (``top_bench``), with the twelve runs
taking 36.1 s of processor time together against the 40 s aim, beside the
coverage runs, the mutant build and the other flow. Coverage is unchanged
at 98.7% of lines (1,054 of 1,068) and 97.3% of branches (427 of 439). All
twelve runs pass with ``+trace``, and the Python model replays every trace
without a mismatch. ``make ci`` on a clean clone of 96fc5ee (run record *CI
time*) gave the same mutant figures at both levels, and the shard's bench 16
of 16 with 98.4% of lines (847 of 861) and 97.6% of branches (366 of 375).

The shard's survivors are those of the last record. 18 is equivalent, as
explained under Mutants. 108 only moves, by one ring cycle, the response
to an access that waited behind a stopped core clock, and *brocket-asfs
interface*, section "Ring access against traffic", now states that the time
from a request to its response is not specified, in ring cycles or
otherwise, for any status, with that case as its example. We left
the cycle free instead of stating it, because a ring master already waits
for each response with no bound on the time (the next access waits for as
long as software keeps the PLL stopped) and pairs responses with requests
by their order, so no user of the ring can rely on the cycle, and a stated
cycle would only tie the RTL to the phase of two synchronizers.

Catching the three survivors also shortens the top's mutant run. A
survivor runs all twelve runs and then the spread analysis and the
thorough proof, about six minutes of one job, and a mutant caught in
``drr`` takes about 40 s, half of it the first proof.

The sections after this one are for the working tree after 2a233c5, whose
RTL registers the update inputs at the shard's pins, with the bench and
model of that record, unless a row names another.

Commands
--------

Every run has its own folder under ``build/verif9``. The thread count is
given on each line, and no two runs together used more than three.

.. code-block:: text

   scripts/model_check.sh build/verif9/model_before      # bench model of 2a233c5, make -j 2
   scripts/model_check.sh build/verif9/model             # both models fixed, bench of 2a233c5 otherwise
   scripts/model_check.sh build/verif9/model_final       # with the cases of this record as runs of their own
   (the steps of scripts/model_check.sh, verilator -j 1)  # build/verif9/model_final2, the final bench
   signoff run signoff/brocket_asfs.toml --only design,bench,coverage -j 3 --out build/verif9/top_bench
   signoff run signoff/asfs_shard.toml --only design,bench,coverage -j 1 --out build/verif9/shard_bench
   signoff run signoff/brocket_asfs.toml --only mutants -j 2 --out build/verif9/mut_top
   signoff run signoff/asfs_shard.toml --only mutants -j 1 --out build/verif9/mut_shard

``model_final`` was run before the test-mode and release cases moved into
``core_reset`` and ``ring_reset``. For the final bench we ran the script's
steps by hand with a one-thread build (``model_final2``), because the
script's ``-j 2`` would have taken a fourth thread beside the mutant runs.
All three end with 12 of 12 runs passing and 0 replay mismatches.

Picker timing after the update boundary register
------------------------------------------------

The shard's port flop now takes the update word as it arrives, so the
picker counts a HEAD in the cycles after edges k+3 and k+4 instead of k+2 to
k+4 (k is the edge at which the block accepts the update). The head-table
write (k+3) and the head-known bit (k+5) did not move. Both models still
counted the head from the cycle after k+2. We moved the start of that count
to k+4 in ``Shard.update`` of ``model/asfs_model.py`` and in ``update`` of
the bench package, and changed nothing else in either model.

With the bench model of 2a233c5, nine of the twelve runs failed on the new
RTL. The first failure of ``workload`` is a request on channel 0x0d
(shard 0, group 1) accepted at edge 726. It is picked in the cycle after
edge 729, which is k+2 for the L head of aggregate 106, accepted at edge
727. The old model counted that head and picked 106. The RTL counts it from
the cycle after k+3 and picks 101:

.. code-block:: text

   TR 726 REQ 0 0d
   TR 727 UPD 0 00d4893c
   BENCH FAIL cycle 738: stream 0 grant ch 0d agg 0.101 flow 0 len 1229 status 1 perr 0,
     model ch 0d agg 0.106 flow 0 len 1182 status 1 perr 0

The Python model of 2a233c5, given six of these traces, finds the same
mismatch first (``MISMATCH cycle 738: stream 0 grant ... 'aggregate': 101
..., model ... 'aggregate': 106``). The changed Python model replays all
twelve traces of that run without a mismatch, although the bench model
failed on nine of them. With both models changed, every run passes and
every trace replays without a mismatch.

.. list-table::
   :header-rows: 1

   * - run
     - bench model and Python model of 2a233c5
     - both models changed
   * - ``scripts/model_check.sh``, bench
     - 3 of 12 pass (``four_streams``, ``rate``, ``parity``)
     - 12 of 12 pass
   * - replay with the Python model of 2a233c5
     - six traces replayed: more than 20 mismatches each in ``workload``,
       ``consecutive``, ``forwarding`` and ``drr`` (the replay stops
       there), 2 in ``rate``, none in ``four_streams``
     - 0 mismatches in all 12 with the changed model
   * - ``workload``: grant_rate_pct (bar 100), latency_max_cycles (at most 16)
     - not reached
     - 100, 16

The ordering cases run again and pass: the update against an in-flight
grant of the same flow (``consecutive``, both heads of one aggregate
granted in consecutive cycles and the third request NONE, and a flow with
one head granted once), and the resynchronization after each reset
(``core_reset``, ``ring_reset``, ``ref_reset``).

A head is now out of use for 12 cycles after its pick, so it can be picked
once every 13 cycles, and one grant a cycle needs seven aggregates with
both heads known in the requested group (*brocket-asfs interface*,
"Consecutive grants to one aggregate"). ``workload`` was already built to
that bound: every group of every shard holds seven aggregates (k x 5, k = 0
to 6) with both flows backlogged, and the buffer manager model answers a
grant with its update in the cycle after the grant is taken. Its tightest
window, 200 requests to one group of shard 0, gives 200 GRANT in 200
cycles.

Bench
-----

All twelve runs pass at both levels: bench 17 of 17 for ``brocket_asfs``
and 16 of 16 for ``asfs_shard``. The top's bench check took 27.2 s of
simulation for the twelve runs together, against 40 s, and the shard's
27.0 s. The table gives each run's cycles and wall time in the top's
bench check (``top_bench``).

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - wall (s)
   * - workload
     - 6,890
     - 1.1
   * - consecutive
     - 24,035
     - 3.8
   * - four_streams
     - 1,775
     - 0.3
   * - forwarding
     - 12,293
     - 1.8
   * - drr
     - 14,089
     - 2.1
   * - rate
     - 18,893
     - 2.9
   * - backpressure
     - 3,650
     - 0.5
   * - ring_traffic
     - 22,724
     - 3.5
   * - parity
     - 30,551
     - 4.5
   * - core_reset
     - 13,359
     - 2.0
   * - ring_reset
     - 19,765
     - 3.0
   * - ref_reset
     - 10,669
     - 1.7

The test-mode case adds 1,665 cycles of 10 ns to ``core_reset``, and the
table write cuts and the release case add 6,253 cycles to ``ring_reset``.
The watchdog of ``core_reset`` was raised from 30 to 40 us of simulated
time, since the run now takes about 30 us. The wall times are lower than in
the last record because the machine was less loaded, not because the runs
changed.

Cases of this record
--------------------

The three cases run last in their runs, because two of them leave the
block in test mode. The test-mode and release cases first stood as two runs
of an ``[[extra_bench]]``, since design.json holds twelve runs at most.
Their bench and coverage checks passed (``top_bench_v1``), but the mutants
check then built the mutated top once for each bench at the same time,
15.5 GB each, and the kernel stopped one build for lack of memory. Folded
into ``core_reset`` and ``ring_reset``, the cases need one build, and they
also count at a release and at the shard level.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - ring_reset
     - table write cut
     - a config write to shard 0 (word 40) and to shard 4 (word 41) is cut
       by a ring reset that falls after edge m + 7p - 2, one edge too early,
       and must be dropped; a second write, cut after edge m + 7p - 1, must
       land. The word is read back after each (*brocket-asfs interface*,
       section "Resets")
   * - ring_reset
     - ring reset release
     - ``ring_in_ready`` rises at the fifth ring edge after ``ring_rst_n``
       rises, twice, and at the third in test mode, which bypasses the
       reset synchronizer. The check is that the synchronizer adds exactly
       two edges, and that the release takes the same number each time
   * - core_reset
     - test mode
     - with ``test_mode`` high and ``scan_en`` low, ``clk_east`` follows
       ``test_clk`` edge for edge and has its 10 ns period; saturated
       windows on shard 0 (group 0 and all groups) and shard 4, random
       traffic, and a core reset with its sweep (262 cycles) and
       resynchronization, all on the test clock and checked against the
       model

The rule for a cut table write was not written down before. A ring reset
that falls while a write is on its way may leave the write in the table,
although the master never sees the response. The RTL decides it in the
shard's handshake: the core side takes a request only while it sees the
ring side out of reset. We wrote this into *brocket-asfs interface*, section
"Resets", as seen at the ports: on an otherwise idle ring the write lands
when ``ring_rst_n`` falls after edge m + 7p - 1, where m is the edge at
which the block takes the write's last word and p the shard's place on the
ring. Both models apply it to the one packet in flight at a ring reset
(``ring_reset`` of the bench package, ``Model.ring_drop`` of the Python
model). For that, the trace's ``RTX`` and ``RING 0`` lines now carry the
ring edge, which the bench counts.

The bench switches ``test_mode`` while ``test_clk`` and the PLL clock are
both low, so that the clock mux makes no edge of its own. It watches the
PLL clock on ``clk_east`` before the switch.

Each new check was seen to fail on a bad input, kept in ``tests/cases``.
The three patches were applied together to a copy of the RTL outside the
checkout, and each case failed at its own check in ``ring_reset`` and
``core_reset`` of the final bench (``build/verif9/badcases2``). The
one-stage synchronizer also shortens the core reset release, so
``core_reset`` failed once more before its test-mode case, at the 0.4 ns
pulse (``req_ready rose 5 cycles after core_rst_n rose``).

.. list-table::
   :header-rows: 1

   * - bad input
     - case
     - failure
   * - ``bench_ring_cut_source_up.patch``
     - table write cut
     - ``BENCH FAIL cycle 14410: shard 0: config word 40 is 8000018013880014
       after a write cut too early, expected 8000007fffffffff``, the same
       for shard 4 at cycle 16687, and the model's read-back checks of both
       words
   * - ``bench_test_clock_inverted.patch``
     - test mode
     - ``BENCH FAIL cycle 11439: clk_east followed 0 of 40 test_clk edges in
       test mode``
   * - ``bench_ring_release_one_stage.patch``
     - ring reset release
     - ``ring_in_ready rose 4 and 4 ring edges after the release, 3 in test
       mode`` and ``BENCH FAIL cycle 19729: the ring release takes two ring
       edges more through the synchronizer than in test mode``

Before these runs, a copy of the RTL outside the checkout carried each of
the three mutants alone, switched by a plusarg (the clock of
``here_copy[0].slot_copy[1]`` of the picker inverted in test mode, the
source-reset synchronizer of the shard handshake stuck high, and the first
stage of the top's ring reset synchronizer never reset). The new cases
failed on each of them and passed with none (``build/verif9/mutemu``). The
emulation moved only that one flop to the falling edge of ``test_clk``. It
gave 218 errors, the first at cycle 634 in the saturated window of shard 0
group 0, so the traffic on the test clock catches such a change. The drawn
mutant inverts the mux cell itself, and the clock check catches it first
(see Mutants).

Cases of 07d1365
----------------

Each case below answers one survivor of the earlier runs. They run at the
start of ``drr``, from the state that the sweep leaves, except the last.
Every request of the drr cases also checks that the model grants the
aggregate the case was built for, so that a case that no longer builds its
situation fails on the RTL instead of passing quietly.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - drr
     - owed lowering
     - on every shard, aggregate x owes 0, 2 or 3 rounds after its grant; a
       new turn then stops short of x and the next one passes it, and x
       against the aggregate after it is granted only when it owes nothing
       (x is 359 on shard 0, 309 on shard 5, 54 on shard 7, and in group 0
       of shard 3 and group 3 of shard 4)
   * - drr
     - wrapped turn
     - on shard 0, the only heads of group 0 lie below the pointer and high
       in the group (90, then 88), so the new turn's pointer comes from the
       wrapped search, and the next new turn must start right after 88
   * - drr
     - turn end in its write
     - aggregate 72 of shard 0 group 1 ends its turn at exactly 0 with one of
       its two heads; the request picked four cycles later, as that turn end
       is written, must start a new turn at 75 instead of resuming 72
   * - drr
     - owed clear
     - an owed pick clears group 1 of shard 0; aggregate w, whose turn stays
       open, resumes although v comes first after the pointer, then owes a
       round, and the next requests go to v, to u ahead of w and to w
   * - drr
     - lowering in decide
     - x of shard 0 group 2 is picked twice, two cycles apart; its first
       pick leaves two rounds owed, and a new turn passes x in the cycle in
       which the second pick decides, so x owes one round after both
   * - drr
     - held then cleared
     - aggregate 233 of shard 0 owes a round and is held until a new turn
       passes it; then an owed pick clears group 2, and 240 is granted ahead
       of 242
   * - drr
     - refill near the burst
     - aggregate 100 of shard 4 (rate 74 a tick, burst 3,076) spends 556
       tokens, and 25 ticks later its refill passes the burst by 1,294; the
       token word is read back after that clamped grant, and the default
       configuration is written back
   * - core_reset
     - sub-cycle core reset
     - a 0.4 ns pulse on ``core_rst_n``, 0.1 ns after a core edge, with
       requests waiting on every stream, gives one full reset and sweep,
       with ``req_ready`` low throughout

The refill constants were chosen so that the carry-save compare of the
refill against the burst holds a carry in bit 10 of both partial words for
every elapsed time from 23 to 27 ticks. A refill that passes the burst by
less than 2,048 tokens is the only place where that carry decides the
clamp.

Cases of 4de7216
----------------

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - consecutive
     - pointer pass
     - every group's pointer moves from its first aggregate to its last in
       one new turn, so every aggregate between is passed while it owes
       nothing; the sweep of every aggregate later finds any left held
   * - consecutive
     - lone heads
     - one head alone in its group is granted, NONE while its update is on
       the way and granted again, for each eighth of every group, both flows
       and every shard (48 batches of four)
   * - consecutive
     - table read-back
     - after the sweep of every aggregate, token words 0, 127, 255 and 383,
       deficit words 0, 127 and 191 and the parity sticky register of every
       shard are read back and compared with the model
   * - parity
     - injected sweep on every shard
     - every shard takes all five inject bits into its sweep, and word 0 of
       the deficit, head and config tables of every shard is read back, so
       that a row address bit stuck either way moves or overwrites the one
       bad parity bit
   * - rate
     - shard 0 rate-block clear
     - an aggregate of rate 0 on shard 0, asked every 16 cycles over more
       than two periods of 512, is RATE again after each clear
   * - drr
     - DRR stress
     - random aggregates in every group of every shard that earlier cases
       left empty, with lengths of 64 bytes and of 1/3 to 4 default quanta,
       and requests in bursts of one to four to one group
   * - core_reset
     - short core reset
     - a 2 ns pulse on ``core_rst_n`` with requests waiting on every stream
       gives one full reset and sweep, with ``req_ready`` low throughout
   * - ref_reset
     - PLL reset bit
     - writing the PLL reset bit stops the PLL, which loses lock and resets
       the core; clearing it lets the PLL lock again

The watchdog of ``consecutive`` was raised from 20 to 40 us of simulated
time, since the run now takes about 27 us.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - RTL and bench
     - all (bar 85%)
     - control (bar 70%)
   * - ``brocket_asfs``
     - 8db4eae, bench before 4de7216
     - 19 of 30
     - 16 of 20
   * - ``brocket_asfs``
     - 0d3f939, bench of 4de7216
     - 25 of 30
     - 17 of 20 (1 more proved equivalent)
   * - ``brocket_asfs``
     - 7dd95fc, bench of 07d1365
     - 28 of 30
     - 17 of 20 (1 more proved equivalent)
   * - ``asfs_shard``
     - 0d3f939, bench before 4de7216
     - 23 of 30
     - 17 of 20
   * - ``asfs_shard``
     - 7dd95fc, bench of 4de7216
     - 23 of 30
     - 18 of 20
   * - ``asfs_shard``
     - 7dd95fc, bench of 07d1365 without held then cleared and the
       sub-cycle core reset
     - 27 of 30
     - 18 of 20
   * - ``asfs_shard``
     - 7dd95fc, bench of 07d1365 with the first refill constants (rate
       27, 59 ticks)
     - 28 of 30
     - 19 of 20
   * - ``brocket_asfs``
     - working tree after 2a233c5, this bench (``mut_top``)
     - 30 of 30
     - 17 of 20
   * - ``asfs_shard``
     - working tree after 2a233c5, this bench (``mut_shard``)
     - 29 of 30
     - 19 of 20

Both bars are met at both levels (26 of 30 and 14 of 20). The top's
mutants check took 2,898 s at two threads, the shard's 1,750 s at one. The
RTL change moved the draw little: the top's survivors 101 and 104 of the
last record are now 100 and 103 with the same change, and the shard's
control mutant 103 is now a mutant of the update port instead of the
picker. The cases of this record catch these mutants:

.. list-table::
   :header-rows: 1

   * - level and number
     - change
     - caught by
   * - ``asfs_shard`` 17
     - source-reset synchronizer of the table-access handshake stuck high
     - table write cut (``ring_reset``): shard 0's config word 40 holds the
       write that was cut too early
   * - ``brocket_asfs`` 25
     - ``clk_test`` inverted at the test clock mux (named by the picker flop
       of ``u_shard0`` that it reaches first)
     - test mode (``core_reset``): ``clk_east followed 0 of 40 test_clk
       edges in test mode``, as the mux is one cell for the whole core
       clock
   * - ``brocket_asfs`` 27
     - ring reset synchronizer, first stage never reset
     - ring reset release (``ring_reset``): the release takes 4 edges in
       functional mode against 3 in test mode

Survivors of this bench:

.. list-table::
   :header-rows: 1

   * - level and number
     - change
     - reason it stands
   * - ``asfs_shard`` 18
     - config macro 1 address bit 7 stuck at 1
     - equivalent, as in the last record (see below)
   * - ``asfs_shard`` 108
     - the table-access handshake goes from its acknowledge straight to
       idle instead of through its release state
     - it changes only the ring cycle in which the shard takes its next
       access, and only when the core clock stops during a transfer
       (see below)
   * - ``brocket_asfs`` 92
     - ``u_shard3`` aggregate 292 lowered in every cycle
     - as in the last record: it touches aggregate 292 alone, and owed
       lowering takes x = 40 on shard 3
   * - ``brocket_asfs`` 100
     - ``u_shard4`` aggregate 330 lowered at every new turn of any group
       that passes index 42 (101 in the last record)
     - as in the last record: it touches aggregate 330 alone
   * - ``brocket_asfs`` 103
     - ``u_shard7`` aggregate 342 lowered at every new turn of its group
       (104 in the last record)
     - as in the last record: it touches aggregate 342 alone

We read 108 in the RTL. Idle waits for the acknowledge to fall as the
release state does, so the one difference is that the shard's ring side
can take its next access in the first cycle in which it sees the
acknowledge low, one ring cycle earlier. That matters only if the next
access already waits at the shard's node then. A node sends its response
whole and takes the next packet whole, so the next request for the same
shard reaches the access logic at least 14 ring cycles after the request of
the last one falls. The core side lowers its acknowledge three core cycles
after the request falls, and the ring side sees that two ring edges later:
about 3 ring cycles at 900 MHz and at most 7 with the core at 100 MHz (PLL
divider 1, or ``test_clk`` in test mode). Only a core clock that stops while
the acknowledge is high, as when the PLL is stopped by its reset or enable
bit, lets the next access wait, and then the mutant sends its RETRY one
ring cycle earlier, with the same content. The specification gives no
ring-cycle latency for an access, and we found no behaviour at the ports
that it would break and that is worth fixing in the specification, so we
wrote nothing down for it and it stands. The earlier records called it
equivalent and then not; the proof is undecided after its minute in both
runs.

The shard's mutants sit in ``dut.u_shard0`` alone, so every case that
answers one runs on shard 0. The fourth shard row differs from the bench of
07d1365 only
in the refill case of shard 4, which first used a rate of 27 and a wait of
59 ticks. Its first grant then came late enough to pass the burst by far,
but moved earlier in the run it no longer did, so the constants were changed
to a rate of 74 and a wait of 25 ticks, with checks that the first grant is
clamped and that the wait is kept. The shard was not run again with these
constants.

Two shard survivors of the first run with the new cases (23 and 103) were
read in the mutated netlist. Each touches one aggregate only, 240 and 233
of group 2, which no case had used: 23 sets the high bit of aggregate 240
when an owed pick clears group 2, and 103 lowers aggregate 233 in every
cycle in which no new turn passes it. Held then cleared was written for
them.

The cases of 07d1365 caught these survivors of the earlier runs:

.. list-table::
   :header-rows: 1

   * - level and number
     - change
     - caught by
   * - ``asfs_shard`` 0
     - aggregate 359, a count of 0 becomes 1 when lowered
     - owed lowering (shard 0, x = 359, no rounds owed)
   * - ``asfs_shard`` 2
     - bit 86 of the wrapped new-turn mask stuck at 1
     - wrapped turn
   * - ``asfs_shard`` 20
     - S4's lowered view of a count of 2 taken as 0
     - lowering in decide
   * - ``asfs_shard`` 23
     - aggregate 240 owes two rounds after an owed pick of its group
     - held then cleared
   * - ``asfs_shard`` 28
     - the turn end of slot 72 in its write not seen by S1
     - turn end in its write
   * - ``asfs_shard`` 103
     - aggregate 233 lowered in every cycle unless passed
     - held then cleared
   * - ``brocket_asfs`` 21
     - ``u_shard4`` refill against burst, carry-save bit 10 of a AND b
       stuck at 0
     - refill near the burst (``drr``)
   * - ``brocket_asfs`` 24
     - north release pipe bypassed, so the request side leaves a core reset
       two cycles early
     - sub-cycle core reset (``core_reset``)
   * - ``brocket_asfs`` 29
     - ``u_shard5`` aggregate 309, owed-round lowering from 3 and 2 wrong
     - owed lowering (shard 5, x = 309, three rounds owed) (``drr``)

Survivors of the bench of 07d1365:

.. list-table::
   :header-rows: 1

   * - level and number
     - change
     - reason it stands
   * - ``asfs_shard`` 17
     - source-reset synchronizer of the table-access handshake stuck high
     - the destination side no longer sees the source side's reset, which
       changes only whether a table write cut by a ring reset lands; the
       specification leaves that open, so no check can fail it
   * - ``asfs_shard`` 18
     - config macro 1 address bit 7 stuck at 1
     - equivalent: every read and write of aggregates 256 to 383 moves from
       rows 0 to 127 to rows 128 to 255, which at A = 384 only the sweep
       writes, with the same default word, and a ring access to config
       word 384 or above is answered ERROR; rows 0 to 127 are then never
       read
   * - ``asfs_shard`` 108
     - the table-access handshake goes from its acknowledge straight to
       idle instead of through its release state
     - not equivalent, although the last record listed it so: idle
       waits for the acknowledge to fall as the release state does, but it
       can start the next access in the cycle in which the acknowledge
       falls, one source cycle earlier. The specification gives no latency
       for a table access, and the bench takes a ring slot in whichever
       cycle the shard takes it
   * - ``brocket_asfs`` 25
     - ``clk_test`` inverted at the test clock mux of one picker flop
     - reaches the flop only with ``test_mode`` high, which no bench run
       drives
   * - ``brocket_asfs`` 27
     - ring reset synchronizer, first stage never reset
     - the ring logic leaves reset one ring cycle earlier, and no release
       latency of the ring reset is specified
   * - ``brocket_asfs`` 92
     - ``u_shard3`` aggregate 292 lowered in every cycle
     - the mutated netlist shows that it touches aggregate 292 (group 3,
       index 4) alone, and owed lowering takes x = 40 of group 0 on
       shard 3
   * - ``brocket_asfs`` 101
     - ``u_shard4`` aggregate 330 lowered at every new turn of any group
       that passes index 42
     - it touches aggregate 330 (group 3, index 42) alone, and owed
       lowering takes x = 10 of group 3 on shard 4
   * - ``brocket_asfs`` 104
     - ``u_shard7`` aggregate 342 lowered at every new turn of its group
     - it touches aggregate 342 (group 3, index 54) alone, and owed
       lowering takes x = 54 of group 0 on shard 7

Coverage
--------

.. list-table::
   :header-rows: 1

   * - level
     - lines (target 90%)
     - branches (target 90%)
   * - ``brocket_asfs``, last record (7dd95fc)
     - 98.7% (1,056 of 1,070)
     - 96.8% (425 of 439)
   * - ``brocket_asfs``, this record (``top_bench``)
     - 98.7% (1,054 of 1,068)
     - 97.3% (427 of 439)
   * - ``asfs_shard``, last record (7dd95fc)
     - 98.4% (849 of 863)
     - 97.1% (364 of 375)
   * - ``asfs_shard``, this record (``shard_bench``)
     - 98.4% (847 of 861)
     - 97.6% (366 of 375)

The RTL change removed two counted lines. The test-mode case reaches the
test clock arm of the clock mux and the bypass arm of the reset
synchronizers, which no run reached before. What is still not reached is
small and mostly out of the bench's reach: the handshake's paths for a
receiver that goes into reset during a transfer and for a request withdrawn
while the core side is busy, the shard control's unused register decode
default and its RETRY arms for table accesses during a sweep, the
flow-deficit saturation at +16,383 and -16,384, the S5 token forward hold,
and at the top the tick register's RETRY and two idle arms of the PLL and
tick transfers. A cut write that lands reaches the core side before the
request is withdrawn, so it finishes with an acknowledge and leaves the
withdrawn path unreached.

Open items
----------

- Shard survivor 108 stands, because the ring time of a response is not
  specified (*brocket-asfs interface*, section "Ring access against
  traffic"). 18 is equivalent. The top has no survivor since eea9a6c.
- The models follow a cut table write only when it is the one packet in
  flight at the ring reset. A ring reset with several packets queued still
  drops every table write in both models, which the RTL need not do, so no
  case may cut a write that waits behind another packet.
- The ring reset release is checked against the same release in test mode,
  two edges apart. The absolute count of five edges is measured but not
  stated in the specification.
- A top mutant run that builds two benches needs two mutated tops of
  15.5 GB at once; the cases of this record therefore stay inside the
  twelve runs of design.json.

Earlier runs
------------

Coverage became one of the checks that ``make function`` and so ``make
ci`` run (``FUNCTION_CHECKS`` in the Makefile) in the last record, and the
function targets pass ``-j $(NUM_CORES)`` to ``signoff`` so that the thread
count is fixed. The coverage check runs beside the bench check. At three
threads it took 246 s at the shard level, where the bench check also took
246 s instead of 93 s alone, and 413 s beside a bench check of 400 s (124 s
alone) at the top. ``make function-shard`` took 23 min 19 s, against about
19 min 30 s for the bench and mutants alone. ``make function-top`` took 17
min 33 s and ended in ERROR, because the Verilator build of the mutated top
was stopped by signal 15 while the machine was short of memory. The top's
mutant figures of that record come from a separate run of the mutants check
alone (``mut_top_3``, 3,056 s).

The first mutant run failed before it drew a mutant. The bench did not pass
on the RTL as Yosys reads it: aggregate 0.133 was granted with length 0 in
``workload`` at cycle 734. The cause was the variable part-select assignment
of the written head field in S2, and a mask merge of the same logic passes
in both readings (commit d62b12d). Commit 24f962f then added directed cases
for the picker, the S3 token forward, the ring write of a deficit word and
the ring handshake, which brought the shard to 28 of 30 and 19 of 20 on that
RTL.

Both design lists (``design.json`` and ``designs/asfs_shard.json``) lacked
``rtl/shard/asfs_prefix_or.sv``, which the picker of 7dd95fc instantiates.
Verilator found the module through ``-Irtl/shard``, so the design and bench
checks passed, but the read for mutants and coverage stopped at
``unknown module 'asfs_prefix_or'``. The file was added to both lists.

The cases of 4de7216 caught these mutants of the second top run, each of
which survived the first:

.. list-table::
   :header-rows: 1

   * - number
     - change
     - caught by
   * - 1
     - ``u_shard4`` table-access handshake, source state bit 1 inverted
     - table read-back (no run made a table access to shard 4 before)
   * - 4
     - ``u_shard3`` sticky bit of the L head table set by every request
     - table read-back of shard register 1
   * - 6
     - ``u_shard1`` token macro 2 write enable stuck at 0
     - table read-back of token words 255 and 383
   * - 11
     - PLL reset bit of top register 1 stuck at 0
     - PLL reset bit
   * - 12
     - ``u_shard1`` config macro 0 address bit 2 stuck at 1
     - injected sweep on every shard
   * - 99
     - ``u_shard0`` rate-block count bit 2 stuck at 0
     - shard 0 rate-block clear

Of the first top run's other survivors, the picker ones (open-turn view,
in-flight decoder, owed-round updates) no longer exist in the new picker,
whose draw is new.
