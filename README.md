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

![routed top with its eight shards, run top-10](runs/brocket_asfs_route.png)

The picture is the routed top of run top-10: the eight shards (blue), the
PLL in the southwest corner with its keep-out, the top's cells (red) in the
strips and channels and its core clock tree (green).

The shard partition is **signed off**: shard-9 gives SIGNOFF PASS. The top
level is **not signed off**. Top-10, built in the same session on shard-9's
views and GDS, passes every sign-off check that has run on it (28 passed,
levels included), but no single `signoff run` with every check has been
made on it: its drc and mutants ran as runs of their own (see below), and a
run with `--only` is no sign-off. Of the project's own checks, flat timing
misses hold by 1.2 ps inside the shards; the others pass. The RTL was frozen at 7dd95fc and changed
once since, with its reason (doc/plan.rst, RTL freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| grants per shard in saturated windows (`bench_grant_rate_pct`) | 100 | 100 | shard-9 and top-10 sign-off, bench of d284d88 |
| request to grant latency (`bench_latency_max_cycles`) | at most 16 | 16 | shard-9 and top-10 sign-off |
| mutants caught, all and control | 26 of 30 and 14 of 20 | shard 96.7% and 95.0% (shard-9 sign-off); top: 30 of 30 and 17 of 20 | shard-9 sign-off; top-10 mutants run |
| coverage, lines and branches | 90% each | shard 98.4% and 97.6%, top 98.7% and 97.3% | shard-9 and top-10 sign-off |
| shard setup and hold, extracted, both modes | 0 ps | setup +6.3 ps (func, SS), hold +5.0 ps (FF) | shard-9 sign-off, flow 1e13d74 |
| top setup and hold, extracted, both modes | 0 ps | setup +6.3 ps (func, SS), hold +10.0 ps (func, FF), +7.9 ps (shift, FF) | top-10 sign-off, flow e5a1007 |
| flat timing across both levels, extracted | 0 ps | setup +5.8 ps (SS); hold -1.2 ps (FF) on shard registers that the shard alone meets with +5.0 ps, a miss | scripts/flat_timing.py of 8d22a90 on top-10 with shard-9 |
| clock insertion from the PLL pin (late, SS) | at most 600 ps | 571.9 ps to a token macro of `u_shard3` | scripts/targets.py on top-10 with shard-9 |
| clock skew across both levels (midway arrivals) | at most 100 ps | 89.1 ps (SS), from a grant-merge flop to that macro | scripts/targets.py on top-10 with shard-9 |
| shard clock tree (plan: 200 ps, 40 ps spread) | share of the above | 169.4 to 210.8 ps, 41.5 ps spread (SS) | shard-9 |
| static IR drop | 2% (1.5% top, 0.5% shard) | shard 0.38%; top VDD 1.44%, VSS 1.43%, VDDA 0.57% | shard-9, top-10 sign-off |
| forwarded clocks against the port registers' mean | 55.6 ps | clk_north -0.9 ps (SS), -11.2 ps (FF); clk_east +21.3 ps (SS), +5.2 ps (FF) | scripts/forwarded_clocks.py on top-10 |
| PLL control inputs, 150 ps setup and 60 ps hold to `clk_ref` | both corners | met at both corners; worst hold +28.4 ps over the 60 ps at `u_pll/enable` (FF) | scripts/targets.py on top-10 |
| shard cells | 48,000 planned size | 47,350 after synthesis, 49,377 routed | shard-9 |
| top cells, own logic | at most 34,000 (twice the 17,000 estimate) | 17,396 after synthesis, 21,693 routed | top-4, top-10 |
| shard die (goal) | 19,950 um2 | 140.724 x 140.670 um, 19,796 um2, 53.86% routed | shard-9 |
| SLVT share of cells | at most 25% | shard 11.7%, top 3.4% | shard-9, top-10 |
| outline, top die (goal) | 2:1, 231,700 um2 | 678.82 x 339.41 um (2.0:1), 230,399 um2 | top-10 |
| channels between shards | at most 12 um | 11.96 um widest | scripts/targets.py on top-10 |

Figures that rest on the typical-only SRAM views are estimates. Shard-9
was built with the flow of 1e13d74 and top-10 with that of e5a1007, both on
RTL ae18f66 and on one machine in one session (runs/shard_route.rst,
runs/top_route.rst). The own checks ran on both final databases with the
scripts of e5a1007.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`), the full-size RTL of both levels at A = 384, the
reference model, the testbench, the mutant and coverage bars at both
levels, the PLL views and the hand-off target. The shard is signed off
(shard-9). At the top (top-10): setup and hold in both modes, clocks and
port skew, electrical, lvs with VDDA a separate net, ir, routing,
crossings, equivalence, bench, gatesim and levels pass.

Open, each listed in `signoff/pending` where it is a miss:

- The top (top-10) has not had one `signoff run` with every check. Its
  run with `--only` (every group but drc and mutants, 4 threads, out folder
  `build/top/signoff`) passed 28 checks, levels and record among them; drc
  passed on its own (`--only drc`, 4,352 s, 463 of 2,312 windows) and so
  did the mutants (`--only mutants`, 30 of 30, control 17 of 20). The
  verdict of those runs is SIGNOFF PARTIAL, which is no sign-off, so the
  release run of `make signoff` is still to be made.
- Flat timing (top-10 on shard-9, scripts of 8d22a90) misses hold at FF
  by 1.2 ps at a ring reset flop of `u_shard0` and by 2.1 ps at scan inputs
  inside the shards, paths that the shard's own run meets with +5.0 ps.
  The shard keeps too little hold margin for the few ps by which flat
  timing reads worse (`signoff/pending`).
- The shard's tree reaches 210.8 ps at its latest SRAM pin, 10.8 ps over
  the plan's share, and the top's shard pins come 8 to 20 ps over theirs;
  insertion (571.9 ps) and skew (89.1 ps) still meet the limits.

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
ECO stage included, runs `signoff run` on the shard and then on the top, and
runs the project's own checks. It takes several hours.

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
