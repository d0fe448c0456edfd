Layout of the W1 rule
=====================

The revised deficit round robin rule of review finding W1, which also
bounds the deficit (review row D6), went into ``rtl/`` together with the
reset repairs of D1 to D5, so that both are laid out in one rebuild. The
picker applies every crossing of a cycle in one unit of A/4 aggregates,
and S4 prepares a settlement for each value of the rounds count and lets
the count select last (*brocket-asfs plan*, section "Pipeline and
latency"). This record follows that RTL from synthesis towards sign-off.
Run shard-w1b routed the shard, but its build folder did not survive a
change of machine, and the shard was built again from the same inputs
(run shard-w1c). Neither level has a sign-off run, so no sign-off figure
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
padding stays.

Pin channels
~~~~~~~~~~~~

Each pin channel of the base is a pocket closed by the die's south edge
and by macros on both sides, so every net of a cell in it that reaches
past it crosses the mouth at the north end. On the clock-tree database of
the rebuild the pocket between ``u_config_mem[1]`` and the token column
held its rows at the same density as the open rows, and 943 nets crossed
its boundary, 134 of them with an SRAM pin inside. Since f24d46d the
placement stage finds every pin channel from the macros (facing edges
more than 6 um apart with no macro between them) and puts a soft blockage
with a maximum density of 60% over its rows. Global placement keeps that
share of the sites for its cells, and the detailed placer ignores soft
blockages, so buffers for the SRAM pins still find room. The blockages
are removed after global placement. The figures are from our own count on
each database (cells with their centre in the pocket's rows):

.. list-table::
   :header-rows: 1

   * - run
     - cells in the pocket
     - their share of its rows
     - nets crossing its boundary
     - setup WNS at placement (ps)
     - global route
   * - rebuild, 8fadb2f (after the clock tree)
     - 4,509
     - 65%
     - 943
     - -79.1
     - 15 edges over after 50 extra iterations (GRT-0116)
   * - f24d46d, 60% (8 threads, after placement)
     - 2,641
     - 38%
     - 736
     - -79.8
     - no overflow after 14 extra iterations, usage 52.6% (58.1% before)
   * - trial at 40% (6 threads, after placement)
     - 1,717
     - 26%
     - 687
     - -77.4
     - stopped at its clock tree once 60% had routed

.. figure:: asfs_shard_w1b_place.png

   Placement of shard-w1b (f24d46d): the three pin channels between the
   macros of the base hold fewer cells than the open rows above them.

Timing at global route
~~~~~~~~~~~~~~~~~~~~~~

The global-route stage of f24d46d (8 threads) ended with -83.3 ps of setup
at SS (TNS -4,608.8 ps) and +9.4 ps of hold at FF, with 79,149 cells and
16.2% SLVT. Its first repair had reached -25.2 ps, but every legalization
and incremental route after a repair took part of it back:

.. code-block:: text

   before repair                        -437.7 ps
   after the first repair               -25.2 ps, 43 endpoints
   after the useful skew and its route  -319.4 ps
   after the second repair              -51.1 ps, 56 endpoints
   after hold repair and its route      -83.3 ps

The worst paths run from ``u_datapath.s5_deficit_granted``, the S4
result that the next decision uses, to ``u_datapath.s5_deficit_fields``.
The path crosses the shard twice. It starts at x = 51 um, reaches the
token side at x = 132 um through a 33.5 fF net (181.6 ps on the OR2
behind it), and comes back to the deficit write flops at x = 22 um, near
the deficit column. About 190 ps of it are wire. The capture flop is also
clocked 36.7 ps before the launch flop (185.8 against 222.5 ps):

.. code-block:: text

   u_datapath.s5_deficit_granted$_SDFF_PN0_/QN   292.4   x  51.0 um
   rebuffer18438/Y                               380.3   x  41.9 um
   _072967_/Y (OR2x2, fanout 11)                 561.9   x 131.9 um
   _075849_/Y                                    990.2   x  99.5 um
   place7599/Y                                  1269.9   x  86.3 um
   _097391_/Y                                   1341.4   x  22.1 um
   slack                                         -83.3

The deficit table stands in the west column and the token table in the
east one, and the decision needs both, so the loop through S4 spans the
shard. The global placer does little about it. Its timing-driven
reweighting reported a worst net slack of -4e-09 s at every iteration,
and the weights are scaled from that worst slack, so nets at -0.1 ns gain
almost nothing. A trial with a weight of up to 5 and reweighting at
overflows of 64, 49, 39, 29 and 19% (6 threads) gave -112.8 ps at
placement against -79.8 ps and was stopped. Two sessions of global
placement alone (2 and 4 threads), one of them with ``scan_en`` and
``test_mode`` held by case analysis, printed the same -4e-09 s, and sta on
the result of the other read -61.9 ps as its worst slack. The scan
enable's unbuffered fan-out (-23.5 ns before placement) is therefore not
what the placer weighs, and we have not found which net it is.

Detailed route and extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We routed that database although setup was far from met, to learn how
extraction compares with the global-route estimate on this RTL. The
detailed route (8 threads, beside other work) took 37 iterations and
2 h 33 min (peak 25.4 GB) and ended with no marker and no antenna
violation. The last markers to go lay in a band at x = 78 um on M2 to M4.
The ECO stage's first report on the extracted parasitics reads:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - hold WNS, FF (ps)
   * - global route, after the stage's repairs
     - -83.3
     - -4,608.8
     - +9.4
   * - extracted, before the ECO
     - -135.4
     - -17,307.7
     - +3.0

Extraction reads 52 ps worse than the global-route estimate, where the
shards of release 1.1 read alike in both. The ECO's candidates for useful
skew show that the misses are no longer only the S4 loop: the S1 keys
into S2 (``s2_deficit_key`` -80.7 ps, ``s2_token_key`` -62.8 ps) and
``s2_new_turn`` (-50.4 ps) miss as well, beside ``s5_deficit_fields``
(-87.7 ps).

The ECO stage clocked 268 flops later and changed 1,774 cells in all
(12 buffers, 657 resized, 72 hold buffers). Its setup repair ended at
+10.0 ps (its margin) and its hold repair at +5.0 ps, but these figures
take the extracted parasitics of the nets that did not change and none
for the changed ones (EST-0027), so they are estimates. A placement that
meets timing on its own, with timing-driven weights that reach these
paths, would not have to rest on 268 skewed flops.

ECO route
~~~~~~~~~

The ECO stage of shard-w1b never reached its detailed route. Both of its
runs (8 threads) stopped in the incremental global route:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage had destroyed every signal wire before it ended the incremental
global route, so all 79,436 nets counted as changed and were routed again
at once, and a legalization of all 79,395 cells came with them. The stage
now ends the incremental global route first and destroys the wires after
it. That order has not yet run to the end.

The stage lays every signal wire again along the global-route guides,
which takes as long as the first route. We tried routing only the 4,791
nets of the 1,774 changed cells, with a retry that would free the nets
around any pin left without an access point (DRT-1231). The router found
access for every pin. After its first pass the design had 584,609 um of
wire, as after the first pass of the full route, and 69,781 violations
where the full route had 50,209. The second pass raised them to 139,894
where the full route had come down to 17,538, so we stopped it after 43
minutes of the stage and kept the full reroute. We did not check whether
the router had kept the wires of the unchanged nets (8 threads):

.. list-table::
   :header-rows: 1

   * - route
     - violations after pass 1
     - after pass 2
     - pass 1 time
   * - first route, all nets
     - 50,209
     - 17,538
     - 21 min
   * - ECO, changed nets only
     - 69,781
     - 139,894
     - 12 min

Two sessions of the repair alone on the extracted database (2 threads,
without the useful skew) show that the scan flops' drive is not what holds
the repair back. The flow keeps every scan flop at the drive that
synthesis gave (``SDF*`` is in the cells not to use). With the larger
``SDFHx2`` to ``SDFHx4`` allowed, the repair upsized 13 scan flops and
ended at +0.5 ps on its estimates with 680 cells resized, against +3.7 ps
and 885 cells without them, so the flow keeps its cell list.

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
   * - shard, bench of 384d430, 3 jobs (2,923 s)
     - 28 of 30
     - 20 of 20
     - the S4 outcome copy, the ``init_done`` copy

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
change nothing that the specification fixes.

Two of the shard's survivors in the rule's logic now have cases. The
``drr`` run settles a grant whose aggregate is due one round and then owes
three (``sum_deficit[42]`` held at 0 in that term), and the empty-bit sweep
reads back D after the first owed pick in every group of shard 1
(``owed_here[30]`` inverted, a select of candidate 48 alone). Each case
failed on a scratch copy of the RTL with its one change and passed on the
committed RTL:

.. code-block:: text

   mutant 0,  +test=drr:          BENCH FAIL cycle 3302: ring response word 5 is 004c, expected 044c
   mutant 21, +test=four_streams: BENCH FAIL cycle 9086: ring response word 5 is a906, expected aee2

The third, ``u_picker.outcome_copy[4].bit_copy[5]`` held at 0, reaches
only the term that corrects the open-turn candidate of the aggregate just
granted when both its flows are empty. A grant needs a known head in the
decision cycle, and the flow's empty bit follows its head-known bit a
cycle later, so the granted flow is never empty at the end of that cycle
and the corrected candidate never differs. This rests on our reading of
the RTL (``asfs_shard_update``), not on a proof. The drr run takes 117 core cycles more (59,261). The
bench and coverage of both levels pass with the cases (shard 16 of 16,
lines 99.2% and branches 98.3%; top 17 of 17, 99.3% and 98.1%).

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

Second build and a top trial
----------------------------

Run shard-w1c built the shard again on a new machine from the RTL of
8fadb2f and the stages of f24d46d through the detailed route (8 threads).
Every stage repeated shard-w1b's figures: the floorplan (141.102 x
140.940 um, 67.12%), placement (-79.8 ps, TNS -13,951.9 ps, hold
-10.9 ps), the clock tree (-0.4 ps and +9.9 ps on placement estimates),
the global route (-83.3 ps, TNS -4,608.8 ps, +9.4 ps, 79,149 cells, 16.2%
SLVT) and the router's first three passes (50,209, 17,538 and 16,192
violations). The route ended after 37 passes with no marker and no
antenna violation, as shard-w1b's did, but took 3 h 27 min against
2 h 33 min. Its first three passes took 30, 39 and 29 minutes while the
top trial below ran beside it, where shard-w1b's first took 21. The ECO
stage has not run on this database.

