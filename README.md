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

![routed top with its eight shards, release 1.1 (top-16)](runs/brocket_asfs_top15.png)

The picture is the routed top of release 1.1 (top-16): the eight shards
(blue), the PLL in the southwest corner with its keep-out, the top's cells
(red) in the strips and channels and its core clock tree (green). Drawn
from that run's final database, it is the same file as top-15's.

Release 1.1 is **signed off**, and the RTL of this commit is **not signed
off** (below). Release 1.1 (tag `v1.1`, commit 49ea599) is the release run of commit e6a05ab from a clean checkout (runs/release.rst),
and its build inputs are e6a05ab's: `make signoff`
rebuilt both levels and gave SIGNOFF PASS at each, every own check passed,
flat timing included, `make handoff` built the hand-off files, and the
`signoff run --release` of each level passed on the same databases
(`asfs_shard` 28 passed, `brocket_asfs` 29 passed). Every
figure below comes from that run. Release 1.0 (tag `v1.0`, commit b5cddc1)
was the earlier release run of e5ebd4e, whose top placement did not
repeat (runs/top_repeat.rst). The RTL was frozen at 7dd95fc and changed
once before release 1.1, with its reason (doc/plan.rst, RTL freeze).

The RTL of this commit is not the released one. Five faults found by
driving the block at its ports (a short core reset or a stopped PLL could
stop the ring, a short ring reset let old words out, a PLL control write
during a reference reset was lost, and a ring reset without a core clock
left the shard registers as they were) are repaired at both levels, each
with a bench case that failed before the repair (doc/design_review.rst, D1
to D5; runs/reset_repairs.rst). The RTL also has the revised deficit round
robin rule of review finding W1, which gives every backlogged aggregate of
a group at least 95% of the group's mean bytes under interleaved open
turns (*brocket-asfs interface*, section "Byte shares") and bounds the
deficit so that it can no longer wrap (D6). The
rule's cases in the bench's ``drr`` run pass, and the model check replays
every bench run with no mismatch. The results below are release 1.1's, of
the RTL before these changes, and how far the rebuild from this RTL has
got is stated under *What is closed and what is open*. The layout trial of the repairs alone, without the rule, found what they
needed from the flow and the constraints (runs record *Layout trial of the
repaired RTL*).

A clean `make signoff` of 6d91e73, whose build inputs are release 1.1's,
on a second machine built another top (top-17) and missed the clock skew
target: 119.0 ps against 100 ps, while both sign-off runs passed
(runs/skew_rebuild.rst). Release 1.1's signed-off statement therefore
holds for its own databases only, and the miss stands in
`signoff/pending` until a fixed flow passes. The figures of a run repeat
on one machine: the top's placement, on one thread, gave the same database
on three machines of this kind, but the rebuild above gave another. A
rebuild elsewhere can therefore give another top, which must still meet
every target. The clock and ECO stages of this commit hold the skew on any
placement: 80.6 ps on the one-thread placement (top-19) and 79.6 ps on
another (top-20), against 100 ps. They have not been through a release
run yet.

## Targets and results

