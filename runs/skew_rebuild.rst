Clock skew on a rebuild of 6d91e73 (top-17)
===========================================

A clean checkout of 6d91e73 was built with ``make signoff`` on a second
machine of the same kind, as a new user would build it: an empty build
folder, an empty HOME and the pinned 8 threads, from 14:29 to about 21:50
on 25 December. The build inputs of 6d91e73 are those of release 1.1
(e6a05ab). We call its top top-17.

The shard came out as shard-9 again. Its sign-off run gave
``SIGNOFF PASS asfs_shard`` (28 passed), and every figure equals
``runs/signoff.csv``. The top's sign-off run gave ``SIGNOFF PASS
brocket_asfs`` (29 passed), but the top is not release 1.1's top-16:

.. list-table::
   :header-rows: 1

   * - figure
     - top-16 (release 1.1)
     - top-17 (this rebuild)
   * - setup, func, SS
     - +10.5 ps
     - +11.0 ps
   * - hold, shift, FF
     - +7.4 ps
     - +7.9 ps
   * - cell area
     - 3,242.33 um2
     - 3,174.02 um2
   * - wire length
     - 319,773 um
     - 318,510 um
   * - cells at the final stage
     - 22,677
     - 21,790
   * - first line of the initial placement (one thread, OMP_NUM_THREADS=1)
     - residual 0.00081732
     - residual 0.00075283

The own checks passed the four-state reset simulation, the scan shift (25
chains, 53,660 flops) and flat timing (setup +6.3 ps, hold +4.5 ps). The
targets script failed one target:

.. code-block:: text

   PASS clock insertion: 575.0 ps (slow corner, rising edge, u_shard5/u_tables.u_token_mem[0].u_sram.u_sram/rclk latest, u_grant_merge.g_stream[2].u_fifo.entry[51]$_DFFE_PP_/CLK earliest); limit at most 600 ps
   FAIL clock skew: 119.0 ps (slow corner, midway arrivals, u_shard5/u_tables.u_token_mem[0].u_sram.u_sram/rclk latest, u_grant_merge.g_stream[2].u_fifo.entry[51]$_DFFE_PP_/CLK earliest); limit at most 100 ps

So a clean rebuild of release 1.1's inputs on another machine is not
signed off, and release 1.1's signed-off statement holds for its own
databases only. The miss stands in ``signoff/pending`` until a fixed flow
passes.

The residual of top-17's placement is the one that top-14 gave, the top
placed on an earlier machine with the placer's OpenMP regions unpinned
(runs/top_repeat.rst), and top-17 ends with 21,790 cells against
top-14's 21,788. So top-17 is most likely top-14's placement. top-14 was
taken through sign-off without the targets script, and the estimates of
its clock stage missed the extraction by up to 70 ps between regions
(runs/top_repeat.rst, Port registers on three tops). The earliest sink of
top-17 is a grant FIFO flop of the east strip, one of the regions that
those estimates put late.

Why the placement differs between machines
------------------------------------------

We rebuilt the shard and the top's stages up to the power grid on a third
machine of the same kind (AMD EPYC, 15 cores). The shard came out as
shard-9 once more, and the top's ``3_pdn.odb`` gave the same first
placement line as every earlier run (HPWL 579581234), so the stage's
inputs agree. We then ran the placement stage from that database with
other thread settings, stopping each run after its first line unless it
was a flow run:

