brocket-asfs integration notes
==============================

brocket-asfs is placed on the chip as one hard block, ``brocket_asfs``, of
678.82 x 339.41 um in ASAP7, routed on M1 to M7. It holds eight copies of
the shard partition ``asfs_shard``, its own top logic and the PLL
``asfs_pll`` in its southwest corner. The core clock of 900 MHz is made by
that PLL from a 100 MHz reference, and the block forwards it to its
neighbours. These notes give what the chip team needs to place, connect,
time and power the block. The behaviour at the ports is specified in
*brocket-asfs interface*, and the sizes and budgets are derived in
*brocket-asfs plan*.

The hand-off files are written by ``make handoff`` into ``build/handoff``:
the top's GDS, the LEF, Liberty, netlist and SPEF of both levels, a plain
SDC for each level, mode and corner (``brocket_asfs_func_slow.sdc`` and so
on), the constraints of the neighbours, the PLL's views and model, and the
flat timing report. A plain SDC is read in ``sta`` with the level's
netlist and the corner's Liberty and SPEF, one corner a session, and needs
no other file. Its port delays count from the register that sign-off takes
at that corner, which differs between corners. The ``README.txt`` in that
folder lists every file. The figures below come from the release run of
e6a05ab, which is release 1.1 (the record *Release runs* in runs/). It
built the shard and then the top (top-16) on that shard's views and GDS.
A row that names another run says so. The shard of that run equals
shard-9 in every final report.

The RTL has changed since release 1.1, and its block has not been laid out
yet. The reset paths and handshakes were repaired (review rows D1 to D5).
The aggregates of a group that stay backlogged get the byte shares given in
*brocket-asfs interface*, section "Byte shares", and quanta never take an
aggregate's deficit above three quanta of its group, with the deficit
written saturated to 16 bits (section "Decide (S4)"). The behaviour below
is that of the present RTL, and the sizes, pins and figures are release
1.1's, which the rebuild will replace.

Pins
----

Signal pins sit on the north, east and west edges, and the south edge has
none. The positions are those of the release run's top LEF, in um from the
die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - position along the edge (um)
   * - ``req{i}_valid``, ``req{i}_channel``, ``req{i}_ready``
     - north
     - M7, and M5 for the valid and ready of streams 0 and 1
     - x = 299.0 to 331.0
   * - ``clk_north``
     - north
     - M5
     - x = 259.7
   * - ``gnt{i}_valid``, ``gnt{i}_data``, ``gnt{i}_ready``
     - east
     - M6, and M4 for 14 data bits of stream 0, 2 of stream 1 and the
       valid and ready of streams 0 and 3
     - y = 108.6 to 328.7
   * - ``upd{j}_valid``, ``upd{j}_data``, ``upd{j}_ready``, ``upd_resync``
     - east
     - M6
     - y = 109.1 to 182.8
   * - ``upd0_data[0]``, ``upd1_data[0]`` (spare, unread)
     - east, at its south end
     - M4
     - y = 2.0 and 2.6
   * - ``clk_east``
     - east
     - M4
     - y = 109.2
   * - ``ring_*``, ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - west
     - M4
     - y = 126.6 to 337.3
   * - ``pll_ref_clk``, ``ref_rst_n``
     - west, just north of the PLL keep-out
     - M4
     - y = 66.4 and 67.0
   * - ``VDD``, ``VSS``
     - bump pads over the whole die
     - M7
     - 540 VDD and 566 VSS feed points
   * - ``VDDA``
     - two bump pads north of the PLL keep-out
     - M7
     - x = 1.5 to 6.0, y = 59.3

The pin placer chose the layers. The two spare update bits reach nothing
inside the block. Every other input is timed with a BUFx4 driver and every
output with a 10 fF load.

Forwarded clocks
----------------

The request source and the buffer manager run on the block's core clock.
``clk_north`` reaches the request source, which launches ``req{i}_valid``
and ``req{i}_channel`` and captures ``req{i}_ready`` on it. ``clk_east``
reaches the buffer manager, which launches ``gnt{i}_ready`` and the update
words and captures the grants, ``upd{j}_ready`` and ``upd_resync`` on it.
Both clocks are taps of the core clock tree at leaf level, beside the port
registers of their edge, and each leaves through one buffer near its port.

