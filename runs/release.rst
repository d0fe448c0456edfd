Release runs
============

Each release is one clean build of a commit's inputs: ``make signoff``,
``make handoff`` and a ``signoff run --release`` of each level, all in one
build folder. The newest comes first.

Release 1.1: release run of e6a05ab
-----------------------------------

``make signoff`` ran on a clean clone of commit e6a05ab with an empty build
folder (``/var/cache/brocket-asfs/confirm/checkout``), 8 threads a level,
and its record is runs/signoff_e6a05ab.rst. The hand-off and both
``--release`` runs were then made in the same folder, on the same
databases, with the commands of ``make release``:

.. code-block:: text

   make handoff HANDOFF_THREADS=8
   make NUM_CORES=8 shard-signoff SIGNOFF_FLAGS=--release SHARD_SIGNOFF_DIR=build/shard/signoff_release
   make NUM_CORES=8 top-signoff SIGNOFF_FLAGS=--release TOP_SIGNOFF_DIR=build/top/signoff_release \
     TOP_SIGNOFF_JOBS=3 SHARD_GDS=build/shard/6_final.gds

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - shard, synthesis to GDS, views
     - 03:15 to 04:55
     - shard equal to shard-9 in every final report
   * - shard, ``--record``, 8 jobs
     - 04:55 to 05:17
     - SIGNOFF PASS asfs_shard, 27 passed
   * - shard, ``--release``, 8 jobs
     - 05:17 to 05:42
     - SIGNOFF PASS asfs_shard, 28 passed
   * - top, synthesis to GDS
     - 04:55 to 06:02
     - top-16, every database equal to top-15's
   * - ``make handoff``
     - 06:02 to 06:20
     - 32 files
   * - top, ``--record``, 3 jobs
     - 06:02 to 08:11
     - SIGNOFF PASS brocket_asfs, 28 passed
   * - own checks
     - 08:11 to 09:23
     - PASS own-checks
   * - top, ``--release``, 3 jobs
     - 10:12 to 12:50
     - SIGNOFF PASS brocket_asfs, 29 passed

All times are of 25 December 2026. The top's ``--release`` run was made
last, on the databases of that build folder, with the clone still at
e6a05ab and ``runs/signoff.csv`` as its ``--record`` runs had written it.
Its record check compared all 17 recorded figures with that file and found
each within its allowance, and every
figure of its report equals that of the top's ``--record`` run except the
simulation time. Its drc took 9,458 s of the 2 h 38 min and its mutants
6,029 s, side by side. The run ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6029 s
   PASS  drc          3 of 3 items passed, 9458 s
           note: the deck ran on 463 of the die's 2312 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brocket_asfs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is N/A in the clone, which has no lock folder beside it.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - shard
     - top
   * - setup, SS, func / shift (ps)
     - +6.3 / +288.7
     - +10.5 / +164.2
   * - hold, FF, func / shift (ps)
     - +5.0 / +5.0
     - +9.8 / +7.4
   * - port registers from the mean, clk_core, SS / TT / FF (ps, bar 55.6)
     - 6.5 (SS)
     - 44.7 / 46.7 / 47.8
   * - static IR drop
     - VDD 0.38%, VSS 0.34% (limit 0.5%)
     - VDD 1.44%, VSS 1.43%, VDDA 0.57% (limit 1.5% each)
   * - power at the workload (mW)
     - 65.5
     - 224.3
   * - mutants, all / control
     - 96.7% / 95.0%
     - 100% / 85.0%
   * - coverage, lines / branches
     - 98.4% / 97.6%
     - 98.7% / 97.3%
   * - cells routed
     - 49,377 (SLVT 11.7%)
     - 22,677 (SLVT 3.4%)
   * - flat timing, both levels extracted
     - setup +6.3 ps (SS), hold +5.0 ps (FF)
     -
   * - clock insertion, skew (targets script)
     - 587.0 ps, 96.1 ps (SS)
     -
   * - PLL control inputs, worst hold at FF
     - +28.5 ps over 60 ps at ``u_pll/enable``
     -
   * - forwarded clocks against port registers (SS / FF)
     - clk_north -1.5 / -11.9 ps, clk_east +22.5 / +6.6 ps
     -

Release 1.1 (tag ``v1.1``) is 49ea599, the commit that adds this record. Its build
inputs are those of e6a05ab, and its figures and hand-off files come from
the databases of this run. The README's picture, drawn from this run's
``6_final.odb`` by ``flow/top/picture.tcl``, is byte for byte the one of
top-15.

Release 1.0: release run of e5ebd4e
-----------------------------------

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
