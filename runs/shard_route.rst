Shard back end, placement to GDS
================================

The shard (run shard-4, RTL 8db4eae, A = 384) was taken from synthesis
toward GDS in ``build/shard_be`` with 4 threads, through the flow's own
stages: clock trees (``cts.tcl``), global route with repair (``grt.tcl``),
fill and detailed route (``route.tcl``), and the final database with
extracted timing (``final.tcl``, ``measure.tcl``). The run stopped in the
detailed route, so the last two stages have not run. Slack in the flow stages is read
in the flow's own mode, which has the functional clocks and leaves
``scan_en`` and ``test_mode`` free, so the scan-enable fan-out is timed
against 600 ps as well.

Placement
---------

Placement read the figures below, with the worst paths in the S1 picker
into the SRAM read addresses. The third RTL attempt (commit 7dd95fc,
runs/placement.rst) later took those paths out of S1; this run keeps the
netlist of 8db4eae.

::

   setup_wns_slow_ps -160.8
   setup_tns_slow_ps -6168.6
   hold_wns_fast_ps -9.2
   cells 40300

The electrical report also showed two flop inputs with a slew of 3.4 ns.
Both sit on one tie-low net that synthesis left with a single ``TIELOx1``
for over 150 loads, most of them SRAM write-data bits spread across the
macros. No stage up to placement splits tie nets, so the clock-tree stage
now starts with ``repair_tie_fanout`` for both tie cells (114 tie-low and
320 tie-high cells were added). The proper place for it is the floorplan
stage, as in the stock flow.

Clock tree
----------

Both trees are built from SLVT buffers (``BUFx12f``, ``BUFx16f``, root
``BUFx24``) with clock wires estimated on M5. The 16 SRAM clock pins are
taken off the net before the tree and hung on the register tree after it,
each macro on its own copy of the nearest flop leaf buffer, fed from the
same net. Timing is then repaired at both corners, with the SDC read again
so that the port budgets count from the built tree.

In the first run the copy stood at the macro's clock pin, which lengthened
its feed net, and flop skew at global route was 58.6 ps against 22.1 ps
after the tree. With the copy beside the leaf it copies, it was 50.5 ps.
The rest comes from a detour round a macro (below).

Global route
------------

Signals route on M2 to M5 and clocks on M4 and M5, with a 0.25 adjustment
on every layer. There is no overflow, and M2 is the busiest layer:

::

   M2   367413   190344   51.81%   0 / 0 / 0
   M3   491873   235796   47.94%   0 / 0 / 0
   M4   378003   162210   42.91%   0 / 0 / 0
   M5   363273    53603   14.76%   0 / 0 / 0

Setup read -157 ps on the route's parasitics before repair and -54.6 ps
after it, again on the S1 path into ``u_config_mem[1]``. Flop skew rose
from 20 ps after the tree to 50 ps. The late leaves are behind
``clkbuf_5_10__f_clk``, which the tree builder placed west of
``u_config_mem[1]`` while all but one of its leaves lie east of it. The
macro blocks M1 to M4, so the net goes round its north end, and the leaf
inputs see 117 ps of slew and 35 ps of wire delay.

The remaining setup misses at global route are the S1 paths into the SRAM
addresses (-54.6 ps), the S3 refill sum into ``s4_refilled`` (-20.5 ps) and
the scan-enable fan-out into the ring-clocked flops in the flow's own mode
(-15.7 ps, against a 1,111 ps crossing bound). Hold is met with 9.9 ps at
the fast corner. check_antennas finds nothing, since the kit's LEF has no
antenna rules.

Detailed route
--------------

Fill goes in before the detailed route (60,080 filler and decap cells),
because decaps added after it can break the spacing to routed wires. The
router takes its layers from ``set_routing_layers``, which this OpenROAD
requires in place of ``-bottom_routing_layer``.

The detailed route did not finish. Its first iteration left 18,912
markers, most of them M2 end-of-line keep-outs (7,770), and the second
3,655; the router held 15 to 16 GB throughout. Three runs were stopped
from outside: by SIGTERM during the second iteration, then twice by
SIGKILL, the last in the third iteration at midnight, when the machine's
free memory fell to 210 MB under other jobs (two Yosys proofs of 7 GB each
and a Verilator build of 15 GB). ``build/shard_be/memory_watch.log`` has
the machine's memory once a minute during the third run.

What ran, and what did not
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ps)
     - setup TNS slow (ps)
     - hold WNS fast (ps)
     - overflow
     - cells
     - runtime
   * - placement
     - -160.8
     - -6,168.6
     - -9.2
     - 0 (trial route)
     - 40,300
     - 9 min with synthesis
   * - clock tree and repair (placement estimate)
     - -0.3
     - -0.3
     - 10.0
     -
     - 41,880
     - 6.5 min
   * - global route and repair
     - -54.6
     - -721.1
     - 9.9
     - 0
     - 42,199
     - 14.5 min
   * - detailed route
     - not reached
     - not reached
     - not reached
     -
     -
     - stopped three times

Clock insertion of ``clk_core`` at the slow corner, from the clock pin
with the port's driving cell, and its skew:

.. list-table::
   :header-rows: 1

   * - stage
     - flops mean / max (ps)
     - flop skew (ps)
     - SRAMs mean / max (ps)
     - skew over both (ps)
   * - clock tree
     - 182.0 / 195.7
     - 20.2
     - 200.5 / 219.0
     - 43.6
   * - global route
     - 190.1 / 231.7
     - 50.5
     - 212.1 / 255.5
     - 74.4

The shard's share is 230 ps of insertion and 50 ps of skew, so both are
over at global route, by the detour above. Nothing after the detailed
route ran: the final database, the extracted timing of both modes, the
views from the routed database, the GDS and the full sign-off run. The
early sign-off check was run on the global-route database instead.

Routed shard of the third attempt (shard-5 route)
--------------------------------------------------

The netlist of commit 7dd95fc was then taken through the same stages in
``build/shard`` with 4 threads, this time with the machine's memory free
enough for the router (peak 21.6 GB, 64 minutes). The tree and repair read
-0.1 ps setup and 9.6 ps hold, global route -13.0 ps with no overflow, and
the detailed route converged from 18,839 markers after the first iteration
to one:

::

   [INFO DRT-0199]   Number of violations = 1.
   violation type: Short
     srcs: net:u_tables.u_config_mem[1].u_sram.read_data[39] inst:u_tables.u_config_mem[1].u_sram.u_sram
     bbox = (108.2770, 13.5840) - (108.3040, 13.6080) on Layer M4

The short is at an M4 data pin of config macro 1, where the router reached
the pin across the macro's own pin shape. Extracted timing (OpenRCX with
the platform rules, one session for each mode and corner):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func, slow
     - -22.5
     - -129.6
     - 14.2
   * - func, fast
     - 231.3
     - 0
     - -0.7
   * - shift, slow
     - 535.3
     - 0
     - 14.2
   * - shift, fast
     - 782.5
     - 0
     - -0.7

