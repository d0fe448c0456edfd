Top level to GDS (top-6)
========================

The top (RTL of 7dd95fc, whose top-level files are those of 8db4eae, A = 384) was taken from synthesis through a new core
clock tree, global and detailed routing to an extracted database, at
1.111 ns with the slow and fast corners, 5% derates and 35 ps of setup
uncertainty. The shard views are those of the shard-5 route
(copied into the build folder), whose slow view gives the clock pin 9.4 fF
and 136 to 238 ps of latency to its registers. The power grid is the top's
grid script as it stood at 04:11, with the M6 and M7 straps at a 2.7 um
pitch.

Core clock tree
---------------

In top-5 the PLL pin reached the shard clock pins in 571 to 580 ps. Its
path was an AO21x1 mux (37 ps), BUFx16f RVT stages every 130 um on M6
(73 ps a stage, 0.5 ps/um), and two pads ahead of the shard branch points
(77 ps), which were there because the east strip's top band came late.

The resistance per um in the platform's settings and in the extraction
rules agree: 11.9 ohm on M6, 12.5 on M7, 19 on M5, and 51 in the platform's
default for clock wires. M6 has 0.176 fF/um in the platform's settings. From
the slow Liberty a BUFx16f has about 31 ps of intrinsic delay and 0.44 ps/fF
of drive in RVT, 24 and 0.36 in LVT, and 20 and 0.30 in SLVT. With
D = t0 + Rd (cL + Cin) + 0.38 rcL², the repeater spacing that minimises delay
per um is sqrt((t0 + Rd Cin) / 0.38 rc):

.. list-table:: Repeated M6 wire at the slow corner (estimate, before derate)
   :header-rows: 1

   * - buffer and wire
     - best spacing
     - delay per um
   * - BUFx16f RVT, default wire
     - 199 um
     - 0.40 ps
   * - BUFx16f SLVT, default wire
     - 160 um
     - 0.31 ps
   * - BUFx16f SLVT, twice the width and spacing
     - 219 um
     - 0.25 ps

The delay per um changes by less than 3% between 120 and 200 um, so the
spacing follows the floorplan. The die is now 680.4 x 340.2 um, and the path
from the PLL pin to the farthest shard pin is about 620 um of Manhattan
distance, whatever route the trunk takes, so the gain has to come from the
repeaters, the wire and the stages at either end.

.. list-table:: The new core tree
   :header-rows: 1

   * - part
     - cell
     - placement
   * - test clock mux
     - AO21x2 SLVT (was AO21x1 RVT)
     - north-east corner of the PLL keep-out, 28 um of wire from the PLL pin
   * - trunk
     - BUFx16f SLVT, three stages of 130 um
     - north in the west strip, east along the central channel; the trunk
       ends in the wire of its last buffer at the centre
   * - legs
     - two BUFx16f SLVT at the centre
     - each drives 153 um to its branch point
   * - branch points
     - BUFx24 SLVT
     - outer column channels (x = 205 and 511 um)
   * - finals
     - BUFx16f SLVT
     - beside each shard clock pin
   * - wire of trunk, legs and branches
     - rule of twice the width (0.064 um) on M6 and M7
     - other clock nets keep the default rule

The top's 3,215 core flops are cut into thirteen regions: the west strip,
the channels and the north strip nearest each of the four columns, and four
bands of the east strip. The bands share one feed along the channel and the
north regions one feed up the centre's column channel, so that only the
trunk, the ring trunk and one feed run along the central channel. Leaves
and pads are SLVT (BUFx4, BUFx8 and BUFx12f, one tree-builder call for all
trees, because a second call with other buffers stops with CTS-0065). Flops
farther than 40 um from their leaf buffer after legalization get a copy of
it beside them, fed from the same net. Each region is padded to the middle
of the shards' register window, allowing for the shift between the
placement estimate and a global route made in the same session. The shard
branches are never padded.

