Runs
====

Every run below was made on this repository at the commit named, with the
flow in ``flow/`` and 4 threads. Figures come from the run's own reports:
setup slack at the slow corner and hold slack at the fast corner, both with
ideal clocks and estimated parasitics after global placement, and
global-route overflow from a trial route of the placed design. Later stages
give their own figures, as named in the row. The records of the routed
runs are in ``shard_route.rst`` and ``top_route.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells placed
     - area (um2): shard core, top die
   * - shard-1
     - ``asfs_shard``
     - 29583c4
     - global placement
     - -355.8
     - -466.2
     - -9.1
     - 0
     - not routed
     - 47,743
     - 18,087
   * - shard-2
     - ``asfs_shard``
     - 06a2a6d
     - global placement
     - -233.7
     - -149.1
     - -4.7
     - 0
     - not routed
     - 51,139
     - 18,976
   * - shard-3
     - ``asfs_shard``
     - d62b12d
     - global placement (CI run)
     - -300.7
     - -139.7
     - -7.6
     - 0
     - not routed
     - 50,585
     - 18,872
   * - shard-4
     - ``asfs_shard``
     - 8db4eae
     - global placement
     - -160.8
     - -6.2
     - -9.2
     - 0
     - not routed
     - 40,300
     - 16,538
   * - shard-5
     - ``asfs_shard``
     - 7dd95fc
     - global placement
     - -46.8
     - -1.1
     - -9.3
     - 0
     - not routed
     - 47,120
     - 18,724
   * - shard-4 (route)
     - ``asfs_shard``
     - 8db4eae
     - global route; detailed route stopped three times by memory
     - -54.6
     - -0.7
     - 9.9
     - 0
     - not reached
     - 42,199
     - 16,538
   * - shard-5 (route)
     - ``asfs_shard``
     - 7dd95fc
     - routed and extracted (global route: -13.0 ps, 0 overflow)
     - -22.5 (func, extracted)
     - -0.1
     - -0.7
     - 0
     - 1 (short at a config macro pin)
     - 50,015
     - 18,724
   * - shard-6
     - ``asfs_shard``
     - 7dd95fc
     - tree buffers beside their loads, routed, ECO stage, extracted, GDS,
       sign-off run (all but mutants)
     - -11.4 (func, extracted)
     - -0.06
     - 5.8
     - 0
     - 2 (short and spacing at a config macro pin)
     - 49,556
     - 18,724
   * - shard-7
     - ``asfs_shard``
     - ae18f66 (update port flops), flow 48392f1 with flop-naming synthesis
     - placement -105.3, tree -0.5, global route -21.7 / hold -13.7, routed,
       ECO stage, extracted, GDS, full sign-off run (constraints of f8abb16)
     - -22.2 (func, extracted)
     - -0.03
     - -17.5 (func)
     - 0
     - 0 router markers
     - 50,129
     - 18,599
   * - shard-8
     - ``asfs_shard``
     - ae18f66, flow 823fc45 through the route, ECO of 30e80e3, vt and final of bbdd287
     - GDS and sign-off (24 passed; routing, lvs fail, slack, electrical open)
     - -41.9 (extracted, func)
     - -0.1
     - 3.9
     - 0
     - 0 after the route, 2 after the ECO route
     - 49,405
     - 18,599
   * - shard-9
     - ``asfs_shard``
     - ae18f66, flow 1e13d74
     - GDS and sign-off: SIGNOFF PASS (28 passed)
     - +6.3 (extracted, func)
     - 0
     - 5.0
     - 0
     - 0 after the route and after the ECO route
     - 49,377
     - 18,599
   * - top-1
     - ``brocket_asfs``
     - 29583c4, shard stand-in
     - global placement
     - -330
     - not kept
     - not kept
     - not kept
     - not routed
     - about 17,400
     - 154,540
   * - top-2
     - ``brocket_asfs``
     - 60c24d7, shard stand-in
     - global placement
     - -2.65
     - -0.004
     - -148 (shard stand-in)
     - 0
     - not routed
     - about 17,400
     - 154,540
   * - top-3
     - ``brocket_asfs``
     - 06a2a6d, shard views of shard-2
     - global placement
     - -100.4
     - not kept
     - -21.8
     - 0
     - not routed
     - about 17,400
     - 234,200
   * - top-4
     - ``brocket_asfs``
     - 0d3f939, shard views of shard-5 after its clock tree
     - global placement
     - 26.7
     - 0
     - -21.4 (ideal clocks)
     - 0
     - not routed
     - 17,396 after synthesis
     - 231,438
   * - top-5
     - ``brocket_asfs``
     - 8db4eae, shard views of shard-4 after its clock tree
     - routed, extracted, GDS (shard cells empty), full sign-off run
     - -28.0 (func, extracted)
     - -0.2
     - -8.8 (func), -81.8 (shift)
     - 0
     - 0 router markers
     - 20,052
     - 209,896
   * - top-6
     - ``brocket_asfs``
     - 7dd95fc, views of the shard-5 route
     - new core tree, shift hold repair, bump-fed grid with VDDA, routed,
       extracted, GDS with the shard's GDS, full sign-off run
     - -64.7 (func, extracted)
     - -0.33
     - -44.4 (func), -17.3 (shift)
     - 0
     - 0 router markers
     - 20,668
     - 231,438
   * - top-6 trial
     - ``brocket_asfs``
     - 7dd95fc, flow b5951b1 on the top-6 grid, views of the shard-5 route
     - placement to GDS, sign-off of slack, clocks, electrical, lvs, levels
       (``build/top9/run``)
     - -32.2 (func, extracted)
     - not kept
     - -54.2 (func, no repair after extraction)
     - 0
     - 0 router markers
     - not kept
     - 231,438
   * - top-7
     - ``brocket_asfs``
     - ae18f66, flow d914c99, views of shard-7
     - detailed route (45 M5 markers at the north row's edge), ECO stage
       running at this commit (``build/top7/NOTES.md``)
     - not yet extracted
     -
     -
     - 0
     - 45 router markers
     -
     - 231,438

   * - top-8 trial
     - ``brocket_asfs``
     - ae18f66, flow 03760ce, first views of shard-8
     - detailed route with no marker, ECO stopped on a moved tree net; stopped
     - -99.2 (extracted, before the ECO)
     - not kept
     - -45.8
     - 0
     - 0 router markers
     - not kept
     - 230,399
   * - top-9
     - ``brocket_asfs``
     - ae18f66, flow bbdd287 to the route, 03760ce from the ECO, shard-8 views and GDS
     - GDS and sign-off (22 passed; levels fails; electrical open; drc passes on its own)
     - +6.3 (extracted, func)
     - 0
     - 10.5
     - 0
     - 0 router markers
     - 22,139
     - 230,399
   * - top-10
     - ``brocket_asfs``
     - ae18f66, flow e5a1007, shard-9 views and GDS
     - GDS; sign-off in three runs with ``--only``: 28 passed, drc and mutants pass on their own
     - +6.3 (extracted, func)
     - 0
     - 10.0
     - 0
     - 0 router markers
     - 21,693
     - 230,399
   * - top-11
     - ``brocket_asfs``
     - ae18f66, flow e5ebd4e (hold view), shard-9 views and GDS, 6 threads
     - GDS; flat timing passes (setup +6.3 ps, hold +5.0 ps), targets 14 of 14,
       forwarded clocks pass; no sign-off run (runs/hold_view.rst)
     - +5.1 (extracted, func)
     - 0
     - 9.9
     - 0
     - 0 router markers
     - 22,641
     - 230,399
   * - top-12 (release run)
     - ``brocket_asfs``
     - ae18f66, flow e5ebd4e, clean checkout, shard of the same run (equal to shard-9), 8 threads
     - GDS; SIGNOFF PASS with ``--record`` (28 passed) and with ``--release``
       (29 passed); own checks pass (runs/release.rst)
     - +6.3 (extracted, func)
     - 0
     - 10.1
     - 0
     - 0 router markers
     - 21,621
     - 230,398
   * - top-13
     - ``brocket_asfs``
     - ae18f66, flow e5ebd4e (make signoff of 8c63b55), clean checkout, shard
       of the same run (equal to shard-9), 8 threads
     - GDS; databases equal to top-11's; sign-off fails slew at
       ``u_shard7/ring_in_data[7]`` (92.4 ps) and one port register's
       clock (56.1 ps) (runs/top_repeat.rst)
     - +5.1 (extracted, func)
     - 0
     - 9.9
     - 0
     - 0 router markers
     - 22,641
     - 230,398
   * - top-14
     - ``brocket_asfs``
     - ae18f66, flow of this record's commit with the placement unpinned
       (OpenMP default), second machine, shard equal to shard-9, 8 threads
     - GDS; sign-off without the function checks and drc: slew and port
       registers met, 21 passed (runs/top_repeat.rst)
     - +10.0 (extracted, func)
     - 0
     - 7.9
     - 0
     - 0 router markers
     - 21,788
     - 230,398
   * - top-15
     - ``brocket_asfs``
     - ae18f66, flow with the placement on one OpenMP thread (top-13's
       placement) and the ECO's shard-input buffers and port-register
       pads, second machine, shard equal to shard-9, 8 threads
     - GDS; sign-off without the function checks and drc: slew and port
       registers met (runs/top_repeat.rst)
     - +5.8 (extracted, func)
     - 0
     - 9.8
     - 0
     - 0 router markers
     - 22,677
     - 230,398
   * - top-16
     - ``brocket_asfs``
     - ae18f66, flow e6a05ab (``make signoff``), clean checkout, shard of
       the same run (equal to shard-9), 8 threads
     - GDS; databases equal to top-15's; SIGNOFF PASS with ``--record``
       (28 passed) and with ``--release`` (29 passed); own checks pass;
       release 1.1 (runs/signoff_e6a05ab.rst, runs/release.rst)
     - +10.5 (extracted, func)
     - 0
     - 7.4 (shift), 9.8 (func)
     - 0
     - 0 router markers
     - 22,677
     - 230,398
   * - top-17
     - ``brocket_asfs``
     - ae18f66, flow e6a05ab (``make signoff`` of 6d91e73), clean
       checkout, second machine, shard of the same run (equal to shard-9),
       8 threads
     - GDS; SIGNOFF PASS with ``--record`` (29 passed); own checks fail
       clock skew, 119.0 ps against 100 ps (runs/skew_rebuild.rst)
     - +11.0 (extracted, func)
     - 0
     - 7.9 (shift)
     - 0
     - not recorded
     - 21,790
     - 230,398
   * - top-18
     - ``brocket_asfs``
     - ae18f66, flow 0ecbbce (clock stage on midway arrivals, leaf pads in
       the clock and ECO stages), one-thread placement (top-13's), third
       machine, shard equal to shard-9, 8 threads
     - final database; targets met, skew 92.3 ps, insertion 592.6 ps
       (runs/skew_rebuild.rst)
     - +8.7 (extracted, func)
     - 0
     - 9.5 (shift)
     - 0
     - 0 router markers
     - 21,711
     - 230,398
   * - top-19
     - ``brocket_asfs``
     - ae18f66, flow of runs/skew_rebuild.rst (10 ps aim, ECO leaf bound
       75 ps), one-thread placement, shard equal to shard-9, 6 threads
     - final database; targets met, skew 80.6 ps, insertion 581.5 ps;
       sign-off timing, clocks and electrical pass; forwarded clock
       ``clk_north`` -71.7 ps against 55.6 ps
     - +9.7 (sign-off, func)
     - 0
     - 7.2 (sign-off)
     - 0
     - 0 router markers
     - 21,998
     - 230,398
   * - top-20
     - ``brocket_asfs``
     - as top-19, on the placement of eight session threads (residual
       0.00082893), 4 threads
     - final database; targets met, skew 79.6 ps, insertion 573.0 ps; forwarded clocks within the bar (clk_north -36.7 ps at SS)
     - +10.9 (extracted, func)
     - 0
     - 6.7
     - 0
     - 0 router markers
     - 21,797
     - 230,398
   * - top-21
     - ``brocket_asfs``
     - as top-19, with the forwarded-clock pads of 9a0abab in the ECO
       stage, 6 threads
     - final database; forwarded clocks within the bar (``clk_north``
       -16.0 ps at SS); targets and sign-off not run
     - +9.9 (extracted, func)
     - 0
     - 7.2
     - 0
     - 0 router markers
     - not recorded
     - 230,398
   * - shard-r1
     - ``asfs_shard``
     - 64f78d5 (reset repairs)
     - global placement, 4 threads
     - -34.8
     - not recorded
     - -0.1
     - not recorded
     - not routed
     - not recorded
     - not recorded
   * - shard-w1a
     - ``asfs_shard``
     - revised rule of W1, first form (d19436a, not in ``rtl/``)
     - global placement, 4 threads
     - -293.8
     - -122.6
     - -0.2
     - 0
     - not routed
     - 87,096
     - 24,203 (155.6 x 155.5 um core)
   * - shard-w1b
     - ``asfs_shard``
     - revised rule of W1, state update from its own flop copies
       (af7d207, not in ``rtl/``)
     - global placement, 2 threads
     - -340.4
     - -108.3
     - -0.2
     - 0
     - not routed
     - 83,274
     - 24,203 (155.6 x 155.5 um core)
   * - shard-w1c
     - ``asfs_shard``
     - revised rule of W1 with the resume start (the patches of
       ``eco/w1/`` on bd941b3, not in ``rtl/``)
     - global placement, 4 threads
     - -225.8
     - -83.2
     - -8.0
     - not recorded
     - not routed
     - 89,634
     - 25,385 (159.4 x 159.3 um core)
   * - shard-r2
     - ``asfs_shard``
     - bd941b3 (reset repairs), with the flow of 34a7c8e and 3aec2b6
     - final database and sign-off run, 8 threads
       (``make signoff`` of a clean clone)
     - -1.6 (extracted, func; -117.3 at global placement)
     - -0.0016
     - 5.5
     - 0
     - 0 router markers
     - 50,215
     - 18,525 (136.1 x 136.1 um core)
   * - shard-w1x
     - ``asfs_shard``
     - d2efc53 (W1 rule in ``rtl/``)
     - global placement, 4 threads
     - -173.5
     - -53.9
     - -10.0
     - 0 (trial route)
     - not routed
     - 76,112
     - 23,843 (154.4 x 154.4 um core)
   * - shard-w1x67
     - ``asfs_shard``
     - d2efc53, with ``CORE_UTILIZATION`` 67
     - global placement, 4 threads
     - -85.0
     - -12.7
     - -11.0
     - 0 (trial route)
     - not routed
     - 73,709
     - 18,459 (135.9 x 135.8 um core)
   * - shard-w1r
     - ``asfs_shard``
     - 8fadb2f (``make signoff``, 8 threads)
     - global route stopped (GRT-0116), clock tree before it at -0.3
       setup and +9.9 hold
     - -79.1
     - not recorded
     - -10.9
     - 190 at a 0.25 adjustment, 15 at 0.20
     - not routed
     - 76,112
     - 18,687 (136.8 x 136.6 um core)
   * - shard-w1b
     - ``asfs_shard``
     - 8fadb2f, flow f24d46d (pin-channel blockages), 8 threads
     - detailed route; the ECO's repair reported +10.0 setup on its
       estimates, and the stage stopped in its incremental global route
       (GRT-0232) before the reroute. Global route -83.3 setup and
       +9.4 hold after its repairs, extracted before the ECO -135.4 setup
       (TNS -17.3 ns) and +3.0 hold
     - -79.8
     - -13.95
     - -10.9
     - 0 in the global-route stage, after 14 extra iterations
     - 0 markers, 0 antenna violations after the detailed route
     - 79,149 after the global-route stage
     - 18,687 (136.8 x 136.6 um core)

   * - shard-w1c
     - ``asfs_shard``
     - 8fadb2f, flow f24d46d, 8 threads, new machine
     - detailed route, 37 passes in 3 h 27 min, as shard-w1b's; every
       stage through the global route repeated shard-w1b's figures
     - -79.8
     - -13.95
     - -10.9
     - 0 in the global-route stage
     - 0 markers, 0 antenna violations after the detailed route
     - 79,149 after the global-route stage
     - 18,687 (136.8 x 136.6 um core)
   * - top-w1t
     - ``brocket_asfs``
     - 8fadb2f, on shard-w1c's global-route views, 4 threads
     - global route; the second repair round stopped with GRT-0229.
       Clock tree skew 146.5 over both levels (SS); global route -28.9
       setup and +9.7 hold after the first round
     - -157.7 (global route, before repair)
     - -1.99
     - -55.7 (global route, before repair)
     - 0 in the first global route
     - not routed
     - not recorded
     - not recorded

The records of cause and fix are in ``placement.rst``, and for shard-r2 in
``repaired_layout.rst``, and for the W1 rule in ``w1_layout.rst``.