Clock insertion of ``clk_core`` at the slow corner is 165 to 255 ps, with
90.3 ps of skew over flops and SRAMs (77.0 ps over flops alone), so the
shard is still over its 50 ps skew share, and the late leaves are again
those behind the config macro. The routed shard holds 50,015 cells at
53.8% utilization of its core (macros counted), 13.4% of them SLVT, with no
antenna violation (the kit's LEF has no antenna rules). Not run on this
database yet: the GDS, the views from the routed database, the top built on
them, and the full sign-off run. The last setup and hold misses and the
short are the work of a scripted ECO stage on this database.

First sign-off run of the routed shard (shard-5 route)
-------------------------------------------------------

The GDS of that database was streamed (``make shard-gds``) and the full
``signoff run`` made on it, in both modes, with 4 threads (``make
shard-signoff``, out folder ``build/shard/signoff_r5``, commit c6ae0ce).
It ended ``SIGNOFF FAIL asfs_shard (not signed off): 18 passed``. The
failing and open checks, by class:

.. list-table::
   :header-rows: 1

   * - class
     - check and figure
     - cause
   * - timing
     - slack: setup -22.5 ps (func, SS), hold -0.7 ps (FF, both modes);
       clocks: port registers up to 67.9 ps from their mean (limit 55.6),
       one clock pin at 79.0 ps of slew at TT (limit 60); electrical: 68
       pins over the 320 ps slew limit at SS
     - no repair after extraction; the late leaves behind the config
       macros; long routed nets that the placement estimate had met
   * - layout
     - routing: the short at config macro 1
     - as above
   * - logic
     - rtl: 4,416 of 6,238 registers' next states differ from the RTL, and
       297 RTL and 162 netlist registers have no partner; structure:
       ``gnt_aggregate[9]`` constant and ``test_mode`` unread, not listed;
       crossings: 148 crossings without an entry
     - register pairing, below; configuration entries not yet written
   * - function
     - gatesim: every test fails from the all-ones start at cycle 3
       ("grant taken while the core is in reset or sweeping"); mutants 23
       of 30
     - the bench judged transfers in the three edges before the power-up
       reset reaches the ports, which the interface's Resets section calls
       void; survivors as in runs/function.rst
   * - record
     - no row in ``runs/signoff.csv``
     - no run with ``--record`` yet

Passed: lock, design, placement, size, lvs, equiv, grid, power, ir (0.50%
against 0.5%), parasitics, corners, bench, coverage, macros, constrained,
exceptions, sdc and drc. The structure and crossings entries and the bench
fix came next (commit a5855db): with them structure, crossings and gatesim
pass on these netlists (runs with ``--only`` in their own folders).

The rtl check pairs registers of the RTL and the netlist by name. The
unpaired ones are the picker's two-dimensional arrays (``early_l_high[1]``
and ``[2]``, ``flight_index``, ``flight_aggregate``), whose element 0 pairs
and the rest do not although both sides print the same names, the replica
flops of ``asfs_replica_flop`` (``outcome_copy[*].bit_copy[*].u_flop.q``)
against the RTL's ``copy_*`` registers, and a few registers that the RTL
side names without their module (``inject``, ``decide_rounds``). The
registers that differ sit behind these. The equiv check (final netlist
against the synthesized one) passes, and the bench passes on the netlist,
so we read this as a pairing failure, not a logic difference, but that is
not proved. The flow's synthesis renames registers after their wires but
does not split multi-bit registers first, which sign-off's help names as
the way to keep flop names. A synthesis script of our own that does so,
and a new run of the shard from synthesis, are the next step.

Shard-6: tree buffers beside their loads, and the ECO stage
-----------------------------------------------------------

The same netlist (RTL 7dd95fc, placement identical to shard-5, setup -46.8
ps) was taken from the clock tree onward in ``build/shard6`` with 4 threads,
with two changes to the flow.

The clock-tree stage now moves a buffer that stands farther from its nearest
load than its loads' own spread (three loads or more) onto the load nearest
their centre. Four final-level buffers moved, among them the two beside
config macro 0 and the two beside config macro 1, the latter up to 37.5 um:

::

   cts: clkbuf_5_2__f_clk moved from (32.0, 31.8) to (61.9, 35.0), nearest load was 27.6 um away
   cts: clkbuf_5_11__f_clk moved from (91.6, 12.0) to (112.5, 40.8), nearest load was 37.5 um away

A first version also moved the root and the H-tree nodes, whose two loads
are always far apart, and was dropped before it ran on. The remaining tail
at global route is the leaves north and east of config macro 1 (241 to 245
ps), fed from the moved buffer over its longer input wire.