The port budgets count from the mean clock arrival at the port registers.
The forwarded clock reaches its port later than that mean by the delay of
its port buffer into the 10 fF port load. We hold that offset to the
sign-off bar for port registers, 5% of the 1,111 ps period, or 55.6 ps,
because the neighbour's register is in effect one more port register of
the block. The ASAP7 bar is 5% of the period or 30 ps, whichever is
larger. The project's forwarded-clock check (``make forwarded-clocks``)
measured the release run's top with its extracted parasitics:

.. list-table:: Forwarded clocks against their port registers, release
   1.1, func mode
   :header-rows: 1

   * - clock
     - corner
     - at the port
     - port registers, mean (range)
     - offset
     - limit
   * - ``clk_north``
     - slow
     - 486.7 ps
     - 488.3 ps over 85 (483.8 to 491.2)
     - -1.5 ps
     - 55.6 ps
   * - ``clk_north``
     - fast
     - 345.4 ps
     - 357.4 ps over 85 (352.0 to 360.5)
     - -11.9 ps
     - 55.6 ps
   * - ``clk_east``
     - slow
     - 559.8 ps
     - 537.3 ps over 2,409 (485.0 to 550.0)
     - +22.5 ps
     - 55.6 ps
   * - ``clk_east``
     - fast
     - 416.0 ps
     - 409.4 ps over 2,409 (356.2 to 418.1)
     - +6.6 ps
     - 55.6 ps

In top-9 the buffers were fed from the nearest leaf before the region pads
went in, and ``clk_east`` came 66.2 ps after its registers at the slow
corner. The clock stage now tries each buffer on every tree net near its
port and keeps the one that brings the port closest to the registers'
mean at both corners. The east set counts every grant FIFO entry,
because the grant data leaves the FIFO through its read multiplexer.

Note that the offset is not spent inside the block but at the neighbour.
Its edge comes later than the edge
that the budgets count from, so an input of the block must reach the port
that much sooner after the neighbour's edge, and an output of the block
may change that much before it. For setup at the slow corner the east
neighbour should count 420 - 23 = 397 ps from its forwarded edge to the
block's input ports. On the north edge the forwarded edge comes 1.5 ps
before the registers' mean, so the full 500 ps stands there. For hold at
the fast corner the east neighbour's capture registers must allow the
block's outputs to change up to 6.6 ps before that edge. On the north edge
the forwarded edge comes 11.9 ps before the registers' mean, so the
outputs there change at least that much after it.

Port budgets
------------

The outside delays at the block's ports are those of the specification and
count from the mean arrival at the port registers. In the shift mode every
core port shifts with ``test_clk`` at 100 MHz.

.. list-table:: Top ports, from the block's constraints
   :header-rows: 1

   * - ports
     - func, outside (max / min)
     - shift, outside (max / min)
     - left inside the block in func
   * - ``req{i}_*`` in and out
     - 500 / 0 ps on clk_core
     - 4,000 / 0 ps on clk_test
     - 1,111 - 35 - 500 = 576 ps
   * - ``gnt{i}_*``, ``upd{j}_*``, ``upd_resync``
     - 420 / 0 ps on clk_core
     - 4,000 / 0 ps on clk_test
     - 1,111 - 35 - 420 = 656 ps
   * - ring ports
     - 4,000 / 0 ps on clk_ring
     - 4,000 / 0 ps on clk_ring
     - 10,000 - 35 - 4,000 = 5,965 ps
   * - ``scan_in``, ``scan_out``
     - 1,111 ps bound, no hold check
     - 4,000 / 0 ps on the chain's own clock
     - only read in shift
   * - ``core_rst_n``, ``ring_rst_n``, ``ref_rst_n``
     - 1,111 ps bound, no hold check
     - 1,111 ps bound, no hold check
     - asynchronous, synchronized inside

