Hold through the shard views against flat timing
================================================

Flat timing of top-10 on shard-9 (``scripts/flat_timing.py`` of 8d22a90)
missed hold at the fast corner by 1.2 ps, while the top's own sign-off
through the shard views read +10.0 ps. The worst flat path is the ring
reset into shard 0:

.. code-block:: text

   u_shard0/u_ring_reset.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  353.21  352.06   -1.15 (VIOLATED)
   u_shard3/u_ring_reset.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  332.42  333.47    1.05 (MET)

and the worst core-clock path is a grant bit of shard 4 into the top's
return stage:

.. code-block:: text

   u_grant_merge.return_word[161]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  408.23  411.41    3.18 (MET)

Both paths cross the shard boundary, and both were timed again through the
fast view on the same top netlist and SPEF (``sta``, one thread, mode func,
FF). The view read +11.84 ps on the first and +32.79 ps on the second.

Cause
-----

The view's hold arc for ``ring_rst_n`` was 18.13 ps (fall). Flat timing
puts 45.3 ps of early delay from the pin to the flop's D and 71.9 ps of
late clock from ``ring_clk`` to its CLK, which with the flop's 5.0 ps hold
amounts to an arc of 31.6 ps. The view had been written with an 80 ps edge
at every data pin, the bound that its setup arcs are taken at, and the
slower edge adds delay in the first of the pin's four hold buffers. The
top's driver gives the pin a 10 ps edge.

On the grant bit the model writer's clock-to-output arc is the latest path,
derated late (186.6 ps from the clock pin as the top read it). The top took
that arc for hold too. The earliest path from the clock pin in flat timing
is 156.2 ps.

Fix
---

``flow/shard/abstract.tcl`` writes the fast view as a hold view (commit
e5ebd4e). Its data pins get a 5 ps edge, and each clock-to-output arc is
measured again on the earliest path, with the derates, and
``flow/shard/view_checks.py`` scales the model's table to it. Its
``max_transition`` stays at 80 ps. The slow and typical views are as
before.

.. list-table:: Hold at FF on the top-10 netlist and SPEF, func (ps)
   :header-rows: 1

   * - path
     - fast view of shard-9 before
     - hold view of shard-9
     - flat
   * - ring reset into ``u_shard0/ring_rst_n``
     - +11.84
     - -4.15
     - -1.15
   * - ``u_shard4/gnt_aggregate[3]`` into ``return_word[161]``
     - +32.79
     - +6.96
     - +3.18

The hold arc of ``ring_rst_n`` went from 18.13 to 34.12 ps, and the
grant bit's clock-to-output from 202.5 to 174.3 ps at 12 fF in the table.
The view now reads the ring reset 3 ps early, which is safe, and the grant
bit 3.8 ps late. The rest of the second gap is the top's own early derate,
which the top applies to the model's already derated arc.

Top-11 on the hold view
-----------------------

Top-11 (``build/top11``, 6 threads) was built from synthesis to GDS with
the flow of e5ebd4e on shard-9 and its new views. Its ECO stage found 25
hold misses in func at the fast corner and added 40 hold buffers. The final
stage reads setup +5.1 ps and hold +9.9 ps in func. Flat timing
(``scripts/flat_timing.py``, ``build/flat11``) then passes:

.. code-block:: text

   INFO corner mode   setup WNS ps  hold WNS ps
   INFO slow   func            6.3         20.1
   INFO slow   shift         164.2         20.1
   INFO fast   func          293.2          5.0
   INFO fast   shift         591.2          5.0
   PASS flat timing: setup WNS 6.3 ps, hold WNS 5.0 ps over slow and fast, func and shift

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - top
     - setup, SS
     - hold, FF
   * - top-10 on shard-9's earlier views
     - +5.8
     - -1.2
   * - top-11 on shard-9's hold view
     - +6.3
     - +5.0

The worst flat hold path is now the one inside the shard at an SRAM write
input, which the shard's own run meets with the same +5.0 ps. The targets
script on top-11 passes 14 of 14, with insertion at 587.5 ps (top-10:
571.9 ps) and skew at 96.3 ps (top-10: 89.1 ps), both from top flops of the
grant merge, and the forwarded clocks pass at both corners.

Not checked
-----------

* Only these two paths were compared one by one. Every other boundary path
  is judged by flat timing of top-11.
* Top-11 had no sign-off run. The release run builds the same flow at
  8 threads and signs it off.
* Setup at the fast corner reads the hold view too, and is a few
  picoseconds optimistic on boundary paths that have several hundred
  picoseconds of slack.
