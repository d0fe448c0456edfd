# brocket-asfs

brocket-asfs is the downstream aggregate-service-flow scheduler of a CMTS
traffic manager, built in ASAP7 for a 900 MHz core clock (SS, 0.63 V, 100 C).
It serves 32 service groups of up to eight bonded channels. Eight identical
hardened shard partitions (`asfs_shard`) each own four groups and pick the
next aggregate by deficit round robin, refill and debit its token bucket and
choose its low-latency or classic flow by weight. The top level
(`brocket_asfs`) routes four request streams to the shards, merges their
grants onto four grant streams, fans out the backlog updates and the time
base, runs the register ring and integrates the PLL.

![routed top with its eight shards, top-16 of make signoff of e6a05ab](runs/brocket_asfs_top15.png)

The picture is the routed top of the latest `make signoff` run (top-16, whose
databases equal top-15's): the eight shards (blue), the PLL in the southwest
corner with its keep-out, the top's cells (red) in the strips and channels
and its core clock tree (green).

The current flow is **signed off**. `make signoff` of commit e6a05ab, run
from a clean checkout, rebuilt both levels and gave SIGNOFF PASS at each
(`asfs_shard` 27 passed, `brocket_asfs` 28 passed), and every own check
passed, flat timing included (runs/signoff_e6a05ab.rst). The shard of that
run equals shard-9 and its top equals top-15, database for database.

Release 1.0 (tag `v1.0`, commit b5cddc1) is the earlier release run of
e5ebd4e (runs/release.rst), also signed off at both levels with `--record`
and `--release`. A second clean build of its inputs placed the top
differently (top-13), which missed two items, so the flow now places the
top on one OpenMP thread and its ECO stage has a step for each item
(runs/top_repeat.rst). No release of the current flow has been made yet:
on the databases of the e6a05ab run the shard's `--release` run passed
(28 passed) and `make handoff` built, and the top's `--release` run is
still to be made. The RTL was frozen at 7dd95fc and changed once since,
with its reason (doc/plan.rst, RTL freeze).

## Targets and results

| target | limit | `make signoff` of e6a05ab (top-16) | release 1.0, e5ebd4e (top-12) |
|---|---|---|---|
| grants per shard in saturated windows (`bench_grant_rate_pct`) | 100 | 100 | 100 |
| request to grant latency (`bench_latency_max_cycles`) | at most 16 | 16 | 16 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | shard 96.7% and 95.0%; top 100% and 85.0% | the same |
| coverage, lines and branches | 90% each | shard 98.4% and 97.6%, top 98.7% and 97.3% | the same |
| shard setup and hold, extracted, both modes | 0 ps | setup +6.3 ps (func, SS), hold +5.0 ps (FF) | the same |
| top setup and hold, extracted, both modes | 0 ps | setup +10.5 ps (func, SS), hold +9.8 ps (func, FF), +7.4 ps (shift, FF) | setup +6.3 ps (func, SS), hold +10.1 ps (FF, both modes) |
| flat timing across both levels, extracted | 0 ps | setup +6.3 ps (SS), hold +5.0 ps (FF) | the same |
| clock insertion from the PLL pin (late, SS) | at most 600 ps | 587.0 ps | 545.2 ps |
| clock skew across both levels (midway arrivals) | at most 100 ps | 96.1 ps (SS) | 92.4 ps (SS) |
| static IR drop | 2% (1.5% top, 0.5% shard) | shard 0.38%; top VDD 1.44%, VSS 1.43%, VDDA 0.57% | the same |
| forwarded clocks against the port registers' mean | 55.6 ps | clk_north -1.5 ps (SS), -11.9 ps (FF); clk_east +22.5 ps (SS), +6.6 ps (FF) | clk_north +7.1 ps (SS), -2.6 ps (FF); clk_east +13.1 ps (SS), +0.3 ps (FF) |
| PLL control inputs, 150 ps setup and 60 ps hold to `clk_ref` | both corners | met; worst hold +28.5 ps over the 60 ps at `u_pll/enable` (FF) | met; worst hold +33.6 ps over the 60 ps at `u_pll/div[0]` (FF) |
| shard cells | 48,000 planned size | 47,350 after synthesis, 49,377 routed | the same |
| top cells, own logic | at most 34,000 | 17,387 after synthesis, 22,677 routed | 17,387 after synthesis, 21,621 routed |
| shard die (goal) | 19,950 um2 | 140.724 x 140.670 um, 19,796 um2, 53.86% routed | the same |
| SLVT share of cells | at most 25% | shard 11.7%, top 3.4%, die 11.2% | the same |
| outline, top die (goal) | 2:1, 231,700 um2 | 678.82 x 339.41 um (2.0:1), 230,398 um2 | the same |
| channels between shards | at most 12 um | 11.96 um widest | the same |
| power at the workload | | shard 65.5 mW, top 224.3 mW | shard 65.5 mW, top 224.0 mW |

Figures that rest on the typical-only SRAM views are estimates. Each
column comes from one run from a clean checkout, its sign-off reports and
its own checks (runs/signoff_e6a05ab.rst and runs/release.rst). The shard
of both runs equals shard-9.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`), the full-size RTL of both levels at A = 384, the
reference model, the testbench, sign-off of both levels with every own
check in the release run of e5ebd4e, and the same for the current flow in
the `make signoff` run of e6a05ab.

Open: the top's `--release` run on the databases of the e6a05ab run, which
would make the current flow a release. Some margins are thin, among them
the clock skew (96.1 ps against 100 ps in top-16, 92.4 ps in top-12), the
clock insertion (587.0 ps against 600 ps in top-16), the slow-corner setup
of the shard and of flat timing (+6.3 ps), and the fast-corner offset of
the north request registers against the port-register bar (47.8 ps
against 55.6 ps, since the ECO's pad step reads the slow corner only). The
integration notes list them. In the release run of e5ebd4e `make release`
stopped at its sign-off calls on a flag error, fixed since, and those
calls were then made by hand on the same databases. The test command took
44 to 48 minutes on clean clones against the aim of 20, bound by the top's
mutant run (runs/ci.rst).

## Building

Required tools, installed with the machine image: `signoff` (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 (standard library only).
The ASAP7 platform comes from `$FLOW_HOME/platforms/asap7`.

Test command (what CI runs):

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the testbench against the Python reference model, the shard flow
through global placement with its floorplan and scan check, and
`signoff run --early` on the placed shard and on the top's synthesized
netlist. These groups run side by side on pinned thread counts (at most 10
threads); the top's mutants take longest.

`make signoff` rebuilds both levels from the checkout to GDS, the shard's
ECO stage included, runs `signoff run --record` on the shard beside the
top's build and then on the top, and runs the project's own checks. It
takes about six hours at 8 threads. `make release` adds `make handoff` and a
`signoff run --release` of each level.

`make handoff` writes the hand-off files of both levels into
`build/handoff` from the final databases: the top's GDS with the shards
merged (the PLL is its abstract only, with no layout), LEF and Liberty of
both levels at the slow, typical and fast corners, the final netlists,
SPEF, the SDC of each mode, the PLL's views and model, and flat timing.
None of them is committed.

Other targets: `make shard-place`, `make shard-views`, `make top-place`,
the later stages of each level (`shard-cts`, `shard-grt`, `shard-route`,
`shard-eco`, `shard-vt`, `shard-final`, `shard-gds`, `shard-signoff`, `top-cts`,
`top-route`, `top-eco`, `top-vt`, `top-final`, `top-gds`, `top-signoff`), the project's own
checks (`make own-checks`: four-state reset simulation, scan shift, flat
timing, the forwarded clocks and the targets that `signoff` does not
measure, each with its bad input), `make lint`, `make model-check` and `make views` (PLL views from
`views/make_pll_views.py`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `shard/`, `top/` |
| `models/` | simulation models of the SRAM macros and the PLL |
| `tb/` | top-level testbench |
| `model/` | cycle-level Python reference model and trace replay |
| `views/` | PLL LEF and Liberty, with their generator |
| `flow/` | ORFS settings, constraints by mode and the own Tcl stages per level |
| `scripts/` | floorplan check, model check and the own checks |
| `tests/cases/` | bad inputs that each own check must fail on |
| `signoff/` | sign-off configuration per level, locked limits, open items |
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |
