Plain SDC in the hand-off
=========================

Until this change every ``DESIGN_MODE.sdc`` that ``make handoff`` wrote was
the project's SDC of the level with the mode's variables set at its top.
It sourced the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, and
the SDCs read their mode and, at the top, the flat-timing reference pins
from environment variables. A chip session without the tool could not
load them.

Fix
---

``scripts/handoff_sdc.py``, which ``make handoff`` calls for both levels,
reads the project's SDC in one ``openroad`` session for each mode and
corner on the final database and its SPEF, as sign-off reads it: the
corner's Liberty, the tree built, the mode and corner set in Tcl and
environment variables, every clock propagated. ``write_sdc`` then writes
the constraints back as ``DESIGN_MODE_CORNER.sdc``. Every port delay names
the clock pin of its reference register as ``-reference_pin``, the case
analysis and the derates are written out, and library cells are named
without their library. A line ``set_operating_conditions -analysis_type
on_chip_variation`` is added, because sign-off times in that analysis and
``write_sdc`` does not write it. The script fails if the result still holds
``source``, ``::env``, ``set``, ``proc`` or control flow, or has no port
delay with a reference pin. The head of each file names the generator, the
database, the commit, and the reference registers with their mean arrival.

We first wrote one file per mode, from a session holding all three
corners, in which ``at_mean_arrival`` takes the register nearest the mean
at every corner. That missed sign-off at the top by up to 3 ps. Sign-off
reads the SDC in one session a corner, and each session takes the register
nearest its own corner's mean, so the reference register differs between
corners. At the top no core register is nearer than 1.86 ps to the mean
at all three corners at once (from the latencies in sign-off's
``sta.tsv``):

.. list-table:: Reference registers of the top's ``clk_core``, func, offset from each corner's mean (ps)
   :header-rows: 1

   * - register
     - chosen by
     - SS
     - TT
     - FF
   * - ``u_grant_merge.return_word[208]``
     - sign-off and the plain SDC at SS
     - 0.00
     - -4.38
     - -7.45
   * - ``u_grant_merge.g_stream[3].u_fifo.entry[531]``
     - sign-off and the plain SDC at TT
     - -5.08
     - 0.00
     - +2.67
   * - ``u_grant_merge.g_stream[1].u_fifo.entry[51]``
     - sign-off and the plain SDC at FF
     - -3.11
     - -1.13
     - 0.00
   * - ``u_grant_merge.g_stream[1].u_fifo.entry[89]``
     - the first version, all corners at once
     - -1.86
     - -0.03
     - +1.03

The per-corner files take exactly the registers that sign-off's sessions
took, at both levels, for every clock.

How sign-off applies the 5% on-chip variation was read from its session
script (``timing/MODE/CORNER/sta.tcl`` under its ``--out`` folder). The
derates are the SDC's own, and the script adds none. After the SDC it
propagates every clock, sets the on-chip variation analysis, enables
recovery, removal and gated-clock checks (the defaults of ``sta`` as well)
and reads the SPEF again, so that the SDC's ``set_load`` reaches the
reduced nets. Its extraction (``parasitics/SS.spef``, one file for all
three corners) differs from the flow's ``6_final.spef`` only in the date
and the divider character of the header, so the hand-off SPEF serves.

Check
-----

