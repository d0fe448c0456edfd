make signoff of e6a05ab
=======================

``make signoff`` ran on a clean clone of commit e6a05ab with an empty build
folder (``/var/cache/brocket-asfs/confirm/checkout``), 8 threads a level,
on the machine of top-14 and top-15. It rebuilt both levels from the
checkout and gave SIGNOFF PASS at both, and the project's own checks
passed (``PASS own-checks``). The whole run took 6 h 08 min, from 03:15
to 09:23.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - shard, synthesis to GDS and flow timing
     - 03:15 to 04:53
     - final report equal to shard-9's in every line
   * - shard views from ``6_final``
     - 04:53 to 04:55
     - LEF and Liberty at SS, TT and FF, one session a corner
   * - shard, ``signoff run --record``, 8 jobs, beside the top's build
     - 04:55 to 05:17
     - SIGNOFF PASS asfs_shard, 27 passed
   * - top, synthesis to GDS on those views and that GDS
     - 04:55 to 06:02
     - top-16
   * - top, ``signoff run --record``, 3 jobs
     - 06:02 to 08:11
     - SIGNOFF PASS brocket_asfs, 28 passed
   * - own checks
     - 08:11 to 09:23
     - PASS own-checks

The shard rebuilt exactly: its final report (``reports/final.txt``) and
every stage report equal those of shard-9, and its ``--record`` run wrote
the same 15 figures to ``runs/signoff.csv`` as the release run did. The top
(top-16) is top-15 again. Its placement, ``4_place.odb``, has the same
SHA-256 (381b60ee...) as top-13's and top-15's, and so have its clock
tree, route, ECO and final databases (``6_final.odb`` 41c60c5b...), so
the placement on one OpenMP thread repeats through every later stage
here. The drc that had been left out of top-15's sign-off runs passed on
top-15's GDS in a run of its own earlier the same day, and passed again
in this run. The top's record check was N/A, since this run wrote the
record.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - shard
     - top
   * - verdict, ``--record``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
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
     - 0.38%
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
     - 49,377
     - 22,677 (SLVT 3.4%)
   * - drc
     - 0 judged markers
     - 0 judged markers, 463 of 2,312 windows, 7,743 s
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

In the same build folder, after this run's shard sign-off, the shard's
``--release`` run passed (SIGNOFF PASS asfs_shard, 28 passed, record check
17 of 17, 05:17 to 05:42), and ``make handoff`` wrote its 32 files from the
final databases of both levels (06:02 to 06:20). The top's ``--release``
run on these databases passed in a later session (SIGNOFF PASS
brocket_asfs, 29 passed), which makes this run release 1.1
(runs/release.rst).