.. list-table::
   :header-rows: 1

   * - OpenMP threads
     - session threads
     - residual at iteration 1
   * - 1 (``OMP_NUM_THREADS=1``, the flow's setting)
     - 1
     - 0.00081732, three times, one of them the flow's run, whose
       ``4_place.odb`` has top-13's SHA-256 (381b60ee...)
   * - 1
     - 2
     - 0.00073644 and, in a second run, 0.00081732
   * - 1
     - 3
     - 0.00079890
   * - 1
     - 8
     - 0.00079890 and, in a flow run beside other jobs, 0.00082893
   * - 1
     - 15
     - 0.00081732
   * - the default (15)
     - 1
     - 0.00078227 and, in a second run, 0.00081732
   * - 2, 4 or 8, or ``OMP_DYNAMIC=true``
     - 1
     - 0.00082881
   * - 4
     - 4
     - 0.00082881

So the placer's result depends on how its work is split between threads,
and with more than one thread it varies from run to run with the load
beside it. With one OpenMP thread and one session thread it gave top-13's
database on all three machines that we could run. top-17's residual is one
that a run with the OpenMP threads unpinned gave on the second machine, so
the most likely cause is that the placer had more than one thread there.
We could not compare that run's stage inputs or environment, since its
build folder was not kept. The placement stage now writes the processor
and the OpenMP settings it saw into ``4_place.machine`` beside its log, so
that a rebuild elsewhere can be compared.

The figures of a release therefore repeat on one machine, and as far as we
have seen on others of the same kind, but a rebuild on another machine can
give another top. That top must still meet every target, so the clock
stage and the ECO stage were changed to hold the skew on any placement,
and the flow was run on two placements (a third was stopped).

Cause of the skew miss and the fix
----------------------------------

The clock stage balanced each region of the top's flops against the shard
registers on the placement estimate, corrected by each region's shift on a
global route of the tree. That global route leaves stretches of the nets
above the leaves on M4 and M5, which the detailed route lifts to M6 and M7,
so its shifts were wrong by up to 70 ps between regions (top-14, the
placement that top-17 most likely repeats). The ECO stage then padded only
the port registers, at the slow corner, so nothing mended a band of flops
that came early.

The clock stage now balances on the placement estimate alone, counts
arrivals as the skew target does (the derates taken off), aims the top's
flops 10 ps before the shard registers' middle, and pads any leaf that
comes more than 20 ps early at either corner. The ECO stage reads the
route's extraction at both corners and pads after its driver every leaf
whose earliest flop comes more than 75 ps before the die's latest sink,
early arrival against late as the target counts, as long as its latest flop
stays before that sink. The pads never move the latest sink, so the
insertion stays as the tree left it. The same stage pads a port register
that is more than 45 ps early at either corner.

Top-18 is the first form of this change (no aim, the ECO bound at 80 ps on
midway arrivals), top-19 the final form, both on the one-thread placement,
which is top-13's and release 1.1's. Top-20 is the final form on the
placement that eight session threads gave beside other jobs (residual
0.00082893). All were built on this machine's shard, which equals shard-9.
A fourth build, on the placement of four OpenMP and four session threads
(residual 0.00082881), was stopped in its ECO stage to free the machine
for the run below, and is not reported.

.. list-table::
   :header-rows: 1

   * - figure (targets script, flat, SS)
     - release 1.1 (top-16)
     - top-18
     - top-19
     - top-20
   * - clock skew, limit 100 ps
     - 96.1 ps
     - 92.3 ps
     - 80.6 ps
     - 79.6 ps
   * - clock insertion, limit 600 ps
     - 587.0 ps
     - 592.6 ps
     - 581.5 ps
     - 573.0 ps
   * - earliest and latest sink
     - not in this record
     - a dispatch flop, a grant FIFO flop
     - a picker flop of shard 6, a token SRAM of shard 5
     - a picker flop of shard 2, a token SRAM of shard 4
   * - leaves padded by the ECO
     - none
     - 24
     - 48
     - 36
   * - port registers from the mean, SS and FF (sign-off's clocks group)
     - 44.7 and 47.8 ps
     - 44.9 and 43.9 ps (ECO's own reading)
     - 25.4 and 24.2 ps
     - 21.5 and 29.9 ps (ECO's own reading)
   * - forwarded clock ``clk_north``, SS and FF (own check)
     - -1.5 and -11.9 ps
     - not run
     - -71.7 and -55.6 ps, a miss (see below)
     - -36.7 and -31.2 ps

On top-19 and top-20 the top's own flops lie inside the window of the
shard sinks, and both ends of the skew are shard sinks, so the figure is the shards' own
spread behind their pins plus the spread of the pins. The ECO's own
reading, on the extraction before its route, was 79.9 ps at SS for
top-19 and 79.3 ps for top-20.

Top-19's sign-off run of the timing, clocks and electrical groups
(``--only``) passed all three, with setup +9.7 ps and hold +7.2 ps.

.. code-block:: text

   PASS clock insertion: 581.5 ps (slow corner, rising edge, u_shard5/u_tables.u_token_mem[0].u_sram.u_sram/rclk latest, u_shard6/u_picker.open_turn[206]$_DFF_P_/CLK earliest); limit at most 600 ps
   PASS clock skew: 80.6 ps (slow corner, midway arrivals, u_shard5/u_tables.u_token_mem[0].u_sram.u_sram/rclk latest, u_shard6/u_picker.open_turn[206]$_DFF_P_/CLK earliest); limit at most 100 ps
   port_skew/func/SS/clk_core: 0.025386 ns (at most 0.05555), u_grant_merge.grant_taken[0]$_SDFF_PN0_/CLK at 0.4956, mean 0.521; 0 of 2494 port registers over
   port_skew/func/FF/clk_core: 0.024223 ns (at most 0.05555), u_grant_merge.g_stream[3].u_fifo.entry[416]$_DFFE_PP_/CLK at 0.3676, mean 0.3918; 0 of 2494 port registers over

Forwarded clocks after the leaf pads
------------------------------------

The ECO's leaf pads moved the north request registers later, but not
``clk_north``, whose buffer the clock stage had fed to suit the registers'
estimated arrival. The forwarded-clocks check on top-19 failed:

.. code-block:: text

   FAIL forwarded clock clk_north slow: -71.7 ps, 444.2 ps at clk_north against a mean of 515.9 ps over 85 port registers (511.0 to 519.3 ps); limit 55.6 ps either way
   PASS forwarded clock clk_east slow: +20.5 ps, 542.8 ps at clk_east against a mean of 522.3 ps over 2409 port registers (495.6 to 533.4 ps); limit 55.6 ps either way
   FAIL forwarded clock clk_north fast: -55.6 ps, 317.6 ps at clk_north against a mean of 373.3 ps over 85 port registers (368.2 to 376.5 ps); limit 55.6 ps either way
   PASS forwarded clock clk_east fast: +4.8 ps, 400.2 ps at clk_east against a mean of 395.4 ps over 2409 port registers (367.6 to 402.8 ps); limit 55.6 ps either way

The ECO stage now pads between a forwarded clock's buffer and its port
while the port is more than 30 ps early against its edge's port registers
at either corner, after the leaf and port-register pads. The port nets of
the forwarded clocks may then be laid again, so they no longer count among
the tree's nets whose wires the ECO route must keep. The func step alone,
on top-19's route, read:

.. code-block:: text

   eco: forwarded clk_north, round 0: -65.3 ps (slow) -51.8 ps (fast) against its port registers
   eco: forwarded clk_north, round 3: -9.6 ps (slow) -14.4 ps (fast) against its port registers
   eco: forwarded clk_east, round 0: +19.5 ps (slow) +3.9 ps (fast) against its port registers
   eco: 3 pads after the forwarded clocks' buffers

Top-21 is top-19's placement and tree taken through the ECO stage again
with these pads (three on ``clk_north``), then the threshold and final
stages. The forwarded-clocks check passed:

.. code-block:: text

   PASS forwarded clock clk_north slow: -16.0 ps, 499.9 ps at clk_north against a mean of 515.9 ps over 85 port registers (511.0 to 519.3 ps); limit 55.6 ps either way
   PASS forwarded clock clk_east slow: +20.5 ps, 542.8 ps at clk_east against a mean of 522.3 ps over 2409 port registers (495.6 to 533.4 ps); limit 55.6 ps either way
   PASS forwarded clock clk_north fast: -18.4 ps, 354.9 ps at clk_north against a mean of 373.3 ps over 85 port registers (367.4 to 376.5 ps); limit 55.6 ps either way
   PASS forwarded clock clk_east fast: +4.8 ps, 400.2 ps at clk_east against a mean of 395.4 ps over 2409 port registers (367.7 to 402.8 ps); limit 55.6 ps either way

Its final stage read the same clock arrivals as top-19 (top flops 522.8 to
569.7 ps late at SS, 69.0 ps over both levels by that stage's count),
setup +9.9 ps and hold +7.2 ps. The targets script and sign-off were not
run on top-21, and top-20 was not taken through the ECO stage again, where
``clk_north`` already passed at -36.7 ps. Top-18 to top-21 were not taken
through a full sign-off run, drc and the function checks included, nor
through flat timing; that is release 1.2's ``make release``.
