#!/usr/bin/env python3
"""Design targets that the sign-off command does not measure, one line each with figure, limit and verdict."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))
import flat_timing  # noqa: E402

lines = []


def stop(text):
    print(f"FAIL targets: {text}", flush=True)
    sys.exit(1)


def line(name, figure, limit, ok):
    verdict = "PASS" if ok else "FAIL"
    lines.append(verdict)
    print(f"{verdict} {name}: {figure}; limit {limit}", flush=True)


# Limits as doc/plan.rst states them
PLAN_LIMITS = {
    "slvt_pct": r"SLVT\s+stays at or below (\d+)% of cells",
    "utilization": r"shard utilization at the floorplan, cells and macros\n\s+- (\d+)% \+/- (\d+)",
    "channel_um": r"channels between shards\n\s+- at most (\d+) um",
    "outline": r"die outline\n\s+- (\d+):(\d+)",
    "insertion_ps": r"total\n\s+- \d+ ps, against (\d+) ps",
    "skew_ps": r"The skew limit is (\d+) ps across both levels",
    "pll_ps": r"\((\d+) ps setup and\s+(\d+) ps hold to ``ref_clk``",
}


def plan_limits(plan):
    if not plan.is_file():
        stop(f"{plan} not found")
    text = plan.read_text()
    limits = {}
    for name, pattern in PLAN_LIMITS.items():
        match = re.search(pattern, text)
        if not match:
            stop(f"no limit '{name}' in {plan}")
        limits[name] = [float(value) for value in match.groups()]
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shard-floorplan", required=True, help="shard database at the floorplan stage")
    parser.add_argument("--shard-db", required=True, help="newest shard database")
    parser.add_argument("--top-db", required=True, help="newest top database")
    parser.add_argument("--shard-views", required=True, help="folder of the shard's Liberty views the top reads")
    parser.add_argument("--edit", help="OpenROAD script applied to a copy of the top database")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.chdir(REPOSITORY)

    for tool in ("openroad", "sta"):
        if not shutil.which(tool):
            stop(f"{tool} not found")
    for database in (args.shard_floorplan, args.shard_db, args.top_db):
        if not Path(database).is_file():
            stop(f"database {database} not found")
    limits = plan_limits(Path(args.plan))
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # bad input
    if args.edit:
        if not Path(args.edit).is_file():
            stop(f"edit script {args.edit} not found")
        edited = out / "top_edited.odb"
        script = out / "edit.tcl"
        script.write_text(f"read_db {Path(args.top_db).resolve()}\nsource {Path(args.edit).resolve()}\n"
                          f"write_db {edited.resolve()}\n")
        status = flat_timing.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                                 out / "edit.log", os.environ, args.timeout)
        if status or not edited.is_file():
            stop(f"{args.edit} failed on {args.top_db}, see {out / 'edit.log'}")
        print(f"INFO top database edited by {args.edit}")
        args.top_db = str(edited)

    # figures from the databases
    environment = dict(os.environ, TARGETS_SHARD_FLOORPLAN=args.shard_floorplan, TARGETS_SHARD_DB=args.shard_db,
                       TARGETS_TOP_DB=args.top_db, TARGETS_OUT=str(out.resolve()), FLOW_HOME=str(flat_timing.PLATFORM.parent.parent))
    for corner in ("slow", "fast"):
        views = Path(args.shard_views) / f"asfs_shard_{corner}.lib"
        if not views.is_file():
            stop(f"shard view {views} not found")
        environment[f"TARGETS_LIBS_{corner.upper()}"] = " ".join(flat_timing.libraries(corner) + [str(views)])
    log = out / "targets.log"
    status = flat_timing.run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/targets.tcl"],
                             log, environment, args.timeout)
    text = log.read_text()
    if status or not re.search(r"^figure\tlock_done$", text, re.M):
        stop(f"openroad exit {status} before the last figure, see {log}")
    figures = {}
    for entry in re.findall(r"^figure\t(.*)$", text, re.M):
        name, *fields = entry.split("\t")
        figures.setdefault(name, []).append(fields)
    for name in ("utilization", "cells", "clock_buffers", "outline", "shards", "vdda", "parasitics", "pll_pin"):
        if name not in figures:
            stop(f"no '{name}' figure in {log}")
    print(f"INFO shard {args.shard_db} (floorplan {args.shard_floorplan}), top {args.top_db}")

    # threshold voltage
    counts = {level: (int(cells), int(slvt)) for level, cells, slvt in figures["cells"]}
    if set(counts) != {"shard", "top"}:
        stop("cell counts of both levels not found")
    shards = int(figures["shards"][0][0])
    counts["die"] = (counts["top"][0] + shards * counts["shard"][0], counts["top"][1] + shards * counts["shard"][1])
    for level, (cells, slvt) in counts.items():
        share = 100.0 * slvt / cells if cells else 100.0
        line(f"slvt share {level}", f"{share:.1f}% ({slvt} of {cells} cells)",
             f"at most {limits['slvt_pct'][0]:.0f}%", cells > 0 and share <= limits["slvt_pct"][0])

    # shard utilization at the floorplan
    utilization, macros = map(float, figures["utilization"][0])
    target, window = limits["utilization"]
    line("shard utilization", f"{utilization:.2f}% at the floorplan (cells, taps and {macros:.0f} um2 of macros)",
         f"{target:.0f}% +/- {window:.0f}", macros > 0 and abs(utilization - target) <= window)

    # channels and outline
    channels = figures.get("channel", [])
    if shards != 8 or not channels:
        line("channels", f"{shards} shards, {len(channels)} channels", "8 shards", False)
    else:
        widest = max(channels, key=lambda channel: float(channel[2]))
        line("channels", f"{float(widest[2]):.2f} um widest ({widest[0]} to {widest[1]}, {len(channels)} channels)",
             f"at most {limits['channel_um'][0]:.0f} um", float(widest[2]) <= limits["channel_um"][0])
    width, height = map(float, figures["outline"][0])
    ratio = width / height
    wanted = limits["outline"][0] / limits["outline"][1]
    # The die height is a whole number of rows, so the ratio may miss by a row.
    line("outline", f"{width:.2f} x {height:.2f} um, {ratio:.4f}:1", f"{wanted:.0f}:1 within one row (0.27 um)",
         abs(width - wanted * height) <= wanted * 0.27)

    # clock trees, both levels
    buffers = {level: int(count) for level, count in figures["clock_buffers"]}
    if not all(buffers.values()):
        missing = " and ".join(level for level, count in buffers.items() if count == 0)
        line("clock insertion", f"not measured, no clock tree in the {missing} database",
             f"at most {limits['insertion_ps'][0]:.0f} ps", False)
        line("clock skew", f"not measured, no clock tree in the {missing} database",
             f"at most {limits['skew_ps'][0]:.0f} ps", False)
    else:
        insertion, detail, skew, skew_detail = clock_tree(args, out)
        line("clock insertion", f"{insertion:.1f} ps ({detail})", f"at most {limits['insertion_ps'][0]:.0f} ps",
             insertion <= limits["insertion_ps"][0])
        line("clock skew", f"{skew:.1f} ps ({skew_detail})", f"at most {limits['skew_ps'][0]:.0f} ps",
             skew <= limits["skew_ps"][0])

    # PLL control pins against the Liberty checks, which must be the plan's
    setup_limit, hold_limit = limits["pll_ps"]
    pins = figures["pll_pin"]
    for corner in ("slow", "fast"):
        for check, limit in (("setup", setup_limit), ("hold", hold_limit)):
            rows = [row for row in pins if row[0] == corner and row[2] == check]
            unchecked = [row[1] for row in rows if row[3] == "none"]
            checked = [row for row in rows if row[3] != "none"]
            wrong = [row for row in checked if row[3] != "clk_ref" or abs(abs(float(row[5])) - limit) > 0.5]
            worst = min(checked, key=lambda row: float(row[4])) if checked else None
            figure = f"{len(rows)} pins, worst slack {float(worst[4]):.1f} ps at {worst[1]}" if worst else "no pins"
            if unchecked:
                figure += f", {len(unchecked)} unchecked ({unchecked[0]})"
            if wrong:
                figure += f", {wrong[0][1]} checked against {wrong[0][3]} with {float(wrong[0][5]):.1f} ps"
            figure += f", parasitics {figures['parasitics'][0][0]}, clocks {'propagated' if buffers['top'] else 'ideal'}"
            line(f"pll {check} {corner}", figure, f"{limit:.0f} ps {check} to clk_ref met, 11 pins",
                 len(rows) == 11 and not unchecked and not wrong and float(worst[4]) >= 0)

    # lock synchronizers
    line("lock synchronized", *lock_structure(figures))

    # VDDA
    vdda = figures["vdda"][0]
    pins = [" ".join(pin) for pin in figures.get("vdda_pin", [])]
    if vdda == ["none"]:
        line("vdda net", "no VDDA net in the top database", "own POWER net, PLL pin only", False)
    else:
        kind, ports, wires, separate = vdda
        figure = f"{kind}, {ports} ports, {wires} special wires, pins: {', '.join(pins[:4]) or 'none'}"
        line("vdda net", figure, "own POWER net, PLL pin only",
             kind == "POWER" and separate == "1" and int(wires) > 0 and pins == ["u_pll VDDA"])
    print("NOTE vdda lvs: not run, this script has no LVS of the top with VDDA as a separate net")

    failed = lines.count("FAIL")
    if failed:
        print(f"FAIL targets: {failed} of {len(lines)} targets not met or not measured")
        sys.exit(1)
    print(f"PASS targets: {len(lines)} targets met")


def lock_structure(figures):
    """Lock may reach the core domain only through the reset synchronizer's
    asynchronous pins, and any domain through a two-flop synchronizer."""
    reached = [fields for fields in figures.get("lock", [])]
    followers = {}
    for inst, follower, pin, clock in figures.get("lock_follower", []):
        followers.setdefault(inst, []).append((follower, pin, clock))
    reset_pins = {"RESETN", "SETN"}
    lock_reset = {inst for inst, pin, _ in reached if pin in reset_pins}
    synchronized = set()
    problems = []
    for inst, pin, clock in reached:
        after = followers.get(inst, [])
        same = [item for item in after if item[2] == clock]
        if pin in reset_pins:
            # reset synchronizer: the first stage feeds a second whose reset lock also reaches
            if any(item[0] in lock_reset for item in same) or any(inst in [x[0] for x in followers.get(other, [])]
                                                                  for other in lock_reset):
                synchronized.add(clock)
            else:
                problems.append(f"{inst}/{pin} in {clock} is not a two-stage reset synchronizer")
        elif pin == "D":
            if len(after) == 1 and after[0][1] == "D" and after[0][2] == clock:
                synchronized.add(clock)
            else:
                problems.append(f"{inst}/D in {clock} feeds {len(after)} registers, not one second stage")
        else:
            problems.append(f"{inst}/{pin} in {clock} is reached by lock")
    figure = f"{len(reached)} registers reached, synchronized into {', '.join(sorted(synchronized)) or 'none'}"
    if problems:
        figure += f"; {problems[0]}"
    return figure, "clk_core and clk_ring, synchronizers only", \
        not problems and {"clk_core", "clk_ring"} <= synchronized


def clock_tree(args, out):
    """Late insertion from the PLL pin and midway skew over every clk_core sink, flat, both corners"""
    top_netlist, top_spef, *_ = flat_timing.parasitics(args.top_db, "top", out, args.timeout)
    shard_netlist, shard_spef, *_ = flat_timing.parasitics(args.shard_db, "shard", out, args.timeout)
    instances = re.findall(r"^\s*asfs_shard\s+(\S+)\s*\(", top_netlist.read_text(), re.M)
    worst_insertion, worst_skew, detail, skew_detail = None, None, "", ""
    for corner in ("slow", "fast"):
        log = out / f"clock_{corner}.log"
        environment = dict(os.environ, SIGNOFF_MODE="func", FLAT_LIBS=" ".join(flat_timing.libraries(corner)),
                           FLAT_TOP_NETLIST=str(top_netlist), FLAT_SHARD_NETLIST=str(shard_netlist),
                           FLAT_TOP_SPEF=str(top_spef), FLAT_PROPAGATED="1",
                           FLAT_SPEF_MAP=" ".join(f"{instance} {shard_spef}" for instance in instances))
        status = flat_timing.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                  "scripts/clock_latency.tcl"], log, environment, args.timeout)
        text = log.read_text()
        pattern = (r"^rise -> rise\n.*?network latency (\S+)\n\s+\S+ network latency (\S+)\n.*?"
                   r"^\s*\S+\s+(\S+) latency\n\s+(\S+) skew$")
        derated, _, midway = text.partition("skew, midway arrivals\n")
        match = re.search(pattern, derated.partition("insertion, derated\n")[2], re.M | re.S)
        midway_match = re.search(pattern, midway, re.M | re.S)
        if status or not match or not midway_match:
            stop(f"no clock latency report at {corner}, see {log}")
        high, skew = float(match.group(3)), float(midway_match.group(4))
        if worst_insertion is None or high > worst_insertion:
            worst_insertion = high
            detail = f"{corner} corner, rising edge, {match.group(2)} latest, {match.group(1)} earliest"
        if worst_skew is None or skew > worst_skew:
            worst_skew = skew
            skew_detail = (f"{corner} corner, midway arrivals, {midway_match.group(2)} latest, "
                           f"{midway_match.group(1)} earliest")
    return worst_insertion, detail, worst_skew, skew_detail


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop(f"crash, {type(error).__name__}: {error}")
