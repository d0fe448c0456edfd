Layout trial of the repaired RTL
================================

The RTL with the reset repairs (runs record *Repairs of the reset paths and
handshakes*) had not been laid out. We ran ``make signoff`` on a clean
clone of bd941b3, on 8 threads, to find what the repairs need from the
flow and the constraints before the rebuild of both levels. The revised
deficit rule of review row W1 is not in this RTL, so these databases are a
trial and not the rebuild that the sign-off of the repaired design needs.

Flow stops
----------

The shard's flow stopped twice on this RTL at stages that release 1.1 had
passed.

- Global route: the repair after the useful skew stopped with EST-0104
  (inconsistent parasitics state) in three runs. The skew stage measured
  its buffers on placement estimates, and switching the estimate back to
  the global route did not help, nor did deleting removed skew buffers
  through the timer or routing the design again in full. With the skew
  judged on the loaded global-route parasitics, as the ECO stage already
  did, the stage ran through (34a7c8e).
- ECO: the ECO's useful skew made ``clkbuf_skew_0`` and ``clknet_skew_0``
  again beside the global-route stage's, so ``odb::dbNet_create`` returned
  NULL. Release 1.1's ECO had had no skew candidates. Names taken by an
  earlier stage are now skipped (3aec2b6).

Shard
-----

.. list-table::
   :header-rows: 1

   * - stage (slow-corner setup, fast-corner hold)
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - global placement, after repair
     - -117.3
     - -3.1
     - 47,752
   * - global route, after the skew (34 flops) and repair
     - -33.3
     - +10.0
     - 50,185
   * - routed, extracted, before the ECO
     - -23.8
     - +4.9
     - 50,185
   * - final, extracted (flow mode)
     - -1.6
     - +5.5
     - 50,215

The final database has no router marker and no antenna net, and 54.34% of
its core is used (6,615.4 um2 of cells). Its sign-off run failed two
checks, slack and rtl, and passed every other that applies, mutants among
them (93.3% of all and 100% of the control mutants, with survivors 17 and
18 of runs record *CI time*):

.. code-block:: text

   fail setup/func/SS: -0.001599 ns (at least 0), u_picker.flight_index[5][1]$_DFF_P_/QN to u_datapath.s5_deficit_fields[19]$_DFF_P_/D; 1 of 13274 endpoints miss
   fail recovery/shift/SS: -3.5899 ns (at least 0), rst_n to u_access_handshake.u_dst_reset_sync.stage1$_DFF_PN0_/RESETN; 6 of 10 endpoints miss
   fail setup/shift/SS: -3.6381 ns (at least 0), ring_rst_n to sweep_config[42]$_SDFFE_PN0P_/D; 130 of 13274 endpoints miss
   fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously

The shift misses come from the repairs. Every crossing keeps a bound of one
core period in every mode, and the reset pins had the 4 ns input budget of
scan shift. The six recovery endpoints are the reset synchronizers that
each pin clears in the other domain. The 130 setup endpoints are the shard
registers (``quantum``, ``sweep_config``, ``rate_period``,
``parity_sticky`` and ``inject_pending``), which the ``test_mode`` bypass
of ``u_register_reset`` connected to the ring reset pin, 575 ps inside the
shard. 2f906fb gives the reset pins their 600 ps budget in shift too, and
leaves ``u_register_reset`` in use in test mode, so that in shift these
registers are reset from its second stage on the shift clock. cfcc978
marks both reset pins asynchronous in the shard's design description.

The function-mode miss of 1.6 ps is an S4 path of the ECO's result. It is
left for the rebuild, whose RTL changes the shard's S4 with the W1 rule.

The shift crossings after the fix
---------------------------------

The shard flow of 2f906fb ran again to global route (6 threads), and its
shift-mode crossings were timed there in an sta session of our own, with
placement estimates and the shift SDC. The 130 register endpoints and four
of the six synchronizer endpoints met, and
``u_access_handshake.u_dst_reset_sync`` still missed:

.. code-block:: text

   u_access_handshake.u_dst_reset_sync.stage1$_DFF_PN0_/RESETN  1130.83  1559.04  -428.21 (VIOLATED)
   u_register_reset.stage2$_DFF_PN0_/RESETN                     1130.70  1015.53   115.17 (MET)

That synchronizer hangs at the end of the core reset tree, five buffer
levels (750 ps) after the bypass of ``u_core_reset``. In function mode
the same branch starts at the synchronizer's flop under the one-period
bound and had 500 ps to spare, so no repair shortened it. The flow holds
``test_mode`` at 0, so since 58ca69e its SDC bounds that branch from the
synchronizer's output at 200 ps in the flow's own mode. A ``repair_timing``
pass with that bound on the same database took the branch from 701.7 ps to
236.3 ps, and the shift-mode check then found no failing path, with the
synchronizer at +17.3 ps. This was a trial on a copy of the database, and
the rebuild runs the constraint through every stage. The early check of
that placement also showed that the sign-off configuration still gave the
reset pins the 4 ns shift budget, which 85838c9 mends.

Top
---

The top of the trial was built on the shard of shard-r2. At global route
its skew over both levels was 84.4 ps and its worst setup slack +5.6 ps.
The function-mode ECO started from -27.6 ps of setup (12 endpoints) and
-57.5 ps of hold (41 endpoints) on the extracted route and ended at
+5.9 ps and +10.2 ps before its reroute. The scan-shift side had +350.3 ps
of setup and +4.2 ps of hold. The top's sign-off run had not started when
this record was written, so it has no result here.
