CI time
=======

The README's test command (``make ci``, called by ``.ci/run``) ran on a
clean clone of commit 1a6a20d in ``/var/cache/brocket-asfs/ci13``, with an
empty HOME and no other job on the machine. It passed in 2,544 s (42 min
24 s). The top's mutants took 2,543 s and bound it, and the shard's took
1,291 s. The build inputs of 1a6a20d are those of e6a05ab.

The earlier records follow.

The README's test command (``make ci``, called by ``.ci/run``) ran on a
clean clone of commit e5a1007 in ``/var/cache/brocket-asfs/ci12``, with an
empty HOME, on a new machine, while the top-10 sign-off and own checks ran
beside it. It passed in 2,867 s (47 min 47 s). The commits after e5a1007
change the SDC's branch for flat timing only, ``scripts/flat_timing.tcl``,
the documents and the run records.

The earlier record follows.


The README's test command (``make ci``, called by ``.ci/run``) ran on a
clean clone of commit 823fc45 in ``/var/cache/brocket-asfs/ci10``, with an
empty HOME and the machine's other jobs running beside it (a shard sign-off
run, a top flow and a shard route started and ended during it). It passed
in 45 min 22 s, against 61 minutes for the serial run of fa0ca7c and the
20 minutes that we aim at.

::

   Wed Dec 23 15:50:33 UTC 2026
   make --no-print-directory -j 4 --keep-going --output-sync=recurse \
     FUNCTION_JOBS=3 FUNCTION_SHARD_JOBS=2 NUM_CORES=4 lint function-top model-check ci-flow-function-shard
   ...
   PASS  mutants      2 of 2 items passed, 1378 s      (asfs_shard)
   PASS  mutants      2 of 2 items passed, 2721 s      (brocket_asfs)
   real    45m22.320s
   EXIT 0

.. list-table::
   :header-rows: 1

   * - group
     - threads
     - result
   * - lint
     - 1
     - clean
   * - top function checks (lock, design, bench, coverage, mutants)
     - 3
     - all pass, mutants 2,721 s
   * - model check (twelve traces replayed)
     - 2
     - pass
   * - shard flow to placement, floorplan check, early checks, views, top
       synthesis, then the shard's function checks
     - 4, then 2
     - shard placement -62.3 ps (ideal clocks, slow), floorplan check 13 of
       13, both early runs pass, shard function checks pass (mutants
       1,378 s)

The top's mutant run alone takes 45 minutes on three jobs, so it sets the
wall time. More jobs would take it past the memory that CI can use beside
the rest (a top mutant build holds about 15 GB), so the 20-minute aim is
not met. Later commits of this landing change documents, run records, the
pending list and the shard's sign-off target, none of which CI runs.

The test command ran again on a clean clone of 0093798
(``/var/cache/brocket-asfs/ci11``, empty HOME, ``.ci/run``) with no other
job of the machine beside it. It passed in 2,652 s (44 min 12 s); the top's
mutants took 2,650 s and bound it, the shard's 1,363 s. The lock check
reads N/A in a clone outside the project's own folder, as in the earlier
runs.
