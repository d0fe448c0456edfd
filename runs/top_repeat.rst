Top placement repeatability (top-13)
====================================

We ran ``make signoff`` on a clean clone of 8c63b55, whose build inputs are
those of the release (e5ebd4e), to show that one uninterrupted run repeats
the release figures. It ran at the pinned 8 threads from 15:35, with the
release top's ``--release`` run taking 3 cores beside it.

The shard repeated exactly. Its GDS was written at 17:17, every final
report of its flow equals the release run's, its three Liberty views have
the same SHA-256, and its sign-off run gave
``SIGNOFF PASS asfs_shard: 27 passed``.

The top did not repeat. Its placement log equals the release run's up to
the second global placement, and parts at the first line of the
conjugate-gradient initial placement:

.. code-block:: text

   release (top-12)  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00079890 HPWL: 579581234
   this run (top-13) [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00081732 HPWL: 579581234

From there on the two tops are different designs. Top-13 has 22,641 cells
against 21,621, and its final stage reads the top flops from 503.6 to
587.5 ps at SS (top-12: 465.3 to 545.2 ps). Its databases from the clock
tree to ``6_final.odb`` and its netlist have the same SHA-256 as those of
top-11, which was built on the same shard views at 6 threads. The stages
after placement therefore repeat, at 6 and at 8 threads.

Cause
-----

We ran the top's placement stage again from the same ``3_pdn.odb`` in
scratch folders, with the committed ``place.tcl``:

.. list-table::
   :header-rows: 1

   * - threads
     - runs
     - residual at iteration 1
   * - 8
     - release top-12; two runs side by side
     - 0.00079890
   * - 8
     - top-13
     - 0.00081732
   * - 6
     - top-11
     - 0.00081732
   * - 6
     - two runs side by side
     - 0.00073644
   * - 4, 5
     - one each
     - 0.00079890
   * - 7
     - one
     - 0.00082881
   * - 8, with ``set_thread_count 1`` in the script
     - one
     - 0.00073644
   * - 1
     - two
     - 0.00081732, and ``4_place.odb`` equal to top-13's

So the multithreaded initial placement gives one of several results for
one input, whatever the thread count, and ``set_thread_count`` inside the
session does not reach it. On one thread the stage took 6 min 23 s and
gave the same database twice. The shard's placement gave the same
``4_place.odb`` on one thread as on eight in the release run and in this
one, so the shard is left as it is.

Fix
---

The top's placement stage now runs on one thread (``flow/top/top.mk``). A
``make signoff`` from this commit builds top-13: its placement equals the
one-thread runs above, and the later stages repeat as shown by top-11.

Top-13 at sign-off
------------------

The top's sign-off run of this ``make signoff`` (``--record``, 3 jobs)
fails two items that top-12 met. They stand in ``signoff/pending``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 556 s
           fail slew/func/SS: 1 pins over; worst u_shard7/ring_in_data[7] 0.09242 ns (at most 0.08)
           fail slew/shift/SS: 1 pins over; worst u_shard7/ring_in_data[7] 0.09242 ns (at most 0.08)
   FAIL  clocks       18 of 19 items passed, 1245 s
           fail port_skew/func/SS/clk_core: 0.056086 ns (at most 0.05555), u_grant_merge.grant_taken[0]$_SDFF_PN0_/CLK at 0.4726, mean 0.5287; 1 of 2494 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - top-12 (release, v1.0)
     - top-13 (this run)
   * - worst slew at SS, func
     - 22.6 ps at ``u_shard2/ring_clk`` (limit 30 ps there)
     - 92.4 ps at ``u_shard7/ring_in_data[7]`` (limit 80 ps)
   * - worst port register from the mean, SS
     - 53.3 ps
     - 56.1 ps at ``u_grant_merge.grant_taken[0]`` (limit 55.6 ps)
   * - clock insertion and skew (targets script)
     - 545.2 ps, 92.4 ps
     - 587.5 ps, 96.3 ps (as top-11, runs/hold_view.rst)
   * - flat timing, setup / hold
     - +6.3 / +5.0 ps
     - +6.3 / +5.0 ps (as top-11)

The other checks of that run that had ended when this record was written
passed, among them slack, lvs, ir, power, crossings, gatesim, coverage and
routing. Its drc and mutants were still running, and the own checks of the
run come after them.

Both misses are small and lie in the top's own repair and clock stages.
The flow saw the slew miss: its vt stage read 104.5 ps at
``u_shard7/ring_in_data[7]`` (and 82.9 ps at ``u_shard4``'s) on the
extracted ECO database, swapped the drivers to a faster threshold, and its
final stage still reports 92.4 ps as violated. Threshold swaps alone do not
close that net, and the ECO stage needs a buffer or a larger driver there.
The grant port register ``grant_taken[0]`` comes 0.5 ps past the bar, and
the clock stage's padding of the port registers is the place to fix it.
They are the next work. Until
they are closed on top-13, the signed-off design is release 1.0 (top-12),
and a ``make signoff`` of this commit is not signed off.

A second machine: OpenMP in the placer (top-14, top-15)
--------------------------------------------------------

The next ``make signoff`` ran on another machine of the same kind. Its
shard came out as shard-9 again: every figure of its final report is the
same (setup +6.3 ps, hold +5.0 ps, 49,377 cells, 53.86%), and its sign-off
run gave ``SIGNOFF PASS asfs_shard: 28 passed``. The top's placement, on
one thread as the fix above set it, did not repeat:

.. code-block:: text

   first machine, one thread (top-13)   Iter: 1 conjugate gradient residual: 0.00081732
   this machine, one thread (top-14)    Iter: 1 conjugate gradient residual: 0.00075283
   this machine, one thread, again      Iter: 1 conjugate gradient residual: 0.00078227
   this machine, OMP_NUM_THREADS=1, x2  Iter: 1 conjugate gradient residual: 0.00081732

``openroad`` links ``libgomp``, and the initial placement's solver runs in
OpenMP regions, which take OpenMP's default of every core rather than the
session's thread count; their sums then follow the load beside them. With
``OMP_NUM_THREADS=1`` two runs side by side gave the same ``4_place.odb``,
and it has the SHA-256 of top-13's from the first machine (381b60ee...).
So top-13 is the placement of one true thread, and the fix above held on
the first machine for a reason we did not find. The placement stage now
runs with ``OMP_NUM_THREADS=1`` as well (``flow/top/top.mk``).

Top-14 is the top that this machine built on the unpinned placement
(residual 0.00075283), kept as a further sample of the same flow. A
sign-off run of every group but the function checks and drc (drc was
stopped when its placement was set aside) read setup +10.0 ps (func, SS)
and hold +7.9 ps (shift, FF), and passed both items that top-13 missed: no
slew over a limit, and every port register within the bar. The two pending
rows then failed only because nothing failed under them.

Port registers on three tops
----------------------------

Sign-off measures each port register's midway clock arrival at SS against
the mean of all the core clock's registers, and allows 55.6 ps. The three
tops of one flow came to 53.3 ps (top-12), 56.1 ps early (top-13) and, on
top-14's route extraction, -24.2 to +53.2 ps, the latest being the reset
synchronizers of the west strip. The margin is thin on every one of them
because the clock stage balances its regions on estimates, and on top-14
the estimates missed the extraction by up to 70 ps between regions. Mean
arrivals at SS, each against the east strip's first band (east_0):

.. list-table::
   :header-rows: 1

   * - region
     - placement estimate (late)
     - global-route estimate (late)
     - route extraction (midway)
   * - middle_0
     - +82.3
     - +12.5
     - +84.7
   * - west
     - +72.4
     - +1.7
     - +75.2
   * - middle_3
     - +42.0
     - +10.3
     - +42.2
   * - east_3
     - +32.2
     - +28.3
     - +21.8
   * - north_1
     - +94.7
     - +53.3
     - +50.6

The clock stage corrects the placement estimate by the global route's
shift, which on top-14 moved the east bands about 125 ps later against
the other regions; once routed with its guides lifted to M6 and M7, the east feed is
as fast as the placement estimate says. The north feed goes the other way.
The estimates are left as they are in this run; what closes the margin on
each build is the ECO stage below, which reads the extraction.

ECO stage: shard inputs and port registers
------------------------------------------

Both misses of top-13 now have a step in the ECO stage
(``flow/top/eco.tcl``), ahead of its repair on the route's extraction:

- A shard data input whose extracted edge at SS passes 85% of the view's
  80 ps bound gets a buffer beside its pin, outside the shard, so that the
  long wire ends in a cell input (bound 320 ps) and the pin gets a short
  stub. The repair alone splits such a net but sizes its new parts without
  their wires. Pins with less than 30 ps of setup slack are left to the
  repair. On top-14's route, with the share lowered to 60% in a scratch run
  to exercise it, the step put 69 buffers at ring, update and time-base
  inputs, and the ECO's slack stayed at +8.8 ps setup and +10.1 ps hold.
- A port register more than 45 ps early against the mean of all registers
  gets a pad buffer ahead of its clock pin, up to three. On top-14's route,
  with the bound lowered to 23 ps in a scratch run, three rounds put 576
  pads; each padded register left the early side, while the mean rose
  2.4 ps.

Top-15: the pinned placement with the new ECO stage
---------------------------------------------------

Top-15 is the top of the pinned placement (top-13's ``4_place.odb``,
bit for bit) built on this machine's shard through the flow of this
commit. Its route's extraction read the same mean arrival of all core
registers as top-13's sign-off run, 528.7 ps, with port registers from
-56.3 ps (``u_grant_merge.grant_taken[0]``) to +21.8 ps. The ECO stage
then:

.. code-block:: text

   eco: u_shard4/ring_in_data[7] at 80.6 ps, setup slack 9394.737305 ps: shard_input_buffer_1 beside it
   eco: u_shard7/ring_in_data[7] at 73.7 ps, setup slack 9428.188477 ps: shard_input_buffer_2 beside it
   eco: 2 buffers at shard inputs
   eco: port registers, round 0: 2502, -56.3 to +21.8 ps at SS from the mean of all registers, 528.7 ps
   eco: port registers, round 1: 2502, -45.3 to +21.6 ps at SS from the mean of all registers, 528.9 ps
   eco: port registers, round 2: 2502, -44.9 to +21.6 ps at SS from the mean of all registers, 528.9 ps
   eco: 35 pads ahead of early port registers

The two buffered pins are the two that top-13's flow had reported (82.9
and 104.5 ps after its ECO route). After the ECO route (0 router markers,
none of the 176 clock nets above the leaves moved) the threshold stage
found no slew to mend, and the final stage read setup +5.8 ps (func, SS)
and hold +9.8 ps (func, FF), 22,677 cells, the top's flops at 503.3 to
587.0 ps (late, SS) and 87.3 ps of skew over both levels.

Its sign-off run of every group but the function checks, drc and the
goals (``--only``, 10 cores) passed each group it ran; electrical and
clocks listed only the two pending rows, under which nothing failed, and
the rows were removed. The project's own target scripts on top-15 and the
shard of the same build:

.. code-block:: text

   PASS clock insertion: 587.0 ps (slow corner, rising edge, ...); limit at most 600 ps
   PASS clock skew: 96.1 ps (slow corner, midway arrivals, ...); limit at most 100 ps
   PASS pll hold fast: 11 pins, worst slack 28.5 ps at u_pll/enable, parasitics extracted, clocks propagated; limit 60 ps hold to clk_ref met, 11 pins
   PASS forwarded clock clk_north slow: -1.5 ps ... limit 55.6 ps either way
   PASS forwarded clock clk_east slow: +22.5 ps ... limit 55.6 ps either way
   PASS targets: 14 targets met
   PASS forwarded clocks: 4 of 4 within the port-register bar
   PASS flat timing: setup WNS 6.3 ps, hold WNS 5.0 ps over slow and fast, func and shift

A second run of the clocks and electrical groups alone, with the rows
removed, passed both:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 112 s
   PASS  clocks       19 of 19 items passed, 189 s
   port_skew/func/SS/clk_core: 0.044742 ns (at most 0.05555), u_dispatch.credit[10]$_SDFF_PN0_/CLK at 0.4838, mean 0.5285; 0 of 2494 port registers over
   port_skew/func/FF/clk_core: 0.047784 ns (at most 0.05555), u_dispatch.credit[0]$_SDFF_PN0_/CLK at 0.352, mean 0.3997; 0 of 2494 port registers over
   slew/func/SS: 0 pins over; worst u_shard2/ring_clk 0.02269 ns (at most 0.03)

The worst port registers are now the request registers of the north strip,
44.7 ps early at SS and 47.8 ps at FF. The ECO's pad step reads SS only,
and FF is the thinner corner here: it should read every corner. Insertion
and skew are as thin as on top-13 (587.5 and 96.3 ps). drc, the
function checks and the record check did not run on top-15 here. The
``make signoff`` of e6a05ab from a clean checkout then rebuilt top-15
database for database (top-16) and passed every group, drc included
(runs/signoff_e6a05ab.rst).

.. figure:: brocket_asfs_top15.png

   Top-15 as routed (``make top-picture PICTURE_STAGE=6_final``): the
   shards (blue), the PLL and its keep-out in the southwest corner, the
   top's cells (red) and its core clock tree (green).
