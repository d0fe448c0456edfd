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

![routed shard partition, run shard-6](runs/asfs_shard_final.png)

The design is **not signed off**. Both levels have been routed, extracted,
streamed to GDS and run through `signoff run` in both modes, and neither
passes yet. The RTL is frozen at commit 7dd95fc (doc/plan.rst, RTL freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| grants per shard in saturated windows (`bench_grant_rate_pct`) | 100 | 100 | bench `workload`, RTL 7dd95fc |
| request to grant latency (`bench_latency_max_cycles`) | at most 16 | 16 | bench `four_streams` and `workload`, RTL 7dd95fc |
| mutants caught, all and control | 85% and 70% | shard 28 and 19 of 30 and 20, top 28 and 17 of 30 and 20 | runs/function.rst |
| coverage, lines and branches | 90% each | shard 98.4% and 97.1%, top 98.7% and 96.8% | runs/function.rst |
| shard setup and hold, extracted, both modes | 0 ps | setup -11.4 ps (func, SS), hold +5.8 ps (FF) | runs/shard_route.rst, shard-6 |
| top setup and hold, extracted, both modes | 0 ps | setup -64.7 ps (func, SS), hold -44.4 ps (func) and -17.3 ps (shift) at FF | runs/top_route.rst, top-6 |
| flat timing across both levels, extracted | 0 ps | setup -198.3 ps, hold -44.4 ps | runs/top_route.rst, top-6 with the shard-5 route |
| clock insertion from the PLL pin | at most 600 ps | 612.0 ps to the latest shard SRAM, 596.8 ps to the latest shard flop (slow corner) | runs/top_route.rst, top-6 with the shard-5 route |
| clock skew across both levels | at most 100 ps | 195.9 ps (117.6 ps over flops) | runs/top_route.rst, top-6 with the shard-5 route |
| static IR drop | 2% (1.5% top, 0.5% shard) | shard 0.44%; top VDD 1.22%, VSS 1.45%, VDDA 0.57% | runs/shard_route.rst, shard-6; runs/top_route.rst, top-6 |
| shard cells | 24,000 estimate (48,000 planned size in the limits) | 47,962 after synthesis at A = 384, 49,556 routed | runs/shard_route.rst, shard-6 |
| top cells, own logic | 17,000 estimate (34,000 planned size in the limits) | 17,396 after synthesis, 20,668 routed | runs/placement.rst, top-4; runs/top_route.rst, top-6 |
| shard utilization at the floorplan | 52% (macros counted) | 51.97% (53.65% routed) | runs/placement.rst, shard-5; shard-6 |
| SLVT share of cells | at most 25% | shard 13.6%, top 3.6%, whole die 13.0% | shard-6, top-6 |
| outline | 2:1 rectangle | 680.35 x 340.175 um (2.0:1) | runs/placement.rst, top-4 |
| channels between shards | at most 12 um | 11.97 and 11.88 um | runs/placement.rst, top-4 |

Figures that rest on the typical-only SRAM views are estimates.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the full-size RTL of both levels at
A = 384 (frozen), the reference model, the testbench (twelve runs, all
passing on the RTL and on both levels' netlists), the mutant and coverage
bars at both levels, the PLL views, and both levels routed to GDS.

Open, each listed in `signoff/pending` with its figure:

- The shard (runs/shard_route.rst, shard-6): setup -11.4 ps on the S2 path
  from token macro 0 into `s3_elapsed`, one clock pin and one data pin over
  their slew limits, a short at a pin of config macro 1, and the rtl check,
  whose register pairing fails on the picker's two-dimensional arrays and
  the replica flops.
- The top (runs/top_route.rst, top-6): setup -64.7 ps on the update words
  into the far shards, hold misses on the ring reset pipelines, port
  register skew up to 64.8 ps, slew on the ring tree's upper net, 30 ports
  without a buffer, and n-wells without a tap in the merged shard layout
  (lvs). Grid, IR drop and routing pass. It was built on the views of the
  shard-5 route, not yet on those of shard-6.
- Flat timing across both levels and the clock targets, measured by the
  project's own scripts (`make own-checks`).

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
netlist.

`make signoff` rebuilds both levels from the checkout to GDS, the shard's
ECO stage included, runs `signoff run` on the shard and then on the top, and
runs the project's own checks. It takes several hours.

Other targets: `make shard-place`, `make shard-views`, `make top-place`,
the later stages of each level (`shard-cts`, `shard-grt`, `shard-route`,
`shard-eco`, `shard-final`, `shard-gds`, `shard-signoff`, `top-cts`,
`top-route`, `top-final`, `top-gds`, `top-signoff`), the project's own
checks (`make own-checks`: four-state reset simulation, scan shift, flat
timing and the targets that `signoff` does not measure, each with its bad
input), `make lint`, `make model-check` and `make views` (PLL views from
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