Scan chains 0 and 1 of each shard shift on the core clock, chain 2 on
``ring_clk`` and chain 24 on ``pll_ref_clk``. Setup uncertainty is 35 ps
and hold uncertainty 8 ps on every clock, with 5% derates early and late.

Inside the block, every shard port is registered on both sides of the
boundary. The top's share of each path is set as an input or output delay
at the shard, and the shard keeps the rest of 1,111 - 35 = 1,076 ps
(*brocket-asfs plan*, Port budgets):

.. list-table:: Shard ports
   :header-rows: 1

   * - shard ports
     - top end
     - delay at the shard
     - shard keeps
   * - ``req_*``
     - dispatch flop above the column
     - 400 ps
     - 676 ps
   * - ``upd_l_*``, ``upd_c_*``, ``time_now``
     - fan-out flop in the east strip
     - 850 ps
     - 226 ps
   * - ``rst_n``, ``ring_rst_n``
     - reset pipeline flop
     - 600 ps
     - 476 ps
   * - ``gnt_*``, ``init_done``
     - return flop in the east strip, top control
     - 600 ps
     - 476 ps
   * - ``cfg_hold``
     - registered copy at mid-north
     - 500 ps
     - 576 ps
   * - ring ports, and every port in scan shift
     - ring node, west strip
     - 4,000 ps
     - 5,965 ps

Constraints at the neighbours
-----------------------------

The request source and the buffer manager are timed on the forwarded
clocks. Their side of the two edges is in ``brocket_asfs_neighbours.sdc``,
which is committed with the PLL views (``views/``) and copied into the
hand-off folder. It names the neighbour's ports after the block ports they
connect to and its clock inputs ``clk_north`` and ``clk_east``. The delays
count from the forwarded edge at the block's clock port, with the block's
uncertainties of 35 ps and 8 ps. The neighbour's share of a path is then
the outside budget of the port (500 ps north, 420 ps east), moved by the
forwarded-clock offset of release 1.1 in the table above. An offset is
applied only where it takes time from the neighbour, because it moves with
the block's route. On the east edge the slow offset is applied to the
outputs and the fast one to the inputs:

.. code-block:: tcl

   create_clock -name clk_east -period 1111 [get_ports clk_east]

   # buffer manager, east edge, 420 ps outside the block
   # 1,111 - 35 - (420 - 22.5) = 678.5 ps, the late clock at SS
   set_output_delay -clock clk_east -max 678.5 [get_ports {gnt*_ready upd*_valid upd*_data*}]
   set_output_delay -clock clk_east -min 8 [get_ports {gnt*_ready upd*_valid upd*_data*}]

   # 8 - 6.6 = 1.4 ps, the late clock at FF
   set_input_delay -clock clk_east -max 656 [get_ports {gnt*_valid gnt*_data* upd*_ready upd_resync}]
   set_input_delay -clock clk_east -min 1.4 [get_ports {gnt*_valid gnt*_data* upd*_ready upd_resync}]

.. list-table:: Neighbour ports, delays from the forwarded edge (ps)
   :header-rows: 1

   * - neighbour ports
     - clock
     - max
     - min
     - neighbour's time from the edge
   * - ``req{i}_valid``, ``req{i}_channel`` out
     - ``clk_north``
     - 576
     - -3.9
     - at most 500 to the block's pin, at least 11.9
   * - ``req{i}_ready`` in
     - ``clk_north``
     - 577.5
     - 8
     - 498.5 from the pin
   * - ``gnt{i}_ready``, ``upd{j}_valid``, ``upd{j}_data`` out
     - ``clk_east``
     - 678.5
     - 8
     - at most 397.5 to the block's pin
   * - ``gnt{i}_valid``, ``gnt{i}_data``, ``upd{j}_ready``, ``upd_resync`` in
     - ``clk_east``
     - 656
     - 1.4
     - 420 from the pin, and at least 6.6 to the register

Each neighbour reads the whole file, and the ports of the other edge are
then reported as not found.

Resets
------