The top had not been laid out with this RTL. We built it on the views of
shard-w1c's global-route database (``make shard-views
SHARD_VIEW_DB=5_grt``, then ``make top-route`` in a folder of its own,
4 threads). These are not the views that the top is signed off on, so the
figures only show what the top's flow meets:

- At the clock tree the skew over both levels is 146.5 ps at SS and
  126.0 ps at FF, against 100 ps. The four east groups of top flops (561
  each) are clocked at 576.0 to 595.6 ps and the north groups at 449.1 to
  484.5 ps (SS).
- At global route, setup is -157.7 ps before repair and -28.9 ps after the
  first repair round (``u_grant_merge.grant_taken``), hold +9.7 ps, skew
  129.4 ps.
- The second repair round stops on its first move:

  .. code-block:: text

     [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (1171, 356) usage=65535 limit=3400

  Run in a session of its own from the first round's database, the round
  stopped the same way (GRT-0228, gcell (1170, 396)). With buffer removal
  skipped, its repair ran, but the incremental route ended with GRT-0116.
  Both gcells lie at x = 667 um, y = 203 to 226 um, in the east strip
  among the grant FIFO of stream 0 and its leaf clock buffers. We have not
  found the net whose rip-up underflows, and the flow is unchanged.

Not run
-------

The final stages of the shard, its sign-off run, the top's build and its
sign-off run, the own checks and the gate simulation of this RTL have not
run.