The new ECO stage (``flow/shard/eco.tcl``) reads the route stage's SPEF,
repairs slew, then setup by sizing, threshold and pin swaps (buffer removal
crashed the resizer on extracted parasitics), then hold, legalizes only the
changed cells, and routes again. Rerouting only the changed nets stopped
twice with ``DRT-1231`` on the scan-enable pin of an unchanged flop, even
with the nets of every cell within 2 um of a change rerouted too, so the
stage now lays every signal wire again along the kept guides (about 60
minutes on 4 threads, 19 GB). In the flow's own mode, where ``scan_en`` is
free and its fan-out is timed at the core clock, the repair went from -33.5
to +2.0 ps with 22 slew buffers, 61 resized cells, 11 pin swaps and 4 hold
buffers.

.. list-table:: Shard-6, slow corner for setup and fast corner for hold
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - clk_core at the slow corner (ps)
     - markers
   * - clock tree, placement estimate
     - +0.8
     - 0
     - +9.8
     - 180.0 to 221.2, skew 41.2
     -
   * - global route, after repair
     - -12.5
     - -296.4
     - +10.0
     - 188.5 to 250.0, skew 61.5
     -
   * - detailed route
     - -33.5 (flow mode)
     - -1,277
     - +3.7
     -
     - 3
   * - ECO, extracted, func
     - -11.4
     - -60.2
     - +5.8
     - 165.1 to 225.2, skew 60.1
     - 2

Against shard-5 the extracted func setup went from -22.5 to -11.4 ps and
hold from -0.7 to +5.8 ps, and the skew over flops and SRAMs from 90.3 to
60.1 ps (77.0 to 56.2 ps over flops alone). Shift meets with 535 ps of setup
and 20.5 ps of hold at the slow corner. The worst setup paths are again S2,
token macro 0's read data into ``s3_elapsed`` (-11.4 ps, nine endpoints),
then the S4 deficit write into ``s5_deficit_fields`` (-0.6 ps). The router
left two markers, a short and a spacing marker at the M4 pin
``read_data[48]`` of config macro 1, on its east edge, where the shard-5
route had its short too: every marker of both routes is at a pin of that
macro, which is placed MY. The database holds 49,556 cells (13.6% SLVT) at
53.65% of the core, macros counted.