Each reset port is synchronized inside the block with asynchronous
assertion and synchronous release, and acts on its own domain. The core
domain is also held in reset while the PLL is not locked. The testbench
starts the block with all three resets low, releases ``ref_rst_n`` first
and ``ring_rst_n`` and ``core_rst_n`` together 60 ns later. The core then
leaves reset once the PLL has locked and is ready for traffic after the
256-cycle table sweep, when ``req{i}_ready`` and ``upd{j}_ready`` rise and
``upd_resync`` falls.

.. list-table:: A reset of one domain alone (*brocket-asfs interface*, Resets)
   :header-rows: 1

   * - reset
     - what it does
   * - core (``core_rst_n`` low, or PLL lock lost)
     - A pulse of any width is a whole reset. It reaches the port logic
       and every shard at the first core edge after the port falls, also
       while the core clock is stopped. Clears the pipelines, slots, FIFOs,
       credits and the per-aggregate bits. Requests and grants in flight
       are void. ``upd_resync`` rises at that edge and stays high,
       and
       ``req{i}_ready`` and ``upd{j}_ready`` stay low, until every shard has
       swept its tables (256 cycles).
       Registers keep their values, and table accesses are answered RETRY
       until the sweep is done. Every ring access that meets the reset is
       answered, OK if it was done and RETRY if not.
   * - ring (``ring_rst_n`` low)
     - Registers return to their defaults, also while the core clock is
       stopped, and the ring drops what it carries: nothing from before the
       reset leaves ``ring_out``, whatever the reset's width.
       ``ring_in_ready`` is low until the ring logic leaves reset. Core
       traffic, tables and the PLL continue.
   * - reference (``ref_rst_n`` low)
     - The PLL controls return to divider 9, bandwidth 4, enabled. The PLL
       restarts and loses lock, which resets the core domain as above.
       The ring and its registers are not affected.

PLL
---

The PLL multiplies ``pll_ref_clk`` by its divider. Its controls come from
top register 1 of ring node 0, whose default (divider 9, bandwidth 4,
enabled, not in reset) gives 900 MHz from 100 MHz, so the block needs no
programming to start. To change a setting, software does the following
over the ring:

1. Writes top register 1 (divider 5:0, bandwidth 8:6, enable 9, PLL reset
   10). The value crosses to the reference domain through a handshake.
2. Reads top register 0 until bit 2 (PLL control transfer pending) is low.
   The PLL control flops have then sampled the value on the reference
   clock.
3. Reads top register 0 until bit 0 (PLL locked) is high.
4. Reads top register 0 until bit 1 (every shard swept) is high, before it
   sends traffic.

In the simulation model a new divider, a low enable or a PLL reset drops
lock at once, and the model locks again 20 reference cycles after its
controls settle. While lock is low the core domain is held in reset, so
traffic in flight is lost. The control inputs are timed against the
150 ps setup and 60 ps hold to ``ref_clk`` in the PLL's Liberty.

Supplies
--------

VDD and VSS come from two interleaved bump arrays of 50 um pitch over the
whole die, with the VSS array offset by 25 um in x and y. No bump sits over
the PLL or its keep-out. The top grid is M6 and M7 straps every 2.7 um, fed
at the bumps. Each shard has M1 and M2 rails and M5 straps, and its M5
straps are its supply pins, which meet the top's M6 straps. VDDA has two
bumps of its own north of the PLL keep-out and its own M6 and M7 straps to
the PLL's VDDA pin (M5, north edge). No other wire crosses the PLL, and
VDDA must stay a separate net.

The static drop limit is 2% on every net, shared as 1.5% for the top
(VDD, VSS and VDDA) and 0.5% for each shard, so that the two add up at a
shard register.

.. list-table:: Drops and power
   :header-rows: 1

   * - figure
     - measured
     - limit
     - run
   * - top, VDD
     - 1.44%
     - 1.5%
     - release 1.1, each shard counted at 26.46 mW
   * - top, VSS
     - 1.43%
     - 1.5%
     - release 1.1
   * - top, VDDA
     - 0.57% (4 mV)
     - 1.5%
     - release 1.1, PLL at 2.1 mW
   * - shard, VDD and VSS
     - 0.38% (2.69 mV) and 0.34% (2.41 mV)
     - 0.5%
     - release 1.1
   * - shard power, typical corner, workload
     - 65.50 mW, of which 49.51 mW in the SRAM views
     -
     - release 1.1
   * - block power, typical corner, workload
     - 224.3 mW, of which 10.5 mW in the top's own logic
     -
     - release 1.1, shards and PLL counted as above

