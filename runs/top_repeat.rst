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
