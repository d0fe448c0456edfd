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