``scripts/handoff_timing.py`` (``make handoff-timing``) times the hand-off
files alone in bare ``sta`` sessions, one mode and corner a session: the
level's netlist, the kit's Liberty of the corner (and for the top the
hand-off's shard and PLL views), the plain SDC and then the SPEF. It reads
the worst setup and hold of each session and compares them with the
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` figures of
the level's sign-off run. It fails on a difference over 1 ps, on a warning
about the SDC that sign-off's session of the same mode and corner did not
give, on a partly annotated net, and whenever a file, a figure or a report
line is missing. The top's sessions give one such warning in sign-off too,
``'u_pll/lock' is not a valid start point``. ``make
handoff-timing-bad`` runs it on a copy of the SDCs in which the shard's
request budget on ``req_valid`` is raised from 400 to 1,000 ps in func
(``tests/cases/handoff_sdc_request_budget.sed``). ``make release`` runs
both after the hand-off.

Runs
----

The databases were the final shard and top built from 24dbb00. The shard's
flow and constraints are those of release 1.1. The top was built with
uncommitted changes to four files of its flow (``top.mk`` and the
arrivals, clock tree and ECO stages), so it is no release top. Sign-off ran as ``signoff run --only timing -j 2`` on a
copy of each level's configuration pointed at those databases (what
``make shard-signoff`` and ``make top-signoff`` do), and gave SIGNOFF
PARTIAL with the 8 timing checks passed at each level (shard 8 min 37 s,
top 5 min 5 s). ``make handoff`` of c95a6f0 then wrote 41 files in 20 min
44 s on one thread a session, flat timing beside it (setup +6.3 ps, hold
+5.0 ps, PASS).

A plain SDC begins:

.. code-block:: text

   # brocket_asfs constraints in mode func at the slow corner (SS), in ps and fF
   ...
   #   clk_core  u_grant_merge.return_word[208]$_DFF_P_/CLK, mean 536.69 ps
   #   clk_ref   u_top_control.pll_bw[1]$_SDFFE_PN0P_/CLK, mean 62.90 ps
   #   clk_ring  u_top_control.u_pll_handshake.u_dst_reset_sync.meta$_DFF_P_/CLK, mean 181.47 ps
   ...
   set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_grant_merge.return_word[208]$_DFF_P_/CLK}] [get_ports {req0_valid}]
   ...
   set_case_analysis 0 [get_pins {u_shard0/gnt_aggregate[9]}]

``make handoff-timing`` on the hand-off folder took 4 min 36 s:

.. code-block:: text

   INFO design        mode   corner    setup, sign-off  hand-off  hold, sign-off  hand-off  (ps)
   INFO asfs_shard    func   fast               128.88    128.88            4.96      4.96
   INFO asfs_shard    func   slow                 6.26      6.26           22.58     22.58
   INFO asfs_shard    func   typical             98.40     98.40           11.97     11.97
   INFO asfs_shard    shift  fast               652.85    652.85            4.96      4.96
   INFO asfs_shard    shift  slow               288.69    288.69           22.58     22.58
   INFO asfs_shard    shift  typical            533.02    533.02           11.97     11.97
   INFO brocket_asfs  func   fast               277.03    277.03           10.19     10.19
   INFO brocket_asfs  func   slow                 8.69      8.69           40.66     40.66
   INFO brocket_asfs  func   typical            194.02    194.02           23.61     23.61
   INFO brocket_asfs  shift  fast               601.43    601.43            8.56      8.56
   INFO brocket_asfs  shift  slow               179.41    179.41           18.91     18.91
   INFO brocket_asfs  shift  typical            453.93    453.93           18.52     18.52
   PASS handoff timing: 12 sessions, worst setup and hold within 1 ps of sign-off (largest difference 0.000 ps)

The worst paths are the same as in sign-off's reports, for example the
top's slow setup and hold in func:

.. code-block:: text

   u_grant_merge.merge_word[119]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1515.21 1506.51    8.69 (MET)
   u_update_fanout.slot_aggregate[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  559.15  599.81   40.66 (MET)

The second starts at the port ``upd0_data[20]``, so it moves with the
reference register. With the first version's one file per mode it read:

.. code-block:: text

   u_update_fanout.slot_aggregate[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  559.15  596.84   37.68 (MET)

.. list-table:: Largest difference from sign-off (ps)
   :header-rows: 1

   * - hand-off SDC
     - shard
     - top
     - sessions over 1 ps
   * - one file per mode, register chosen at all corners at once
     - 0.33 (func, FF setup, ``time_now`` port)
     - 2.98 (func and shift, SS hold)
     - 3 of 12, top only
   * - one file per mode and corner
     - 0.000
     - 0.000
     - none

On its bad input (``make handoff-timing-bad``, 4 min 51 s) the check
failed as it should:

.. code-block:: text

   INFO asfs_shard    func   slow                 6.26    -64.53           22.58     22.58
   FAIL handoff timing: 3 figures differ from sign-off by more than 1 ps, first asfs_shard func fast setup -1.13 ps against sign-off's +128.88 ps
   PASS handoff-timing-bad: the check failed on its bad input as expected

Given a sign-off folder without a report it stops with ``FAIL handoff
timing: sign-off report ... not found``, and with a reference register
renamed in the SDC (an edit by hand, not a committed case) ``sta`` stops
with ``Error 130: ... pin not found`` and the check fails.

Neighbours
----------

``views/brocket_asfs_neighbours.sdc`` is committed, not generated. Its
delays follow from the budgets and the forwarded-clock offsets of release
1.1 (*brocket-asfs integration notes*, Constraints at the neighbours), not
from the top of this run. It was read in ``sta`` at SS with a stand-in
netlist that puts an RVT flop on every neighbour port, which is not a
project check. ``check_setup`` reported nothing, and the required times
at the ports came out as intended:

.. code-block:: text

   == req0_valid
   -576.00  500.00   output external delay
      3.90   11.90   output external delay
   == gnt1_ready
   -678.50  397.50   output external delay
     -8.00    0.00   output external delay
   == gnt3_data[0]
    656.00  656.00 ^ input external delay
      1.40    1.40 v input external delay

Not run
-------

The hand-off SDCs were compared with sign-off's timing check only. The
chip side was not timed against the block, since the block's Liberty has
no arcs for the request and grant ports. The neighbours' file was not
checked against the offsets of this run's top, which the forwarded-clock
check would measure.