| target | limit | release 1.1, e6a05ab |
|---|---|---|
| grants per shard in saturated windows (`bench_grant_rate_pct`) | 100 | 100 |
| request to grant latency (`bench_latency_max_cycles`) | at most 16 | 16 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | shard 96.7% and 95.0%; top 100% and 85.0% |
| coverage, lines and branches | 90% each | shard 98.4% and 97.6%, top 98.7% and 97.3% |
| shard setup and hold, extracted, both modes | 0 ps | setup +6.3 ps (func, SS), hold +5.0 ps (FF) |
| top setup and hold, extracted, both modes | 0 ps | setup +10.5 ps (func, SS), hold +9.8 ps (func, FF), +7.4 ps (shift, FF) |
| flat timing across both levels, extracted | 0 ps | setup +6.3 ps (SS), hold +5.0 ps (FF) |
| clock insertion from the PLL pin (late, SS) | at most 600 ps | 587.0 ps |
| clock skew across both levels (midway arrivals) | at most 100 ps | 96.1 ps (SS) |
| static IR drop | 2% (1.5% top, 0.5% shard) | shard 0.38%; top VDD 1.44%, VSS 1.43%, VDDA 0.57% |
| forwarded clocks against the port registers' mean | 55.6 ps | clk_north -1.5 ps (SS), -11.9 ps (FF); clk_east +22.5 ps (SS), +6.6 ps (FF) |
| PLL control inputs, 150 ps setup and 60 ps hold to `clk_ref` | both corners | met; worst hold +28.5 ps over the 60 ps at `u_pll/enable` (FF) |
| shard cells | 48,000 planned size | 47,350 after synthesis, 49,377 routed |
| top cells, own logic | at most 34,000 | 17,387 after synthesis, 22,677 routed |
| shard die (goal) | 19,950 um2 | 140.724 x 140.670 um, 19,796 um2, 53.86% routed |
| shard utilization at the floorplan | 52% +/- 1 | inside the window (targets script); the RTL of this commit reads 67.12% (floorplan check, run shard-w1b), listed in `signoff/pending` |
| SLVT share of cells | at most 25% | shard 11.7%, top 3.4%, die 11.2% |
| outline, top die (goal) | 2:1, 231,700 um2 | 678.82 x 339.41 um (2.0:1), 230,398 um2 |
| channels between shards | at most 12 um | 11.96 um widest |
| power at the workload |  | shard 65.5 mW, top 224.3 mW |

