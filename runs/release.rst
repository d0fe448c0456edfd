Release run of e5ebd4e
======================

``make release`` ran on a clean clone of commit e5ebd4e with an empty build
folder (``/var/cache/brocket-asfs/release/checkout``), 8 threads a level.
It built both levels from the checkout: the shard from 07:46 to its GDS at
09:22 and its views at 09:28, and the top from 09:28 to its GDS at 10:25.
Its own checks passed (``PASS own-checks``) and ``make handoff`` wrote 32
files. Each of its sign-off calls stopped at once with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because e5ebd4e passed ``--record --release`` together. The sign-off runs
were then made by hand in the same build folder, on the same databases,
with the flags of the corrected ``make release`` (725f56e):

.. list-table::
   :header-rows: 1

   * - run
     - time
     - verdict
   * - shard, ``--release``, 6 jobs
     - 09:40 to 10:05
     - SIGNOFF PASS asfs_shard, 28 passed
   * - shard, ``--record``, 4 jobs
     - 10:18 to 10:53
     - SIGNOFF PASS asfs_shard, 27 passed
   * - top, ``--record``, 3 jobs
     - 10:53 to 13:22
     - SIGNOFF PASS brocket_asfs, 28 passed
   * - top, ``--release``, 3 jobs
     - 15:35 to 18:23, a day later
     - SIGNOFF PASS brocket_asfs, 29 passed

The top's ``--release`` run was made on the same databases after the
clone had been moved to 8c63b55. That commit changes no build input of
e5ebd4e: it differs in the documents, the run records, the Makefile's
``release`` target, the top's sign-off job count (3, as in the runs by
hand) and one project row of ``signoff/pending`` (the flat timing row,
removed once flat timing passed). Its record check compared
all 17 recorded figures with ``runs/signoff.csv`` and found each within its
allowance. Its drc took 10,076 s of the 2 h 48 min.

The lock check is N/A in the clone, which has no lock folder beside it. The
shard of this run equals shard-9: every final report of its flow is
identical. The top (top-12) is new.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - shard
     - top
   * - setup, SS, func / shift (ps)
     - +6.3 / +288.7
     - +6.3 / +216.1
   * - hold, FF, func / shift (ps)
     - +5.0 / +5.0
     - +10.1 / +10.1
   * - static IR drop
     - 0.38%
     - VDD 1.44%, VSS 1.43%, VDDA 0.57% (limit 1.5% each)
   * - power at the workload (mW)
     - 65.5
     - 224.0
   * - mutants, all / control
     - 96.7% / 95.0%
     - 100% / 85.0%
   * - coverage, lines / branches
     - 98.4% / 97.6%
     - 98.7% / 97.3%
   * - cells routed
     - 49,377
     - 21,621 (SLVT 3.4%)
   * - flat timing, both levels extracted
     - setup +6.3 ps (SS), hold +5.0 ps (FF)
     -
   * - clock insertion, skew (targets script)
     - 545.2 ps, 92.4 ps (SS)
     -
   * - PLL control inputs, worst hold at FF
     - +33.6 ps over 60 ps at ``u_pll/div[0]``
     -
   * - forwarded clocks against port registers (SS / FF)
     - clk_north +7.1 / -2.6 ps, clk_east +13.1 / +0.3 ps
     -

Release 1.0 (tag ``v1.0``) is b5cddc1, the commit that adds this record. Its build
inputs are those of e5ebd4e, and its figures and hand-off files come from
the databases of this run.

A second clean ``make signoff`` of the same build inputs rebuilt the shard
exactly but placed the top differently (top-13), because the top's
multithreaded placement did not repeat. Top-13 misses two items that
top-12 meets (runs/top_repeat.rst). Release 1.0 is top-12. The placer's
solver was later found to run on every core at any thread count; pinned to
one OpenMP thread it gives top-13's placement, and with the ECO steps added
since, that top (top-15) meets both items.