The top counts each shard at 26.46 mW, the shard's logic at its sign-off
power (16.26 mW in the shard-5 route) plus its SRAMs at the plan's 1.2 and
0.9 mW each, in place of the 49.5 mW of their views. At the shard's full
Liberty power the same grid read 4.16% on VDD (grafted onto the top-5
database).

What the views leave out
------------------------

- The ASAP7 LEF carries no antenna values, so neither abstract has any,
  and the chip's antenna check sees no gate area behind the block's pins.
- The SRAM views are typical-only. Every figure through an SRAM pin at
  the slow or fast corner is an estimate (sign-off derates those
  instances by 10%).
- The GDS holds the PLL as its LEF abstract only (outline, pins and
  obstructions). Its layout comes with the PLL. The SRAM macros inside the
  shard are empty cells.
- The Liberty models are written in the func mode, one corner a session,
  without the port driving cell. The core clock starts inside the block at
  the PLL, so the top's models carry no arcs for the request, grant and
  update ports. They have arcs only for ports of the ring and reference
  domains and the insertion delay of ``clk_north`` and ``clk_east``. The core
  ports are timed by the budgets above. These models keep the model
  writer's arcs, which are the latest paths without the derates, so a hold
  check at the chip reads them a little late. The ring and reference ports
  carry 4 ns budgets on a 10 ns clock.
- The shard's Liberty views in the hand-off are the ones the top was built
  on. Their arcs carry the shard's derates. The fast view is a hold view.
  Its data pins are taken at a 5 ps edge and its clock-to-output arcs from
  the earliest path (*brocket-asfs plan*, Shard timing views).
- The SPEF files of the three corners are one extraction, because ASAP7 has
  one RC set.
- The port delays count from the mean register arrival of the corner,
  which the flow's SDC measures at run time. The hand-off SDC names the
  register nearest that mean as a plain reference pin, so there is one file
  a corner, and a file read with another corner's SPEF counts from a
  register up to a few ps off its mean.

Open items
----------

Both levels are signed off in release 1.1, the release run of e6a05ab,
and the hand-off files come from that run's top (top-16). Release 1.0, the
release run of e5ebd4e, was signed off as well, but a second clean build of
its inputs placed the top differently (top-13) and missed two items
(runs/top_repeat.rst). The flow now places the top on one OpenMP thread,
which repeats, and its ECO stage buffers slow shard inputs and pads early
port registers. A clean rebuild of release 1.1's inputs on a second
machine then placed the top differently again (top-17) and missed the
clock skew target, 119.0 ps against 100 ps, with both sign-off runs
passing (runs/skew_rebuild.rst), so the figures below hold for release
1.1's own databases. The following margins of release 1.1 are thin, and
the chip team should know them:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - limit
     - note
   * - clock skew across both levels, midway arrivals, SS
     - 96.1 ps
     - 100 ps
     - Release 1.0 read 92.4 ps and top-13 96.3 ps, so the figure moves
       with the route.
   * - clock insertion from the PLL pin, late, SS
     - 587.0 ps
     - 600 ps
     - Release 1.0 read 545.2 ps and top-13 587.5 ps.
   * - port registers from their mean, ``clk_core``, FF
     - 47.8 ps
     - 55.6 ps
     - The north request registers. The ECO's pad step of release 1.1
       read the slow corner only (44.7 ps there). It now reads both
       corners, and top-19 read 25.4 ps at SS and 24.2 ps at FF
       (runs/skew_rebuild.rst).
   * - hold at the shard's SRAM write data, FF
     - +5.0 ps
     - 0 ps
     - The same alone and in flat timing.
   * - setup at the slow corner, shard
     - +6.3 ps
     - 0 ps
     - From the picker's early-HEAD register to the address of config
       macro 1.
   * - setup at the slow corner, top
     - +10.5 ps
     - 0 ps
     - From a grant FIFO's read pointer to ``gnt1_data[23]``. The worst
       path between registers has +14.5 ps.