The rule of twice the width and spacing in top-5 made the global router
drop it net by net (GRT-0273), one net per round of 50 congestion
iterations, which took the twenty minutes. The nets it dropped were the
pads clustered at the centre and the region trunks that ran beside the core
and ring trunks along the 12 um central channel, where M6 is the only
horizontal clock layer. With the straps now every 1.35 um on both M6 and
M7, no route cell keeps three free tracks, and even the trunk alone lost
the rule (clock_core_leg_1_y and clock_core_branch_1_y). A rule of twice
the width at the default spacing needs two tracks and routed in 32 s with
nothing dropped. Opening M4 and M5 to the clock instead (with the rule there
too) put the region trunks on 19 ohm/um and made the east bands 150 ps
late, so it was dropped. The tree builder's own rule on its root nets does
not fit either, and the tree is built with -apply_ndr none.

Repair with incremental global routing stops with GRT-0228 (an edge usage
of 65535, an underflow) on the first move once the trunk carries its rule.
The repairs after global route therefore route the whole design again
after legalization (30 to 40 s), in two rounds, because each new route moves
the leaves by up to 25 ps. Hold in the shift mode is now repaired in a
session of its own after the clock tree and after global route, with the
shift constraints read on the stage's parasitics.

Balancing and routing results
-----------------------------

At the clock tree stage the new tree met the limits on the placement
estimate, and on the first global route the shard pins came 45 ps earlier
still. The extracted figures are further from both than in top-5, because
the detailed router left parts of the clock nets on M2 to M5
(clock_core_east_feed_0_y has 129 um on M4, the core trunk, legs and branch
points 216 um on M4 out of 1,130 um), where the wire has 18 to 46 ohm/um,
while the estimates put them on M6 and M7. In run A, whose shift-mode hold
session routed before it read the constraints, the trunk itself had 85 um
on M4 with an M3 jog every 4 um (23 ohm/um in the SPEF).

.. list-table:: Core clock at the slow corner (func), shard registers from the views' 136 to 238 ps
   :header-rows: 1

   * - stage
     - PLL pin to shard pins
     - shard registers
     - top flops
     - skew, both levels
   * - top-5, extracted
     - 571 to 580 ps
     - 751 to 760 ps (180 ps views)
     - 662 to 806 ps
     - 144 ps
   * - clock tree, placement estimate
     - 319.1 to 320.4 ps
     - 455.1 to 558.8 ps
     - 448.5 to 509.6 ps
     - 110.3 ps
   * - global route, after repair
     - 271.1 to 275.8 ps
     - 407.2 to 514.2 ps
     - 439.6 to 504.9 ps
     - 107.1 ps
   * - run A, extracted
     - 362.3 to 382.9 ps
     - 498.4 to 621.3 ps
     - 514.9 to 574.8 ps
     - 122.9 ps
   * - run B, extracted
     - 344.1 to 358.4 ps
     - 480.2 to 596.8 ps
     - 479.3 to 574.2 ps, mean 548.7 ps
     - 117.6 ps

At the fast corner run B gives 234.7 to 246.4 ps to the shard pins, 303.7 to
391.2 ps at the top flops and 135.6 ps of skew over both levels. The skew
over both levels cannot fall below the 102 ps that the shard's own view
spans, and the top flops now lie inside that window at the slow corner.

.. list-table:: Runs (top-6, RTL 7dd95fc, shard views of the shard-5 route, grid of 04:11)
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - TNS
     - hold WNS
     - overflow
     - DRC
   * - placement, ideal clocks
     - +11.6 ps
     - 0
     - -17.1 ps (before repair)
     - 0
     - not routed
   * - clock tree, placement estimate, func
     - +6.9 ps
     - 0
     - +10.2 ps; shift -10.6 ps
     - not run
     - not routed
   * - global route after two repair rounds, func
     - -62.8 ps
     - not recorded
     - -17.2 ps; shift -32.4 ps
     - 0
     - not routed
   * - detailed route, extracted, func
     - -64.7 ps
     - -332 ps
     - -44.4 ps (ring reset pipeline); core -12.6 ps
     - 0
     - 0
   * - detailed route, extracted, shift
     - +318.2 ps
     - 0
     - -17.3 ps (ring scan input), -10.8 ps (core)
     - 0
     - 0

