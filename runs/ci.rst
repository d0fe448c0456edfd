CI time
=======

The README's test command (``make ci``, called by ``.ci/run``) ran on a
clean clone of commit 96fc5ee, with its own empty build folder and an empty
HOME. It passed in 2,037 s (33 min 57 s), against 2,544 s for 1a6a20d. The
machine was not idle: another flow job used eight threads throughout,
further routing jobs came and went, and the load average over the run was
16.7 on 15 cores (5.8 to 24.5). The top's mutants bound it again (2,036 s),
and the shard's group ended 18 s before. Every check gave the figures of
*Testbench, model and mutants*, section "Owed lowering on shards 3, 4 and
7": top mutants 30 of 30 and 20 of 20, shard 29 of 30 and 19 of 20, bench 17
of 17 and 16 of 16, and the model check 12 of 12 with no replay mismatch.
The commits after 96fc5ee change documents, run records and a comment of
the Makefile.

.. code-block:: text

   make --no-print-directory -j 4 --keep-going --output-sync=recurse \
     TOP_MUTANT_JOBS=8 SHARD_MUTANT_JOBS=4 \
     BENCH_JOBS=2 NUM_CORES=4 function-top-mutants ci-flow-shard ci-model-bench lint
   ...
   PASS  mutants      2 of 2 items passed, 1130 s      (asfs_shard)
   PASS  mutants      2 of 2 items passed, 2036 s      (brocket_asfs)
   real    33m57.540s
   EXIT 0

Where the time went
-------------------

The mutants check builds one mutated design that holds all its mutants,
switched by a plusarg, so there is one Verilator build a level and not one
a mutant. Each mutant then gets a short equivalence proof, which on the
whole top always runs out its 20 s of processor time, and the runs in order
of length until one fails. A survivor also runs every run and then a
thorough proof, about six minutes of one job, and a mutant that the first
runs catch takes 21 to 27 s. The top's run in its own folder at two jobs
(``mut_top`` of that section) gives the steps:

.. list-table::
   :header-rows: 1

   * - step of the top's mutants check
     - two jobs, alone
     - eight jobs, in this CI run
   * - Yosys read, mutated netlist (149 MB)
     - 2.9 min, then 2.4 min waiting for a job
     - 3.9 min
   * - Verilator session of the mutated top (one thread, 15.7 GB)
     - 15.7 min
     - 17.5 min
   * - C++ compile (two or four parts)
     - 6.4 min
     - 4.9 min
   * - every run without a mutant, twice
     - 1.6 min
     - 0.7 min
   * - 50 mutants
     - 16.9 min
     - 6.7 min
   * - whole check
     - 46 min (2,770 s)
     - 34 min (2,036 s)

The wait in the first row comes from the two Yosys runs that prepare the
proofs, which take both jobs at two jobs. With three or more they run beside
the Verilator session, and the top then needs about 28 GB for a few
minutes. Everything up to the first mutant, about 27 minutes here, is one
build that no job count or schedule of ours shortens: the RTL is frozen and
signoff sets the build. The 20-minute aim therefore cannot be met by the
top's mutants alone, and this run is about 7 minutes above that floor.

Cause and fix
-------------

In the run of 1a6a20d the top's five function checks shared one signoff
run at three jobs, so the bench and coverage builds and runs took jobs from
the mutants, and the mutants ran on three jobs. Three top survivors (92,
100 and 103) each cost six minutes of a job. The changes:

- The three survivors are caught in ``drr``.
- Each level's function checks are two signoff runs with their own
  folders: mutants alone, and lock, design, bench and coverage. The
  checks, runs and mutants are the same.
- The top's mutants run on eight jobs from the start. Their one-thread
  build leaves the other groups the machine for its first 20 minutes.
- The shard's mutants run on four jobs as soon as the shard is placed,
  beside the rest of the flow, instead of after it.
- The model check is followed by the bench and coverage of both levels, at
  two jobs each.

.. list-table::
   :header-rows: 1

   * - group
     - threads
     - minutes from the start
   * - top mutants
     - 1 to 3, then 4 to compile, 8 for the mutants
     - 0 to 34.0
   * - shard synthesis to placement, then the rest of the flow beside the
       shard's mutants
     - 4, then 4 beside 4
     - placed at 14.8, flow done at 19.3, mutants 14.8 to 33.7
   * - model check, then bench and coverage of the top and of the shard
     - 2, then 2
     - 14.1, 18.5, 23.4
   * - lint
     - 1
     - under 1

Up to twelve threads were busy while both levels ran their mutants at the
end, and ten most of the time. The machine's memory use peaked at 44.1 GB
in minute 6, with the top's Verilator session and its two Yosys proof
runs at 26 GB together and the other jobs holding about 14 GB. CI alone
peaks near 31 GB.

