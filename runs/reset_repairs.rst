Repairs of the reset paths and handshakes
=========================================

Five faults were found by driving the block at its ports against
*brocket-asfs interface*: a short core reset during a ring access stopped
the ring, a shard access with the PLL stopped was never answered, a ring
reset of 2 or 3 ring cycles let old words out of ``ring_out``, a write of
the PLL controls during a reference reset was lost, and a ring reset while
the core clock was stopped left the shard registers as they were. They are
rows D1 to D5 of the design review. This record gives their causes, the
repairs, and the runs before and after.

Causes and repairs
------------------

Every fault came from a reset that needed clock edges of its destination to
arrive.

- ``asfs_handshake`` watched the far side's reset through a plain two-flop
  synchronizer, so a destination reset shorter than a source period was
  missed, and the receiver left its reset disarmed while the request was
  still high. Each end now watches the other through an
  ``asfs_reset_sync``, which asserts at once. The receiver still acts only
  on a rising request (review row R4). Its acknowledge and data survive its
  own reset, and a sender that sees the receiver's reset keeps the request
  up three more edges for a late acknowledge, so a finished transfer is
  answered OK and an unfinished one RETRY. A shard register write lands on
  the edge that raises the acknowledge.
- The per-shard reset stages of the top, the shard's ``u_core_reset``,
  ``u_ring_reset`` and ``u_register_reset``, and the top's north, east and
  ring pipes were synchronous, so a reset reached a shard only with core
  clock edges. They now assert at once and release through the same number
  of stages as before (``asfs_reset_sync``, bypassed by ``test_mode``, and
  ``asfs_reset_pipe`` with ``ASYNC_ASSERT``). Since 2f906fb
  ``u_register_reset`` is not bypassed (runs record *Layout trial of the
  repaired RTL*). The shard's ring side then
  sees its core domain in reset without a core clock and answers RETRY.
- Every ring node masks its ready and output valid with its reset.
- ``asfs_top_control`` left ``src_done`` and ``src_retry`` of the PLL
  handshake open. A transfer that ends with a retry is now sent again, and
  status bit 2 stays set until one ends OK.

Counts that moved
-----------------

.. list-table::
   :header-rows: 1

   * - count
     - before
     - after
   * - core reset reaches the port logic
     - 3rd core edge
     - 1st core edge
   * - core reset reaches the shard's core logic
     - 5th core edge
     - 1st core edge
   * - ring reset reaches a shard's ring logic
     - 4th ring edge
     - 1st ring edge
   * - a table write cut by a ring reset lands when the reset falls after
     - edge m + 7p - 1
     - edge m + 7p + 2

Release times, and the two-edge difference of the ring release in test
mode, are as before. The bench and the reference model took the new counts
(commit 5ad38a6); with the old ones, five runs failed on the repaired RTL.

Cases
-----

Each case went into the bench run named, and failed on the RTL before the
repair (commit 334845c). The failing lines are from ``signoff run
signoff/brocket_asfs.toml --only bench`` of the branch that added them.

.. list-table::
   :header-rows: 1

   * - fault, run
     - case
     - on the RTL before the repair
   * - D1, ``core_reset``
     - config read of shard 0 with a 4-cycle core reset at core edges -4
       to 10 from the handshake request; a read of top register 2 at
       edges 16 to 22; a core reset pulse that gives 3 cycles low at shard
       0's ``rst_n`` during a config read or write
     - ``shard 0 config read, core reset of width 4 from core edge -2: 1
       ring packets not answered in 400 ring cycles``
   * - D2, ``ref_reset``
     - PLL disabled, or held by its reset bit, then a shard register and
       config read; four packets back to back that disable and enable the
       PLL around two shard 0 reads
     - ``shard 3 register 3 read with the PLL disabled: 1 ring packets not
       answered in 400 ring cycles``; ``... answered 0 -1 -1 -1, expected
       0 1 1 0``
   * - D3, ``ring_reset``
     - read of shard 4 or 5 with a ring reset of 2 or 3 cycles while the
       answer travels, then a read of every shard; in test mode, a ring
       reset over one edge at the shard pins
     - ``ring reset of width 2 from edge m + 7p + 7, shard 4 read: 51 words
       after the reset for 48 sent``
   * - D4, ``ref_reset``
     - write of 0x308 five ring cycles into a reference reset, five status
       reads, then the core period
     - ``status bit 2 set in 0 of 5 reads in the reference reset``;
       ``core period 1.112 ns, not divider 8``
   * - D5, ``ring_reset``
     - shard registers away from their defaults, PLL disabled, a ring
       reset of 6 cycles, PLL enabled, registers read
     - ``shard 0 register 3 reads 00000000000002bc after a ring reset with
       the core clock stopped, default 00000000000005dc``

A shard pin cannot be driven alone from the bench, which reaches the block
only at its ports. The 3-cycle ``rst_n`` case used the top's per-shard
reset stages of the RTL before the repair, which turned a one-edge
``core_rst_n`` pulse into 3 cycles at the pin. After the repair the same
pulse reaches the pin as a reset synchronizer's output, so that case no
longer gives exactly 3 cycles.

Directed simulations outside the bench, on the RTL before and after the
repair, gave these counts (not committed):

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - config read, 19 offsets of a 4-cycle core reset
     - 3 unanswered
     - 0
   * - top register 2 read, 31 offsets
     - 1 unanswered
     - 0
   * - ring resets of 2 to 5 cycles, shards 4, 5 and 6, 76 each
     - 39, 37 and 23 leaked words
     - 0
   * - write of register 1 during a reference reset
     - status 0xA502, core at divider 9
     - 0xA506 during, 0xA503 after, divider 8
   * - ring reset with the core clock stopped
     - quantum 777, rate-block period 4000 kept
     - 1500 and 2048

Bench speed
-----------

With the repairs, the twelve bench runs took 180 to 250 s in all against
about 50 s before (``workload`` 9.07 s against 2.32 s, built as the model
check builds it). The shard's core reset now asserts asynchronously, so
Verilator computes it in its active region, and every combinational reader
of it is evaluated there again at each clock edge and timed wake-up. The
widest reader was the picker's next-state logic of the per-aggregate bits,
which folded the reset in, and a profile of ``workload`` put about 80% of
the time there. Commit df782ce applies the reset at the flops that take that
next state instead. Every flop gets the same value at every edge, and the
traces of four runs are identical before and after. ``workload`` then took
2.08 s, and the model check's twelve runs 67 s in all on a loaded machine.

Not run here: coverage, mutants, gate simulation and the crossings check on
the repaired RTL, which come with the next sign-off run of both levels.