::

   u_shard4/upd_l_op[1] (asfs_shard)    1154.69 1219.43  -64.74 (VIOLATED)
   u_shard4/upd_l_aggregate[9] (asfs_shard) 1143.16 1183.35  -40.19 (VIOLATED)
   g_shard_reset[6].u_ring_reset.stage[0]$_DFF_P_/D  541.31  496.88  -44.42 (VIOLATED)
   clock_leaf_copy_5/A                   320.00 1004.45 -684.45 (VIOLATED)

The setup misses are the update words from the east strip to the far
column (shards 0 and 4). Their capture edge at the shard pin arrives about
200 ps before the launch in the east strip, whose flops are balanced to the
shard registers behind the pins. Run A, routed from the same tree, met setup with
8.1 ps to spare extracted and missed hold by 33.7 ps, so the two routes of
one tree differ by 70 ps on these paths. The ring tree's upper net, which
the leaf copies also hang on, reaches 1.0 ns of slew at the copies and
three leaf buffers (34 violations in the slew, capacitance and fanout
report), and the ring
reset pipeline behind it misses hold by 44 ps. The routed top holds 20,668
cells (RVT 19,128, LVT 801, SLVT 739, 3.6%) in 165,121 um2 of cells and
macros, 71% of the 680.4 x 340.2 um die. The detailed router took about
31 minutes on 4 threads and ended with no marker (8,248 after the first
pass).

What was not run or did not pass
--------------------------------

The sign-off run of run B (``make top-signoff``, a copy of the
configuration in the build folder that names this build's files and shard
views, 4 threads) ended with its session after the gatesim check, before
drc, mutants and the verdict line. Of the checks that had ended, lock,
design, size, structure, crossings, equiv, parasitics, corners, placement,
rtl, power, constrained, exceptions, sdc, macros, bench, coverage and
gatesim passed. The drc check was then run on its own (``--only
drc,levels,goals,faults``, out folder ``build/top6/signoff_drc``, 3
threads), and had not ended when this record was written: the merged GDS
with the shard layout takes far longer than top-5's, whose shard cells were
empty. The mutants of this RTL and bench are in runs/function.rst (28 of
30 caught).
These failed or stayed open:

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - cause
   * - timing
     - slack (setup -64.7 ps in func at SS, 13 endpoints; hold -44.4 ps in
       func and -17.3 ps in shift at FF, on the ring reset pipelines),
       clocks (28 port registers up to 64.8 ps from the mean against
       55.6 ps at SS, 21 at TT, 10 at FF; 2 of 3,520 clock pins at 61.7 ps
       of slew at TT), electrical (34 pins over 320 ps of slew at SS, the
       worst on the ring tree's upper net at 1.0 ns; 30 ports without a
       buffer)
     - the ring tree's long upper net, the routed clock nets partly on M2
       to M5, no repair after extraction
   * - layout
     - lvs (3,312 n-wells reach no tap; the five locations printed lie
       inside shards 2 and 3, whose own GDS is merged for the first time);
       grid, ir and routing pass, and only their stale pending rows from
       top-5 failed (removed since)
     - the merged shard layout, not looked into