Integration results on the final top
------------------------------------

Both results are measured on the routed and extracted top of release 1.1,
built on that run's shard.

.. list-table:: PLL control inputs, release 1.1, slack against 150 ps
   setup and 60 ps hold to ``ref_clk``
   :header-rows: 1

   * - pin
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``div[0]``
     - 9,566.4 ps
     - 136.8 ps
     - 9,690.7 ps
     - 36.4 ps
   * - ``div[1]``
     - 9,576.0 ps
     - 127.1 ps
     - 9,696.9 ps
     - 31.1 ps
   * - ``div[2]``
     - 9,578.8 ps
     - 122.4 ps
     - 9,696.4 ps
     - 31.4 ps
   * - ``div[3]``
     - 9,570.9 ps
     - 132.7 ps
     - 9,692.9 ps
     - 34.5 ps
   * - ``div[4]``
     - 9,546.3 ps
     - 148.0 ps
     - 9,682.0 ps
     - 43.5 ps
   * - ``div[5]``
     - 9,554.0 ps
     - 140.2 ps
     - 9,685.4 ps
     - 40.3 ps
   * - ``bw[0]``
     - 9,554.3 ps
     - 140.4 ps
     - 9,685.7 ps
     - 40.3 ps
   * - ``bw[1]``
     - 9,555.2 ps
     - 139.4 ps
     - 9,685.9 ps
     - 40.0 ps
   * - ``bw[2]``
     - 9,575.9 ps
     - 127.9 ps
     - 9,694.6 ps
     - 33.0 ps
   * - ``enable``
     - 9,581.9 ps
     - 122.6 ps
     - 9,699.6 ps
     - 28.5 ps
   * - ``reset``
     - 9,438.9 ps
     - 131.5 ps
     - 9,630.3 ps
     - 34.6 ps

Every pin meets setup and hold at both corners, the closest being the hold
of ``enable`` at the fast corner, 28.5 ps beyond the 60 ps. The figures come
from ``scripts/targets.py`` on the extracted top and shard of the release
run (``build/targets/run``), which reads its extraction back at each
corner. Top-9's figure of -6.5 ps at ``div[1]`` came from a fast corner
without the wire delays, before 33b66c2. Flat timing of the same pair,
which reads setup +6.3 ps and hold +5.0 ps over both levels, meets these
pins too. The same targets run found ``lock`` reaching three
registers and nothing else. Two are the stages of the core reset
synchronizer, which lock resets at their asynchronous reset pins in
``clk_core``. The third is the first stage of the lock synchronizer in
``clk_ring``.

The bench's reference-reset test runs on the RTL and on the netlists in
every sign-off run (bench and gatesim pass in release 1.1). It writes
a new divider through the ring, sees the PLL restart and reset the core
through lock, and measures the new period. It then sets the PLL reset bit
and clears it. Its last segment follows the programming sequence of
*brocket-asfs interface*. It writes the divider with enable cleared, sees
the core clock stop and writes the enable. It then polls the status
register for lock and then for the sweep, checks traffic against the model
at 1.250 ns and returns the PLL to divider 9.

.. list-table:: VDDA
   :header-rows: 1

   * - figure
     - top-6
     - release 1.1
   * - own net, reaching only the PLL's VDDA pin
     - yes, one port and its own straps
     - yes, two feed points on M7 north of the keep-out (x = 1.5 and
       6.0 um, y = 59.3 um) and own M6 and M7 straps to the PLL's M5 pin
   * - LVS with VDDA as a separate net
     - not read out on its own, because the lvs check of top-6 failed on
       the n-well taps of the merged shard layout
     - lvs passes with 0 shorts and 0 of 23,016 nets open, so VDDA touches
       neither VDD nor VSS
   * - static drop at the PLL's 3 mA
     - 0.57% against 1.5%
     - 0.57% (4 mV at the PLL pin) against 1.5%
