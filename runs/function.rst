Testbench, model and mutants
============================

The top-level testbench drives ``brocket_asfs`` through its ports and checks
every grant word, ready and valid against the reference model in the bench
package. The same twelve runs check the shard partition in place, as
``dut.u_shard0`` to ``dut.u_shard7``. ``scripts/model_check.sh`` runs the
twelve tests with ``+trace`` and replays each trace through the Python
model.

The figures below are for the RTL of 7dd95fc, which is unchanged up to
c6ae0ce, with the bench of this commit, unless a row names another.

Commands
--------

Every run has its own folder under ``build/verif2`` and three threads. The
two ``make`` targets run exactly the checks that ``make ci`` runs for
function (``FUNCTION_CHECKS``: lock, design, bench, coverage and mutants).

.. code-block:: text

   make function-shard NUM_CORES=3 CI_DIR=build/verif2/ci
   make function-top NUM_CORES=3 CI_DIR=build/verif2/ci
   signoff run signoff/asfs_shard.toml --only bench,mutants --out build/verif2/mut_shard_1 -j 3
   signoff run signoff/brocket_asfs.toml --only coverage --out build/verif2/cov_top -j 3
   signoff run signoff/brocket_asfs.toml --only mutants --out build/verif2/mut_top_3 -j 3

Bench
-----

All twelve runs pass at both levels: bench 17 of 17 for ``brocket_asfs``
and 16 of 16 for ``asfs_shard``. In the top's bench check the runs took
35.8 s of simulation together, against 40 s, on a machine that was also
running place and route. The same bench took 32.7 s to 38.1 s in the
shard's checks of this record, depending on that load. The table gives
each run's cycles and wall time in the top's bench check.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - wall (s)
   * - workload
     - 6,890
     - 1.6
   * - consecutive
     - 24,035
     - 4.3
   * - four_streams
     - 1,775
     - 0.3
   * - forwarding
     - 12,293
     - 2.6
   * - drr
     - 14,083
     - 2.5
   * - rate
     - 18,893
     - 3.3
   * - backpressure
     - 3,648
     - 1.1
   * - ring_traffic
     - 22,724
     - 5.0
   * - parity
     - 30,551
     - 6.5
   * - core_reset
     - 11,712
     - 2.8
   * - ring_reset
     - 13,512
     - 4.2
   * - ref_reset
     - 10,626
     - 2.1

The owed-round and refill cases add 2,288 cycles to ``drr`` and the
sub-cycle core reset adds 371 to ``core_reset``. The cycles of
``backpressure``, ``ring_traffic`` and ``ref_reset`` moved by a few dozen
against the last record, although these runs did not change.

Cases for the survivors
-----------------------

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
     - 7dd95fc, this bench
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
     - 7dd95fc, this bench without held then cleared and the sub-cycle
       core reset
     - 27 of 30
     - 18 of 20
   * - ``asfs_shard``
     - 7dd95fc, this bench with the first refill constants (rate 27,
       59 ticks)
     - 28 of 30
     - 19 of 20

The shard's mutants sit in ``dut.u_shard0`` alone, so every case that
answers one runs on shard 0. The last shard row differs from this bench only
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

The new cases catch these survivors of the earlier runs:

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

Survivors of this bench:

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
   * - ``brocket_asfs``
     - 98.7% (1,056 of 1,070)
     - 96.8% (425 of 439)
   * - ``asfs_shard``
     - 98.4% (849 of 863)
     - 97.1% (364 of 375)

The new cases reach no line or branch that the earlier bench missed, so
the figures are those of the last record. What is not reached is small and
mostly out of the bench's reach: the test clock and reset bypass arms
(``test_mode`` is 0), the handshake's paths for a receiver that goes into
reset during a transfer, the shard control's unused register decode
default and its RETRY arms for table accesses during a sweep, the
flow-deficit saturation at +16,383 and -16,384, the S5 token forward hold,
and at the top the tick register's RETRY and two idle arms of the PLL and
tick transfers.

Coverage is now one of the checks that ``make function`` and so ``make ci``
run (``FUNCTION_CHECKS`` in the Makefile), and the function targets pass
``-j $(NUM_CORES)`` to ``signoff`` so that the thread count is fixed. The
coverage check runs beside the bench check. At three threads it took 246 s
at the shard level, where the bench check also took 246 s instead of 93 s
alone, and 413 s beside a bench check of 400 s (124 s alone) at the top.
``make function-shard`` took 23 min 19 s, against about 19 min 30 s for the
bench and mutants alone, so coverage adds about 4 minutes there; ``make
function-top`` took 17 min 33 s and ended in ERROR, because the Verilator
build of the mutated top was stopped by signal 15 while the machine was
short of memory. The top's mutant figures come from a separate run of the
mutants check alone (``mut_top_3``, 3,056 s).

``make function`` still ends in FAIL at both levels, because the mutant bars
are now met and ``signoff/pending`` still holds the rows
``asfs_shard:mutants:all`` and ``brocket_asfs:mutants:all``, under which
nothing fails. The rows must be removed.

Open items
----------

- ``signoff/pending`` still holds ``asfs_shard:mutants:all`` and
  ``brocket_asfs:mutants:all``, under which nothing fails now, so both
  mutants checks and ``make function`` fail on those rows alone.
- The shard's mutants were not run again with the last refill constants,
  which touch shard 4 only (see Mutants).
- Shard survivors 17 and 108 stand because the specification sets no outcome
  for a table write cut by a ring reset and no latency for a table access.
  18 is equivalent. Top survivors 92, 101 and 104 each touch one aggregate
  (292 of shard 3, 330 of shard 4 and 342 of shard 7), which the mutated
  netlist shows; owed lowering needs x set to those three to answer them. 25
  (the test clock mux) and 27 (the ring reset synchronizer) have no case.
  ``make function-top`` did not reach the end of its mutants check, whose
  build was stopped while memory was short, and neither did a second try.
- The bench takes 33 to 38 s of the 40 s budget, depending on the load of
  the machine. Ring accesses and the parity sweep are the dearest parts.
- A top mutant run at three threads needs about 28 GB at its peak (the
  Verilator build of the mutated top at 12 to 15 GB and two proofs at 8 GB
  each), which the machine does not always have free.

Earlier runs
------------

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