A first run on 7f4e2f1, with the top's mutants at six jobs and the shard's
function checks after the whole flow, passed in 37 min 28 s. The shard's
group was then the longest (flow 17.9 min, then 19.6 min of function
checks), so its mutants were moved up to follow placement. A second run on
bee7505 failed: the kernel stopped the top's Verilator session for lack of
memory at 47.8 GB, 6 minutes in, while other jobs held about 17 GB. The run
recorded here was started when they held under 8 GB, with the CI process
tree marked as the first to be stopped if memory ran out again. On a
machine of its own, CI needs about 31 GB.

Not met: the 20-minute aim. Shorter benches would help only the last
7 minutes, because half the work of the mutants is their first proofs.

Earlier records
---------------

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

After the reset repairs
-----------------------

``.ci/run`` on a clean clone of 885fb4c, with an empty HOME, passed in
3,662 s (61 min). Other bench builds and a synthesis ran beside it. The
bench and coverage of both levels passed (top 17 of 17, lines 99.2%,
branches 97.8%; shard 16 of 16, 99.0% and 97.9%), and the model check
replayed all twelve runs. The shard's mutants took 2,352 s and the top's
3,660 s, each 93.3% of all mutants and 100% of the control mutants. The
twelve bench runs took 52 s in all, against 58 s for the RTL before the
repairs with the same bench, so the longer mutant runs come from the longer
reset runs and from the machine's load. Two mutants of each level survived:

.. code-block:: text

   survivor 17 (all): rtl/common/asfs_sync.sv:10: u_init_done_sync.q stuck at 1
   survivor 18 (all): rtl/shard/asfs_sram_1p_256x64.sv:11: u_tables.u_config_mem[1].u_sram.address[7] stuck at 1 ...
   survivor 24 (all): rtl/top/brocket_asfs.sv:212: north_release_n stuck at 1 in 'north_assert_n & north_release_n', in the logic of north_rst_n
   survivor 29 (all): rtl/shard/asfs_shard_datapath.sv:541: u_shard1.u_datapath.s4_burst_less_c[0] inverted

Two of them now have bench cases, each seen to fail on a copy of the RTL
with the mutation made by hand:

- Survivor 18 moves rows 0 to 127 of config macro 1 onto rows 128 to 255,
  which only the sweep writes, so reads and writes stayed consistent.
  ``default_config_in_sweep``, at the end of ``ring_traffic``, changes
  register 8 during a sweep and reads config words 0 and 256, which are
  swept in the same cycle (663ba5e). On the mutant: ``BENCH FAIL cycle
  24821: ring response word 3 is 1b80, expected 007f``.
- Survivor 29 is read only when a request forwards the token word of the
  request just ahead, that word is a tick older and its refill passes the
  burst. ``tick_forward_over_burst``, at the end of ``forwarding``, builds
  that case at each phase of an 8-cycle tick (946b254). On the mutant:
  ``BENCH FAIL cycle 17387: stream 1 grant ch 2b agg 1.123 flow 0 len 1601
  status 1 perr 0, model ... status 2``.

The other two have no case, because the specification fixes nothing that
they change:

- Survivor 17 lets a table access that the ring side would answer RETRY
  before the sweep is done cross to the core side, which answers RETRY
  too. Status and data stay the same, and only the response comes later
  (623 core cycles in place of 578 in a traced ``core_reset`` run).
  *brocket-asfs interface*, section "Ring", leaves the response time open.
  An access within the synchronizer's lag after the sweep gets OK in place
  of RETRY, which the specification also allows.
- Survivor 24 releases the north logic two edges early, while every north
  input still holds its reset value (``init_done`` low, ``cfg_hold`` low,
  no grant taken), so every north flop keeps its reset value. In test mode
  it differs only for a core reset that no ``test_clk`` edge samples, for
  which the reset table specifies nothing. The full traces of
  ``core_reset``, ``ref_reset`` and ``ring_reset`` equal the real RTL's.

A draft of the first case, placed inside ``core_reset``, made mutant 12
(``asfs_handshake.sv:222``, acknowledge condition inverted) survive the
shard's mutant run, because shard 0's handshake then held an answer equal
to the word that the next access reads. In ``ring_traffic`` the case
changes no earlier check. The catch of mutant 12 in ``core_reset`` rests
on shard 0's handshake holding no earlier answer there, so a shard-0 ring
access added ahead of it would hide the mutant again.

On a clean clone of 946b254, which has both cases and the shift-mode change
of the shard's register reset (2f906fb), the shard's mutants ran alone at
three jobs in 2,992 s: 96.7% of all mutants and 100% of the control
mutants were caught, and the one survivor was ``u_init_done_sync.q`` held
at 1 (numbered 16 in that draw). The lint, the model check (twelve runs,
no mismatch) and the bench and coverage of both levels passed in the same
clone. The top's mutants did not run there, since the top's RTL is as in
the run above.
The CI flow group (``make ci-flow``, 4 threads) then ran on a clean clone
of 389889d, which has the constraint changes of 85838c9 and 58ca69e: the
floorplan and scan checks and the early runs of both levels passed
(shard sdc 23 of 23, top sdc 24 of 24), with a 140.94 x 140.94 um shard
die.
