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
reads the project's SDC of each mode in one ``openroad`` session on the
final database and its SPEF, as sign-off reads it: the tree built, the mode
set in a Tcl and an environment variable, every clock propagated. The
session holds the slow, typical and fast corners at once, so
``at_mean_arrival`` takes the register nearest the mean arrival at all
three. ``write_sdc`` then writes the constraints back: every port delay
names that register's clock pin as ``-reference_pin``, the case analysis
and derates are written out, and library cells are named without their
library. A line ``set_operating_conditions -analysis_type on_chip_variation``
is added, because sign-off times in that analysis and ``write_sdc`` does not
write it. The script fails if the result still holds ``source``, ``::env``,
``set``, ``proc`` or control flow, or has no port delay with a reference
pin. The head of each file names the generator, the database, the commit,
the reference registers and the mean arrivals.

Sign-off picks the reference register in each corner's session on its own,
so its pins differ by corner, while the plain SDC has one pin per clock.
For the shard the choices were:

.. list-table:: Reference registers of ``clk_core``, shard, func
   :header-rows: 1

   * - session
     - register
   * - sign-off, SS
     - ``u_picker.cand_owes[94]``
   * - sign-off, TT
     - ``u_picker.owed_high[52]``
   * - sign-off, FF
     - ``u_picker.cand_owes[27]``
   * - plain SDC, all three corners
     - ``u_picker.owed_high[52]``

How sign-off applies the 5% on-chip variation was read from its session
script (``timing/MODE/CORNER/sta.tcl`` under its ``--out`` folder). The
derates are the SDC's own, and the script adds no derate of its own. After
the SDC it propagates every clock, sets the on-chip variation analysis,
enables recovery, removal and gated-clock checks (the defaults of ``sta``
as well) and reads the SPEF again, so that the SDC's ``set_load`` reaches
the reduced nets. Its extraction (``parasitics/SS.spef``, one file for all
three corners) differs from the flow's ``6_final.spef`` only in the date
and the divider character of the header.

Check
-----

``scripts/handoff_timing.py`` (``make handoff-timing``) times the hand-off
files alone in bare ``sta`` sessions, one mode and corner a session: the
level's netlist, the kit's Liberty of the corner (and for the top the
hand-off's shard and PLL views), the plain SDC and then the SPEF. It reads
the worst setup and hold of each session and compares them with the
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` figures of
the level's sign-off run. It fails on a difference over 1 ps, on a warning
about the SDC, on a partly annotated net, and whenever a file, a figure or
a report line is missing. ``make handoff-timing-bad`` runs it on a copy of
the SDCs in which the shard's request budget on ``req_valid`` is raised
from 400 to 1,000 ps in func (``tests/cases/handoff_sdc_request_budget.sed``).

Shard
-----

The shard was the final database of the build of 24dbb00, whose flow and
constraints are those of release 1.1. Sign-off ran as ``signoff run
--only timing -j 2`` on a copy of ``signoff/asfs_shard.toml`` that points
at that database (the change that ``make shard-signoff`` makes), and gave
SIGNOFF PARTIAL with the 8 timing checks passed in 8 min 37 s. The plain
SDCs were written by ``scripts/handoff_sdc.py`` in 3 min 49 s, and the
shard's netlist and SPEF as ``scripts/handoff.py`` writes them.

.. code-block:: text

   # asfs_shard constraints in mode func (ps, fF), written by scripts/handoff_sdc.py from flow/shard/asfs_shard.sdc
   ...
   #   clk_core  u_picker.owed_high[52]$_DFF_P_/CLK
   #   clk_ring  node_req_rdata[38]$_DFFE_PP_/CLK
   ...
   set_input_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_picker.owed_high[52]$_DFF_P_/CLK}] [get_ports {req_valid}]
   ...
   set_case_analysis 0 [get_ports {scan_en}]
   set_case_analysis 0 [get_ports {test_mode}]
   set_timing_derate -early 0.9500
   set_timing_derate -late 1.0500
   set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {*/fakeregfile_128x64}]

``make handoff-timing`` on those files took 3 min 2 s:

.. code-block:: text

   INFO design        mode   corner    setup, sign-off  hand-off  hold, sign-off  hand-off  (ps)
   INFO asfs_shard    func   fast               128.88    129.21            4.96      4.96
   INFO asfs_shard    func   slow                 6.26      6.26           22.58     22.58
   INFO asfs_shard    func   typical             98.40     98.40           11.97     11.97
   INFO asfs_shard    shift  fast               652.85    652.85            4.96      4.96
   INFO asfs_shard    shift  slow               288.69    288.69           22.58     22.58
   INFO asfs_shard    shift  typical            533.02    533.02           11.97     11.97
   PASS handoff timing: 6 sessions, worst setup and hold within 1 ps of sign-off

The one difference, 0.33 ps at the fast corner in func, is the reference
register. The worst setup there ends at ``now[0]``, behind the
``time_now`` port, whose budget counts from ``owed_high[52]`` in the plain
SDC and from ``cand_owes[27]`` in sign-off's session. The slow corner's
worst setup, +6.26 ps from ``u_picker.early_l_low[1][2]`` to the address
of config macro 1, and the fast corner's worst hold, +4.96 ps from
``u_datapath.s5_deficit_fields[21]`` to the write data of deficit macro 1,
start and end inside the shard, and both sessions read them alike:

.. code-block:: text

   u_tables.u_config_mem[1].u_sram.u_sram/addr_in[0] (fakeram_256x64) 1204.42 1198.17    6.26 (MET)
   u_tables.u_deficit_mem[1].u_sram.u_sram/wdata_in[21] (fakeregfile_128x64)  200.12  205.08    4.96 (MET)

On its bad input the check failed as it should:

.. code-block:: text

   INFO asfs_shard    func   slow                 6.26    -64.07           22.58     22.58
   FAIL handoff timing: 3 figures differ from sign-off by more than 1 ps, first asfs_shard func fast setup -0.80 ps against sign-off's +128.88 ps
   PASS handoff-timing-bad: the check failed on its bad input as expected

Given a sign-off folder without a report it stops with ``FAIL handoff
timing: sign-off report ... not found``.

Neighbours
----------

``views/brocket_asfs_neighbours.sdc`` is committed, not generated. Its
delays follow from the budgets and the forwarded-clock offsets of release
1.1 (*brocket-asfs integration notes*, Constraints at the neighbours). It
was read in ``sta`` at SS with a stand-in netlist that puts an RVT flop on
every neighbour port, which is not a project check. ``check_setup``
reported nothing, and the required times at the ports came out as
intended:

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