Figures that rest on the typical-only SRAM views are estimates. The shard
of the run equals shard-9 in every final report.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`), the full-size RTL of both levels at A = 384, the
reference model, the testbench, and sign-off of both levels with every own
check in the release run of e6a05ab, for the RTL before the reset repairs.

Open: the rebuild and sign-off of both levels with the repaired RTL and
the W1 rule. Since f24d46d the shard's placement keeps its pin channels
thinner, and its global route ends with no overflow and its detailed
route with no marker. Setup misses, though: -83.3 ps on the global-route
estimate and -135.4 ps on extracted parasitics before the ECO (run
shard-w1b, runs record *Layout of the W1 rule*), in the S4 loop and the S1
keys into S2. The ECO stage's repair reported +10.0 ps on its estimates,
with 268 flops clocked later, but the stage stopped in its incremental
global route with GRT-0232 before the reroute. The stage now ends that
route before it lays the wires again, and it has not yet run to the end
in that order, so neither level has a sign-off run of this RTL. Run
shard-w1c built the shard again on a new machine, repeated shard-w1b's
figures through the global route and routed it with no marker in 3 h
27 min, and its ECO stage has not run. A top built on its global-route views
(run top-w1t, a trial) had 146.5 ps of skew over both levels at the clock
tree, against 100 ps, and its route stage stopped in the second repair
round with GRT-0229, an edge-usage underflow of the incremental global
route in the east strip (runs record *Layout of the W1 rule*). Some margins of release 1.1 are thin, among them the clock
skew (96.1 ps against 100 ps), the clock insertion (587.0 ps against
600 ps), the slow-corner setup of the shard and of flat timing (+6.3 ps),
and the fast-corner offset of the north request registers against the
port-register bar (47.8 ps against 55.6 ps, since the ECO's pad step read
the slow corner only). The integration notes list them. The flow of this
commit judges the port registers at both corners (25.4 ps at SS and
24.2 ps at FF on top-19) and gave 80.6 ps of skew and 581.5 ps of
insertion there.

With the W1 rule the shard's cells grew by 45% at the same outline: the
core is sized at 67% since eca334e, and the die of the rebuild is
141.102 x 140.940 um (19,887 um2 against the goal of 19,950). This misses
the requirement that shards start at 52% utilization: at 52% the die of
the rule's first RTL (d2efc53, run shard-w1x) came to 158.706 x 158.760 um
(25,196 um2), over the goal, and we keep the goal. The floorplan check
holds the shard to 52% and reports 67.12% (run shard-w1b), the targets
script holds it to the same window but has not run on this RTL, and the
miss stands in `signoff/pending`, so this RTL cannot be signed off with
this outline. The top's
mutant check keeps `asfs_shard_picker` as written, since eight flattened
copies of it took the check past the machine's 47 GB, and the picker's
mutants are drawn by the shard's run on the same bench. With the bench of df6a716
the top's mutants catch 28 of 30 and 19 of 20, against bars of 26 and 14.
Its survivors are the release's two, the release half of the north reset
stage and the ring side's copy of ``init_done`` held at 1, which change
nothing that the specification fixes, one only a response time (run
record *CI time*), and one bit of the deficit clamp's compare, which
changes no result (runs record *Layout of the W1 rule*). With the bench
of 384d430 the shard's mutants catch 28 of 30 and 20 of 20 (2,923 s on
three jobs). Its two survivors are one copy of an S4 outcome bit, which
only corrects the open-turn candidate of an aggregate whose flows are both
empty in the cycle of its grant, when its empty bits are still 0, and the
``init_done`` copy, which changes only a response time.

The patches of the first functional ECO for W1 in `eco/` (`run.sh` and the
patches beside it) run at commit 9270077. The patches of the revised rule
in `eco/w1/`, which first wrote it for the specification, the model, the
RTL and the bench, apply with `eco/w1/apply.sh` at commit 5686aaf. Both
are outside the build and CI. The test command took 66 minutes at
5686aaf (3,963 s, run record *CI time*), and CI's run of 232f8de took
4,036 s. On df6a716 the shard's mutants
took 2,012 s on six jobs and the top's 1,080 s on six, in runs of our own
beside other work.
`make release` runs its steps in one call. Release 1.1
ran them as `make signoff` and then, in the same build folder, the
hand-off and the two `--release` runs.

## Building

Required tools, installed with the machine image: `signoff` (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 (standard library only).
The ASAP7 platform comes from `$FLOW_HOME/platforms/asap7`.

Test command (what CI runs):

    make ci

It runs the function checks of both levels as two `signoff run`s a level
(`--only mutants`, and `--only lock,design,bench,coverage`), the testbench
against the Python reference model, the shard flow through global placement
with its floorplan and scan check, and `signoff run --early` on the placed
shard and on the top's synthesized netlist. These groups run side by side
on pinned thread counts (up to eighteen threads; the largest process is
the Verilator build of the shard's mutants, 12.3 GB on eca334e); the
shard's mutants take longest.

`make signoff` rebuilds both levels from the checkout to GDS, the shard's
ECO stage included, runs `signoff run --record` on the shard beside the
top's build and then on the top, and runs the project's own checks. For
release 1.1 it took about six hours at 8 threads. With the RTL of this
commit the shard's detailed route and the ECO stage's reroute take about
2.5 hours each (run shard-w1b), so the run takes longer. `make release` adds `make handoff`,
`make handoff-timing` and a `signoff run --release` of each level.

`make handoff` writes the hand-off files of both levels into
`build/handoff` from the final databases: the top's GDS with the shards
merged (the PLL is its abstract only, with no layout), LEF and Liberty of
both levels at the slow, typical and fast corners, the final netlists,
SPEF, a plain SDC of each mode and corner (`scripts/handoff_sdc.py`), the
neighbours' constraints on the forwarded clocks, the PLL's views and
model, and flat timing. None of them is committed except the neighbours'
constraints (`views/brocket_asfs_neighbours.sdc`). `make handoff-timing`
times the hand-off files alone in `sta`, one corner a session, and fails
when a worst setup or hold differs from the sign-off run of its level by
more than 1 ps (`make handoff-timing-bad` is its bad input).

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
| `views/` | PLL LEF and Liberty, with their generator, and the neighbours' constraints |
| `flow/` | ORFS settings, constraints by mode and the own Tcl stages per level |
| `scripts/` | floorplan check, model check and the own checks |
| `tests/cases/` | bad inputs that each own check must fail on |
| `signoff/` | sign-off configuration per level, locked limits, open items |
| `eco/` | patches of the first functional ECO for W1, which `run.sh` applies at commit 9270077, and in `w1/` the revised rule as patches of the specification, model, RTL and bench, which `w1/apply.sh` applies at commit 5686aaf |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