The clock tree was balanced with one global route of its own session, but
the later global routes move the leaves by up to 50 ps, so the balance
holds only to that. The shift-mode hold session of run B reads the
constraints twice (once for the router's clocks, once on the parasitics),
and at the tree stage it saw -231.8 ps before repair where run A, which
read them once, saw -102.9 ps. The port delays of the first reading
probably stay beside those of the second, so that session repaired against
a wrong picture and ended at -10.6 ps. Not run: a repair after extraction, the typical corner in the flow's own reports
(the picture runs/brocket_asfs_route.png was drawn afterwards; the clock-pin slew at typical was read only on the placement estimate,
none of 3,536 pins over 60 ps), and a second routing of the tree with the
clock nets held to M6 and M7 in the detailed router.

Flat timing and the clock targets
---------------------------------

The project's own scripts were run on the final database of run B and the
database of the shard-5 route, whose views and GDS the top was built on,
each extracted by OpenRCX:

::

   make flat-timing CHECK_TOP_DB=build/top6/6_final.odb CHECK_SHARD_DB=build/shard/6_final.odb
   FAIL flat timing: setup WNS -198.3 ps, hold WNS -44.4 ps over slow and fast, func and shift
   make targets (same databases, shard views of the shard-5 route)
   FAIL clock insertion: 612.0 ps (u_shard5/.../u_sram_l.u_sram/rclk latest); limit at most 600 ps
   FAIL clock skew: 195.9 ps (u_grant_merge.g_stream[3].u_fifo.entry[341] earliest); limit at most 100 ps
   FAIL pll hold fast: worst slack -6.6 ps at u_pll/div[3]; limit 60 ps hold to clk_ref

The flat setup miss is on the same update paths as the top's own run, from
the east strip into the early-HEAD predecode of the far shards
(``u_shard0`` and ``u_shard4``, ``u_picker.early_l_high``), but 134 ps
worse than the -64.7 ps that the top reads at the shard pins through the
views. That gap between the views and the flat netlist is not explained
yet. The flat hold miss is the ring reset pipeline of the top's own run.
The insertion target counts the SRAM clock pins inside the shards, which
the top's own report leaves out (596.8 ps at the latest shard flop); the
skew target spans the early east grant FIFOs to those late SRAMs. Eleven
of the fourteen targets are met: the SLVT shares (shard 13.4%, top 3.6%,
die 13.0%), shard utilization, channels, outline, PLL setup at both corners
and hold at the slow one, lock synchronized into both other domains, and
VDDA as its own net reaching only the PLL pin. The VDDA check through LVS
is left to the sign-off run, whose lvs covers every supply net.

Trial of the new top flow on the top-6 grid
-------------------------------------------

The flow of b5951b1 (shard tap master, port buffers, ring and test trees,
one SDC read a session, clock guides on M6 and M7) was run from placement
to GDS on a copy of the top-6 grid with the views of the shard-5 route
(``build/top9/run``, 3 threads), and the ECO stage of d914c99 on a copy of
its routed database (``build/top9/eco``). Sign-off ran slack, clocks,
electrical, lvs and levels only.

.. list-table::
   :header-rows: 1

   * - figure
     - top-6
     - trial route
     - trial after the ECO stage
   * - setup, func, slow, extracted
     - -64.7 ps
     - -32.2 ps (7 endpoints)
     - -3.95 ps (1, ``merge_word[118]``)
   * - hold, fast, func / shift
     - -44.4 / -17.3 ps
     - -54.2 / -54.2 ps
     - +10.0 / +10.0 ps
   * - pins over slew at slow
     - 34
     - 15
     - 0
   * - ports without a buffer
     - 30
     - 0
     -
   * - lvs wells
     - 3,312 untapped
     - 0
     -
   * - shard clock pins from the PLL pin, slow
     - 344 to 358 ps
     - 382 to 398 ps
     - 383 to 399 ps
   * - core trunk, legs and branches below M6
     - 305.5 um
     - 68.1 um
     -

The trunk lost its wide-wire rule, which made the detailed router leave it
on M3 and M4, and without it the M6 wire picks up two to four times the
coupling from neighbouring signals (29.2 fF against 7.3 fF on
``trunk_1``), so two stages grew by 26 to 28 ps. A spacing rule on the seven
core trunk nets brought the shard pins to 340 to 371 ps in one trial route,
but moved the west leg partly onto M4 and M5 and spread the pins over 30 ps,
so it is not in the flow. The top's insertion is still open.

Top-7 and the channel straps
----------------------------

Top-7, on the shard-7 views, reached detailed route with 45 markers, all on
M5 at y = 152.34 to 152.45 um:

::

   violation type: Metal Spacing
   	srcs: net:VSS net:net6580
   	bbox = (71.6100, 152.3410) - (71.6160, 152.4540) on Layer M5

The VSS shapes are not the shards' but the top's own M5 straps in the
central channel, which ended at 152.454 um, 0.1 um below the north row's
pin edge at 152.55 um (they started 0.8 um above the south row). Wires
that drop on M5 into the north row's pins beside a strap end had no room.
The shard macro grid in ``flow/top/pdn.tcl`` now has a halo of 0.5 um at
the shards' north and south edges, and the channel straps end at 141.48
and 150.14 um. Top-8's detailed route, on the same grid script, ended with
no marker. Top-7's ECO stage was stopped with the session and it has no
later figure.

Repair rounds at global route
-----------------------------

A trial from the tree of a top on the shard-8 global-route views showed
that each repair round at global route moved the tree. Each round routed
the whole design again, a workaround for GRT-0228 from when the trunk
carried a rule, and so did the shift session's hold repair. With
incremental rounds from the same tree the nets above the leaves keep their
routes:

.. list-table::
   :header-rows: 1

   * - at global route, slow
     - whole new route each round (``build/top8t``)
     - incremental rounds (``build/top8ti``)
   * - shard clock pins
     - 337.9 to 388.4 ps
     - 325.8 to 360.4 ps
   * - skew over both levels (views)
     - 87.7 ps
     - 72.7 ps
   * - setup, func
     - -35.2 ps
     - +6.0 ps
   * - hold, func / after the shift session
     - -42.1 ps / not run
     - +10.2 / +10.2 ps

The late pins (``u_shard3``, ``u_shard7``) hang on the east branch, whose
net took 297 um of guides against 192 um for the west one, a detour round
the east strip's buses. The flow takes the incremental rounds from fda95e0.

Top-8, a trial of the new stages
--------------------------------

Top-8 (``build/top8``, 6 threads) was built from synthesis to detailed
route on the first views of the shard-8 final database (before the vt
stage's fixes, -62.1 ps inside), and from the ECO stage on with the final
shard-8 views and GDS. It serves as a trial of the ECO, vt, final and GDS
stages and starts the long drc early. Its sign-off is not recorded.

At global route the shard pins were at 324.6 to 341.7 ps, the skew over
both levels 75.1 ps, setup +5.7 ps and hold +10.1 ps. The detailed route
ended with no marker (7,239 after the first pass). Extracted, setup was
-99.2 ps on 2 endpoints (reset stage flops of shards 0 and 4) and hold
-45.8 ps on the ring node's word registers at the fast corner. The ECO's
route stopped with DRT-1231 and laid every signal net again, and that
route moved two of the tree builder's nets below a region tap, which the
stage took as an error. Since 03760ce only the nets that the clock stage
builds by name must keep their wires.

Top-9, on the final shard-8
---------------------------

Top-9 (``build/top``, 6 threads) is the first top built from synthesis to
GDS on the views and GDS of the final shard database, shard-8, with the
flow of bbdd287 up to the route and of 03760ce from the ECO stage on
(``build/top/run.sh`` runs ``make top-gds``, the project's own checks,
the sign-off run with ``--record``, and drc in its own out folder). It
took one hour from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func, SS
     - hold, FF (func / shift)
     - shard clock pins, SS
     - skew over both levels, SS (views)
   * - global route, after repair
     - -1.0 ps
     - +10.3 ps / +10.2 ps
     - 323.8 to 344.7 ps
     - 107.7 ps
   * - detailed route, extracted
     - -24.1 ps (7 endpoints)
     - -40.1 ps (46 endpoints) / +1.6 ps
     -
     -
   * - ECO and vt stages, extracted
     - +6.3 ps
     - +10.5 ps / +10.5 ps
     - 361.4 to 367.4 ps
     - 72.1 ps

The detailed route ended with no marker after 7 iterations (7,696 after
the first) in 19 minutes. The ECO stage changed 507 cells, routed their 939
nets again with no marker and left every net of the tree above the leaves
as it was; the vt stage then had only one pin over its slew limit to take
(one swap). Shift meets with 209.8 ps of setup. The database holds 22,139
cells of the top's own, 3.3% of them SLVT.

At global route the skew over both levels read 107.7 ps: the east strip's
four grant FIFO regions (2,314 flops) came 541.9 to 575.8 ps after the PLL
pin, 30 to 40 ps later than the tree stage's estimate, against shard
registers from 468.1 ps. Their feed is never padded, and its route came
slower than the estimate. After the detailed route the shard pins moved
together (6 ps apart) and the skew read 72.1 ps at the slow corner, but
108.5 ps at the fast one, where the top's flops reach from 279.1 ps and
the shard registers from 349.8 ps. One pin misses its slew limit:
``u_shard0/ring_clk`` at 32.4 ps against the 30 ps that the shard view
sets on clock pins.


The sign-off run of top-9 (``signoff run`` on ``build/top/brocket_asfs.toml``,
4 threads, ``--record``, every check but drc and mutants) ended:

::

   SIGNOFF FAIL brocket_asfs (not signed off): 22 passed; failed: lvs, slack, clocks, levels, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults; not run: mutants, drc

Lvs, slack, clocks and record failed only on their pending rows from top-6,
under which nothing fails any more, and those rows are removed. Levels
fails because the shard's own run (shard-8) is not signed off. The top's
figures from that run:

.. list-table::
   :header-rows: 1

   * - check
     - top-6
     - top-9
   * - slack
     - setup -64.7 ps, hold -44.4 ps (func) and -17.3 ps (shift)
     - setup +8.4 ps, hold +5.9 ps (sign-off's own figures), pass
   * - clocks
     - 28 port registers over the bar, 2 clock pins over slew
     - pass
   * - electrical
     - 34 pins over 320 ps, 30 ports without a buffer
     - ``u_shard0/ring_clk`` at 32.4 ps against 30 ps
   * - lvs
     - 3,312 untapped n-wells
     - pass: 0 shorts, 0 of 22,476 nets open, 0 untapped wells, VDDA its own net
   * - ir, static, at the bumps
     - VDD 1.22%, VSS 1.45%, VDDA 0.57%
     - VDD 1.44%, VSS 1.43%, VDDA 0.57% (top share 1.5%)
   * - power, typical corner, workload
     - not recorded
     - 224.1 mW, shards counted at 26.46 mW each

Drc ran on its own (``--only drc``, 10 threads, out folder
``build/top/signoff_drc``) and passed in 2,428 s, on 463 of the die's 2,312
windows, the sample that the command draws; 828,530 markers lie in the 19
rules that stock blocks break too and are not judged. The top's mutants
were not run in this sign-off; the bench of 00d341a catches 30 of 30 top
mutants (runs/function.rst), and the RTL has not changed since.

The project's own checks on top-9 with shard-8 (``make own-checks`` with
the two final databases): the four-state reset simulation passes, the scan
shift passes on the shard (3 chains, 6,271 flops) and on the top (25
chains, 53,660 flops, 4,868 cycles), and each bad input fails as expected.
Flat timing reads setup -41.8 ps at SS, the shard's own deficit write, and
hold -51.9 ps at FF on the output ``ring_in_ready``, which the top's
sign-off through the views passes; that difference is not explained yet.
The forwarded clock ``clk_east`` comes 66.2 ps after the mean of its 2,409
port registers at SS (limit 55.6 ps), ``clk_north`` 47.5 ps. The targets
script (``build/top/targets``) reads:

::

   PASS clock insertion: 561.2 ps (slow corner, rising edge, u_shard4/u_tables.u_deficit_mem[0].u_sram.u_sram/rclk latest, ...); limit at most 600 ps
   FAIL clock skew: 150.4 ps (slow corner, rising edge, u_shard4/u_tables.u_deficit_mem[0].u_sram.u_sram/rclk latest, u_top_control.tick_period[2]$_SDFFE_PN0P_/CLK earliest); limit at most 100 ps
   PASS pll hold slow: 11 pins, worst slack 49.4 ps at u_pll/div[1], ...
   FAIL pll hold fast: 11 pins, worst slack -6.5 ps at u_pll/div[1], ...
   FAIL targets: 2 of 14 targets not met or not measured

Insertion is now within its limit (612.0 ps in top-6). The skew of
150.4 ps runs from a flop of the west strip's control block to a shard
SRAM, where the top's final stage, which counts the shard's registers
through the view's latency, read 72.1 ps. The script's log shows where
most of the difference lies: it takes the skew from
``report_clock_latency`` at the slow corner, whose minimum (423.9 ps at
``tick_period[2]``) is an early arrival and whose maximum (561.2 ps) a late
one, so the 5% derates of both ends (about 49 ps here) are in the figure,
while the plan counts midway arrivals. The check is left as it is, the
stricter of the two, until the plan and the script agree on one
definition. The SLVT shares, shard
utilization, channels, outline, PLL setup at both corners and hold at the
slow one, the lock synchronizers and the VDDA net pass.

Clock-stage trial and the own checks' reference points
------------------------------------------------------

A trial top (``build/top_trial``, 4 threads) was built to the detailed
route and extracted on the views of shard-9's clock-stage database, once
with the clock stage of 1e13d74 and once with that of d405831, on one
placement. It took the three clock misses of top-9 at their causes:

- 19 of the 35 channel ring flops hung on the final buffer of
  ``u_shard0``'s ring pin. They now hang on copies of their shard's final.
- The forwarded-clock buffers were fed from the nearest leaf before the
  region pads went in. Each one now takes the tree net within 60 um that
  brings its port nearest its edge's port registers at both corners.
- The west strip was fed from the trunk's first wire and needed 16 pads.
  A pad chain is 1.76 times slower at SS than at FF, and the shard
  registers behind their pins only 1.45 times, so the strip came early at
  FF. It is now fed from the west leg, and the pads balance both corners.

.. list-table::
   :header-rows: 1

   * - extracted, before the ECO
     - clock stage of 1e13d74
     - clock stage of d405831
   * - ring pin slew, worst of eight (limit 30 ps)
     - 43.7 ps (``u_shard0``)
     - 27.1 ps
   * - ``clk_north`` SS / FF (limit 55.6 ps)
     - +47.4 / +22.7 ps
     - -0.7 / -9.0 ps
   * - ``clk_east`` SS / FF
     - +52.9 / +25.5 ps
     - +10.0 / -1.8 ps
   * - skew over both levels, late at SS, early at FF
     - 82.7 / 100.5 ps
     - 95.9 / 76.2 ps
   * - pads
     - 61
     - 52

The own checks were then run on the routed trial (clock stage of d405831)
with the scripts before and after 33b66c2 and d3f6aaf, all on the same
databases:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - flat timing, hold at FF
     - -66.5 ps
     - -66.5 ps (scripts of 8d22a90)
   * - flat timing, setup at SS
     - -6.8 ps
     - -6.8 ps (scripts of 8d22a90)
   * - PLL input hold at FF (``u_pll/div[4]``)
     - +3.8 ps of slack
     - +28.1 ps
   * - skew over both levels (SS)
     - 182.7 ps (early minimum against late maximum)
     - 131.4 ps (midway arrivals)
   * - clock insertion (SS, late)
     - 608.4 ps
     - 608.4 ps

Flat timing had counted its port budgets from a mean over every register
of the die, most of the ring clock's inside the shards, where the top's
session, with the shards as views, counts its own registers only. It now
takes the reference registers that the top's session chooses. Its first
version (d3f6aaf) left the clocks ideal in the flat sessions, which gave a
false +0.2 ps of hold on this trial; with the clocks propagated (8d22a90)
the trial still reads -66.5 ps, so the reference registers were not the
cause of this miss. The trial was taken before its ECO stage. The PLL
check had extracted in a session with both corners defined and read no
SPEF back, and the fast corner then missed about 24 ps of wire delay. The
trial shard was at its clock stage, so its insertion and skew figures are
estimates, and the skew (131.4 ps) still misses: its earliest sink is a
dispatch flop of the north strip, its latest an SRAM of ``u_shard5``.

Top-10, on the signed-off shard-9
---------------------------------

Top-10 (``build/top``, 8 threads) was built from synthesis to GDS on the
views and GDS of shard-9 in the same session, with the flow of e5a1007
(the clock stage of d405831, the constraints of d3f6aaf). It took about an
hour, the detailed route 16 minutes with no marker.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func, SS
     - hold, FF
     - shard clock pins, SS
     - skew over both levels (views), SS / FF
   * - clock stage, global route estimate
     -
     -
     - 319.6 to 356.0 ps
     - 85.9 / 78.5 ps
   * - detailed route, extracted
     - -56.4 ps (3 endpoints)
     - -32.5 ps (6 endpoints)
     -
     -
   * - ECO and vt stages, extracted
     - +6.8 ps
     - +10.0 ps (func), +8.2 ps (shift)
     - 358.3 to 369.8 ps
     - 73.3 / 76.3 ps

The ECO changed 221 cells and routed their 577 nets again with no marker,
and left the wires of all 176 tree nets above the leaves as they were; the
vt stage found nothing to swap.

The top's sign-off ran in three parts, since a run with every check,
drc at about 70 minutes and the mutants at about 50 among them, did not
fit the session: every group but drc and mutants (4 threads, out folder
``build/top/signoff``), drc (5 threads, ``build/top/signoff_drc``) and the
mutants (3 threads, ``build/top/signoff_mutants``). Each ends in SIGNOFF
PARTIAL, which is no sign-off, and no check failed:

::

   SIGNOFF PARTIAL brocket_asfs (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults; not run: mutants, drc
   PASS  drc          3 of 3 items passed, 4352 s
   PASS  mutants      2 of 2 items passed, 2889 s

.. list-table::
   :header-rows: 1

   * - check
     - top-9
     - top-10
   * - slack (sign-off's figures)
     - setup +8.4 ps, hold +5.9 ps
     - setup +6.3 ps (func, SS), hold +10.0 ps (func, FF), +7.9 ps (shift, FF)
   * - electrical
     - ``u_shard0/ring_clk`` at 32.4 ps against 30 ps
     - pass, worst ``u_shard2/ring_clk`` at 22.6 ps
   * - clocks, port skew at SS
     - pass
     - pass, 44.1 ps against 55.6 ps over 2,494 core port registers
   * - levels
     - fail, the shard not signed off
     - pass, the shard's report says PASS
   * - lvs
     - pass
     - pass: 0 shorts, 0 of 22,032 nets open, 0 untapped wells
   * - ir, static
     - VDD 1.44%, VSS 1.43%, VDDA 0.57%
     - VDD 1.44%, VSS 1.43%, VDDA 0.57%
   * - mutants
     - not run
     - 30 of 30, control 17 of 20
   * - power, typical corner, workload
     - 224.1 mW
     - 224.1 mW

The project's own checks on top-10 with shard-9 (``make own-checks``):

::

   PASS scan shift: 3 chains, 6271 scan flops, 4756 cycles
   PASS scan shift: 25 chains, 53660 scan flops, 4868 cycles
   FAIL flat timing: setup WNS 5.8 ps, hold WNS -1.2 ps over slow and fast, func and shift
   PASS clock insertion: 571.9 ps (slow corner, rising edge, u_shard3/u_tables.u_token_mem[0].u_sram.u_sram/rclk latest, ...)
   PASS clock skew: 89.1 ps (slow corner, midway arrivals, u_shard3/u_tables.u_token_mem[0].u_sram.u_sram/rclk latest, u_grant_merge.merge_word[115]$_DFF_P_/CLK earliest)
   PASS pll hold fast: 11 pins, worst slack 28.4 ps at u_pll/enable, ...
   PASS targets: 14 targets met
   PASS forwarded clocks: 4 of 4 within the port-register bar

The four-state reset simulation passes, and every bad input fails as
expected. The flat timing line is that of the scripts of 8d22a90; the
own-checks run itself, with the scripts of e5a1007, had ideal clocks in its
flat sessions and read -0.4 ps at ``u_pll/enable``, a figure that does not
stand (the targets script reads +28.4 ps there with propagated clocks).
With the clocks propagated, flat timing misses hold at FF by 1.15 ps at
``u_shard0/u_ring_reset.stage[0]`` and by 2.06 ps at the scan inputs of
``u_picker.pointer[1][4]`` in several shards. The shard alone meets those
paths with its +5.0 ps, so it keeps too little margin for the few ps by
which flat timing reads worse. The
forwarded clocks read ``clk_north`` -0.9 / -11.2 ps and ``clk_east``
+21.3 / +5.2 ps at SS / FF against their port registers' means.