Sign-off run of shard-6
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` on shard-6 (``build/shard6/asfs_shard.toml``, a copy of the
configuration that names this build's files, 4 threads, ``--record``) ran
every check but mutants, which the machine's memory could not hold beside
the top's runs at the time; the bench of this commit catches 28 of 30 shard
mutants in runs of its own (runs/function.rst). It ended
``SIGNOFF FAIL asfs_shard (not signed off): 21 passed; failed: rtl,
electrical; open: routing, slack, clocks``, and wrote the first rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - shard-5 route
     - shard-6
   * - slack
     - setup -22.5 ps, hold -0.7 ps
     - setup -11.4 ps (token macro 0 into ``s3_elapsed``), hold met
   * - clocks
     - 14 port registers up to 67.9 ps from the mean, one pin at 79.0 ps
       of slew
     - port registers within the bar, one pin at 79.1 ps of slew (limit 60)
   * - electrical
     - 68 pins over 320 ps at SS
     - one pin at 321.2 ps
   * - routing
     - one short at config macro 1
     - a short and a spacing marker at config macro 1
   * - structure, crossings, gatesim
     - failed
     - pass
   * - rtl
     - register pairing, above
     - unchanged
   * - ir
     - 0.50% (limit 0.5)
     - pass

The shard-6 views (LEF and one Liberty per corner, each in a session of its
own) are in ``build/shard6/views``. The top of run top-6 was built on the
views of the shard-5 route, which were the newest when it started.

Shard-7: update port flops, named flops and mirrored pins on the grid
---------------------------------------------------------------------

Shard-7 is the first shard of the RTL change ae18f66, in which the update
inputs go straight into the port flop. It was built from synthesis to GDS
in ``build/shard7`` with the flow of commit 48392f1 (4 to 8 threads) and
then run through ``signoff run`` with ``--record`` and the configuration
and constraints of f8abb16, whose only timing difference is the update
input delay of 850 ps in place of 900 ps (``build/shard7/signoff``). Three
flow changes went in with it: a synthesis hook that keeps every flop's RTL
name and the replica flops apart, mirrored macros with their pin edge on
the 0.144 um track grid, and tree buffers that keep their dummy loads.

The synthesis hook cost timing at placement (-105.3 ps against -27.6 ps for
the stock script on the same RTL, run ``build/shard7pre``), all of it in the
S1 pick, and the tree stage's repair took both back to -0.5 ps. The rtl
check now pairs every register and passes, where shard-6 left 4,416 of
6,238 unproved. All 108 replica flops survive synthesis.

The detailed route converged to no marker (19,017 in the first pass, 0
after the twelfth), so the short at config macro 1 is gone. The ECO stage
repaired setup from -24.2 ps to +5.2 ps on the route's parasitics, but after
its full reroute the extracted setup was -22.2 ps again, and its hold repair
stopped with ``RSZ-0064`` on the update port flops:

::

   final |  0 |  9 |  0 | +0.0% | -17.684 | -96.284 | u_update_l.port_length[4]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Those flops hang on a leaf 65 ps later than the reference flop at the fast
corner, and with a 900 ps input delay they had only 33 ps of setup slack at
the slow corner for hold buffers. The next run gives the shard 226 ps
(850 ps to the top), see doc/plan.rst, Port budgets.

.. list-table::
   :header-rows: 1

   * - figure
     - shard-6
     - shard-7
   * - setup, func, SS, extracted
     - -11.4 ps (S2, token macro 0 into ``s3_elapsed``)
     - -22.2 ps (S1, ``early_c_low`` into token macro 1's read enable), 5 endpoints
   * - hold, FF
     - +5.8 ps
     - -17.5 ps (11 update port flops)
   * - router markers
     - 2 (config macro 1)
     - 0
   * - clock tree, slow: flops min / mean / max, all sinks' spread
     - 165 to 225 ps, 60.1 ps
     - 165.5 / 175.8 / 221.0 ps, 72.6 ps (SRAMs to 238.1 ps)
   * - pins over slew at SS
     - 1 (321.2 ps)
     - 2 (346.6 and 335.8 ps)
   * - cells, SLVT share
     - 49,556, 13.6%
     - 50,129, 10.7%
   * - die
     - 141.1 x 141.2 um
     - 140.724 x 140.670 um (19,796 um2, goal 19,950)

The sign-off run ended ``SIGNOFF FAIL asfs_shard (not signed off): 21
passed; failed: rtl, crossings, routing, clocks; open: slack, electrical``.
The rtl, routing and clocks failures were only their pending rows, under
which nothing failed any more, and those rows are removed. The crossings
failure was the sweep-done flag, which the new synthesis names after its
output port (``init_done``); with the entry renamed, crossings passes
(``build/shard7/signoff_crossings``). Mutants passed (2,360 s), as did
drc, lvs, gatesim, equiv, ir and power (65.5 mW at the typical corner).

Shard-8: tables in one column, update budget 850 ps, threshold swaps
--------------------------------------------------------------------

Shard-8 (``build/shard``) was built through the detailed route with the
flow of 823fc45, which adds the update budget of 850 ps and keeps each
table's macros in one side column, then through the ECO stage as it stood
in 30e80e3 and the vt and final stages of bbdd287 (8 threads for the route
and the ECO, 6 after). At global route its
hold was +9.6 ps and its tree spread 34.6 ps, but setup read -50.8 ps on
the S4 deficit write (``flight_index`` into ``s5_deficit_fields``), now
that both deficit macros stand in the west column.

The detailed route took 29 iterations and 33 minutes and ended with no
marker. Extracted, setup was -62.7 ps and hold +4.9 ps. The ECO stage then
reported a repair to +3.0 ps (23 slew buffers, 55 resized cells, 27 pin
swaps), but after its full reroute the extraction read -62.1 ps again, as in
shard-7. Its route left two shorts on M4 at the pin edge of head macro 0
(``net6405`` against the macro's VSS, at 59.34, 20.60 um).

A new vt stage (``flow/shard/vt.tcl``) takes the last misses by threshold
swaps, which change no wire, since the kit's three flavours of a cell share
one layout. Its first version let the resizer choose the swaps, and the
final stage applied them inside an incremental global route:

::

   fail opens: 337 of 49744 nets open: _11106_ (_44332_/B on M1 at 54.783 67.365 um does not reach place6480/A), ...

``global_route -end_incremental`` had routed the nets of the 130 swapped
cells again as guides and taken their wires, and the extraction without
those wires read -30.0 ps, a figure that does not stand (nor does the
+5.9 ps read the same way on shard-7's database). With a plain swap every
wire stays, and the extraction then read -62.1 ps: the resizer's swaps had
looked like a repair only because it estimates the nets of a changed cell
again. The stage now swaps by its own loop, which gives each cell on a path
within 5 ps of failing its SL flavour and keeps the extracted parasitics
(380 cells in 11 rounds, no swap taken back for hold).

.. list-table::
   :header-rows: 1

   * - figure
     - shard-7
     - shard-8
   * - setup, func, SS, extracted
     - -22.2 ps, 5 endpoints
     - -41.9 ps (``flight_index`` into ``s5_deficit_fields``), -62.1 ps before the swaps
   * - hold, FF
     - -17.5 ps (11 update port flops)
     - +3.9 ps
   * - router markers
     - 0
     - 2 (ECO route, head macro 0)
   * - clock tree, slow: flops, SRAMs, all sinks' spread
     - 165.5 to 221.0 ps, SRAMs to 238.1 ps, 72.6 ps
     - 168.9 to 191.9 ps, SRAMs 184.1 to 202.8 ps, 33.9 ps
   * - cells, SLVT share, utilization
     - 50,129, 10.7%
     - 49,405, 12.0%, 53.87%

The worst path is wire-bound: three nets of 20 to 25 fF each (about 60 to
80 um) between the S4 decide logic in the middle and the deficit write
flops beside the west column, and its capture clock comes 21 ps before its
launch clock. The tree now meets the plan (202.8 ps, 33.9 ps of spread
over flops and SRAM clock pins against 200 and 40 ps). A trial of the ECO
stage with new buffers allowed (``build/shard8b``, the stage of 055ee24)
came back from its reroute at -58.7 ps and reached -38.5 ps after the vt
stage, 3.4 ps better, with two markers again. The fix of the path itself
lies in the placement of the deficit write against its logic and is the
next run's work.

The sign-off run of shard-8 (``make shard-signoff``, 4 threads, ``--record``,
out folder ``build/shard/signoff``) ended:

::

   SIGNOFF FAIL asfs_shard (not signed off): 24 passed; failed: routing, lvs; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing and lvs fail on the two shorts of the ECO route only, and are now
pending rows. Electrical is open on one port: ``scan_in[1]`` meets logic
with no buffer. Mutants (2,222 s), gatesim, drc, ir, clocks, crossings,
equiv and rtl pass; power is 65.5 mW at the typical corner. An earlier
sign-off of the database with the lost wires was stopped before its record
once its 337 opens were seen.

Shard-9: useful skew, scan port buffers, ECO route without a cap
-----------------------------------------------------------------

Shard-9 (``build/shard``, 8 threads up to the final stage) was built on a
new machine from synthesis with the flow of 1e13d74: the scan chains start
at a buffer of each ``scan_in`` port (0ed06b5), a useful-skew step runs
after the setup repair at global route and before the repair in the ECO,
and the ECO route has no iteration cap. The RTL is ae18f66, as for shard-8.

The useful-skew step (``flow/shard/skew.tcl``) takes every flop whose D
input still misses setup, leaves the port registers as they are, and clocks
it later through a delay buffer of its own beside it. The delay is bounded
three ways: the input's miss plus 5 ps, the output paths' slack less 10 ps,
and the tree's latest sink of the same clock, so that neither insertion nor
spread grows. A group whose buffer measures later than allowed goes back on
its leaf. At global route only two deficit write flops still failed after
the repair (-4.7 ps), too little for a buffer, so the step changed nothing
there. On the extracted route it clocked four flops later:

::

   u_picker.settle_rounds_before\[0\]$_DFF_P_ input -20.5 output 432.2 arrival 177.8 room 31.3 level 25
   u_datapath.s5_deficit_fields\[31\]$_DFF_P_ input -19.0 output 112.3 arrival 182.2 room 26.9 level 16
   clkbuf_skew_0 BUFx2_ASAP7_75t_L on clknet_leaf_353_clk, 1 flops, 18.8 ps later (level 16, at most 24.0), kept
   clkbuf_skew_3 BUFx2_ASAP7_75t_R on clknet_leaf_108_clk, 1 flops, 23.5 ps later (level 25, at most 25.5), kept

The first ECO run inserted the buffers before the incremental route was
opened, so their nets got no guides and no wires; the final stage stopped
on it (``final: net clknet_skew_3 has no wire``), and the step now runs
inside the incremental route. Both ECO routes ended with no marker after 5
iterations (28 minutes each), where shard-8's, capped at 30 iterations,
had left two shorts at head macro 0.

.. list-table::
   :header-rows: 1

   * - figure
     - shard-8
     - shard-9
   * - global route, after repair: setup, hold
     - -50.8 ps, +9.6 ps
     - -20.1 ps, +10.1 ps
   * - detailed route
     - 0 markers, 29 iterations, 33 min
     - 0 markers, 5 iterations, 28 min
   * - extracted, before the ECO
     - -62.7 ps
     - -20.5 ps, hold -1.4 ps
   * - after the ECO's reroute
     - -62.1 ps, 2 markers
     - -17.3 ps, 0 markers
   * - after the vt stage (func, SS / FF hold)
     - -41.9 ps / +3.9 ps
     - +6.3 ps / +5.0 ps (69 swaps); shift +288.7 ps / +5.0 ps
   * - clock tree, slow: flops, SRAMs, spread
     - 168.9 to 191.9 ps, SRAMs to 202.8 ps, 33.9 ps
     - 169.4 to 206.4 ps, SRAMs 184.9 to 210.8 ps, 41.5 ps
   * - cells, SLVT, utilization
     - 49,405, 12.0%, 53.87%
     - 49,377, 11.7%, 53.86%
   * - scan inputs without a port buffer
     - 1
     - 0

Most of the gain came before the useful skew: the global route of shard-9
read 30 ps better than shard-8's on the same RTL. The flow ahead of it
differs only by the three scan input buffers, and we did not separate that
from the placer's variation between runs on another machine. The tree
now reaches 210.8 ps at its latest SRAM pin, 10.8 ps over the plan's
200 ps, with 41.5 ps of spread against 40 ps.

The sign-off run of shard-9 (``make shard-signoff``, 4 threads,
``--record``, out folder ``build/shard/signoff``, 34 minutes) ended:

::

   SIGNOFF PASS asfs_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's own extraction gives the flow's figures: setup +6.3 ps in func
at SS (+288.6 ps in shift), hold +5.0 ps at FF. Mutants catch 96.7% of all
and 95.0% of the control mutants, coverage is 98.4% of lines and 97.6% of
branches with the bench of d284d88, the static drop is 0.38% (2.69 mV)
against the shard's 0.5% share, drc finds no fault outside the stock
classes (12,114 stock markers), and power is 65.5 mW at the typical corner
on the workload, 49.5 mW of it the SRAMs' Liberty power. A first start of
this run was stopped after three minutes, because the pending rows of
shard-8 were still listed and lvs failed on them as rows with nothing left
under them; they were removed before the run above.
