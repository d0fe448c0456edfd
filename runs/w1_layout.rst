Layout of the W1 rule
=====================

The revised deficit round robin rule of review finding W1, which also
bounds the deficit (review row D6), went into ``rtl/`` together with the
reset repairs of D1 to D5, so that both are laid out in one rebuild. The
picker applies every crossing of a cycle in one unit of A/4 aggregates,
and S4 prepares a settlement for each value of the rounds count and lets
the count select last (*brocket-asfs plan*, section "Pipeline and
latency"). This record follows that RTL from synthesis towards sign-off.
The rebuild has not reached the routed shard yet, so no sign-off figure
of this RTL exists.

Size and outline
----------------

Synthesis of the rule gives the shard about 2,800 um2 more cells than
before. The floorplan stage sizes the core from the synthesized cells and
macros, and at the 52% of the RTL freeze the die no longer meets its goal,
so ``CORE_UTILIZATION`` is 67 since eca334e. The figures come from the
floorplan report of each run (4 threads for the trials, 8 for the
rebuild).

.. list-table::
   :header-rows: 1

   * - run
     - cells (um2)
     - utilization
     - die (um)
     - die (um2)
     - setup WNS at placement (ps)
   * - release RTL with the reset repairs, bd941b3 (shard-r2)
     - 6,196.3
     - 52%
     - 140.454 x 140.400
     - 19,720
     - -117.3
   * - W1 rule, d2efc53 (shard-w1x)
     - 8,936.4
     - 52%
     - 158.706 x 158.760
     - 25,196
     - -173.5
   * - W1 rule, d2efc53 (shard-w1x67)
     - 8,936.4
     - 67%
     - 140.238 x 140.130
     - 19,652
     - -85.0
   * - W1 rule, 8fadb2f (rebuild)
     - 9,091.5
     - 67%
     - 141.102 x 140.940
     - 19,887
     - -79.1

The die goal is 19,950 um2, so the rebuild's outline leaves 63 um2. The
sign-off size check counts 66,115 cells without buffers and ties against
its bound of 72,000 (1.5 times the planned 48,000), and 72,769 with them
(``signoff run --only size`` on the rebuild's synthesis).

The worst path of shard-w1x ran from ``u_picker.flight_index[4][0]`` to
``u_datapath.s5_deficit_fields``. Synthesis had merged the datapath's
``s4_aggregate[0]`` with the picker's S4 index, so the half select of the
forwarded deficit row waited for that index's buffer tree (an AND3x1 at
143 ps of slew). Two flops of their own now drive the D and F half
selects (eca334e), and at the rebuild's placement the S4 endpoints have
-44.8 ps, against -85.0 ps on shard-w1x67. The worst paths at the
rebuild's placement are now the picker's candidate loads:

.. code-block:: text

   -79.09  96 endpoints  u_picker.flight_slot
   -75.05  95 endpoints  u_picker.cand_pointer
   -74.46  96 endpoints  u_picker.cand_resume
   -60.32  14 endpoints  u_tables.u_deficit_mem.u_sram.u_sram/raddr_in
   -44.78  32 endpoints  u_datapath.s5_deficit_fields

After the clock tree and its repair the shard had -0.3 ps of setup at
the slow corner and +9.9 ps of hold at the fast corner, with 78,325
cells (placement estimates). ``signoff run --early`` on the rebuild's
placement passed lock, placement, exceptions, constrained and sdc.

Global route
------------

The global route of the rebuild stopped twice with GRT-0116:

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - overflow after 50 extra iterations
     - worst edge (H / V)
   * - 0.25 (release flow)
     - 190
     - 4 / 8
   * - 0.20
     - 15
     - 2 / 4
   * - 0.20, placed without cell padding (trial, 6 threads)
     - 187
     - 11 / 8

Every edge left over at 0.20 lies in one band, y = 43 to 45 um and
x = 108 to 130 um, where the pin channel between ``u_config_mem[1]`` and
the west face of the token column opens above the configuration SRAM. The
timing-driven placer pulls the picker's S1 logic towards the SRAM address
pins, and with 45% more cells at the same outline that channel's mouth is
full. The trial without the placer's padding of one site on each side of
every cell placed denser and overflowed more, in the same place, so the
padding stays. The next step is a fix at that channel mouth in placement.
The stage has not passed yet, so the detailed route, the ECO and the
sign-off runs of this RTL are still to come.

Mutants
-------

Two runs of the top's mutant check on eca334e were stopped by a memory
guard of our own. The proofs of the flattened mutated top held 13.8 and
13.2 GB and the Verilator build 12.1 GB and rising, with 451 MB of the
machine's 47 GB left (the mutated netlist was 233 MB of Verilog). With
``asfs_shard_picker`` kept as written in the top's configuration, the
mutated netlist is 2.4 MB and the run stayed above 41 GB available. The
picker's mutants are drawn by the shard's own run, whose bench is the
same.

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control
     - survivors
   * - shard, 8fadb2f, 4 jobs
     - 26 of 30 (bar 26)
     - 19 of 20 (bar 14)
     - an S4 sum term, an S4 outcome copy, the ``init_done`` copy, an owed
       crossing copy, a late-update select
   * - top, eca334e with the picker kept, 8 jobs
     - 24 of 30 (bar 26)
     - 13 of 20 (bar 14)
     - six late-update decoder bits, an empty bit, the D clamp, a carry
       bit of the refill, the rate tick, ``north_release_n``, ``init_done``
   * - top, df6a716, 6 jobs (1,080 s)
     - 28 of 30
     - 19 of 20
     - ``north_release_n``, the D clamp, ``init_done``
   * - shard, df6a716, 6 jobs (2,012 s)
     - 26 of 30
     - 20 of 20
     - an S4 sum term, an S4 outcome copy, the ``init_done`` copy, an owed
       crossing copy

Most survivors of the first top run sat in logic that the rule added and
that the bench reached in few aggregates: a late-update decoder of the
empty bits shows only when its aggregate is crossed with nothing owed.
8447379 and the three commits before it add a sweep of the empty bits
through crossings of open turns on every group of every shard, a
distance-1 forward of a refill below the burst, and a refill whose
carry-save tree carries at bit 5 of its third level. The D clamp survivor
(bit 13 of the 18-bit sum held at 0 in ``value < -32768``) changes no
result: every value from -32,768 to -24,577 has bit 13 at 0, and clearing
it in any other value lowers that value by 8,192 without taking it across
-32,768. Its proof
did not finish within the check's time, so it counts as a survivor. The
other two are the release's survivors of run record *CI time*, which
change nothing that the specification fixes. The shard's survivors in the
rule's logic (``sum_deficit[42]`` held at 0 in the term of one round due
and three owed, ``u_picker.outcome_copy[4].bit_copy[5]`` held at 0 and
``owed_here[30]`` inverted) have no bench case yet.

Open turn at a pass
-------------------

A scratch co-simulation found that a pass which pays an idle aggregate's
last owed round cleared the open turn in the candidate flops of the next
pick, although the state flops kept it, so that pick started a new turn
where the rule resumes. c4996a6 takes the count before the pass, and the
``drr`` case ``pass_keeps_open_turn`` (1a17afe) fails on the picker of
eca334e and passes on c4996a6:

.. code-block:: text

   BENCH FAIL cycle 1838: pass keeps the open turn, w before x: shard 0 group 3 granted aggregate 298 instead of 328
   replay: 17591 requests, 17591 grants, ... 2 mismatches

The case reaches the corner only with EMPTYs that withdraw known heads,
which the buffer manager's rules never send.

Not run
-------

The detailed route, the ECO and the final stages of the shard, the shard's
sign-off run, the top's build and its sign-off run, the own checks and the
gate simulation of this RTL have not run.
