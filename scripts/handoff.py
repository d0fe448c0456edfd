#!/usr/bin/env python3
"""Hand-off files of brocket_asfs and asfs_shard from the final databases of both levels, into one folder."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))
import flat_timing  # noqa: E402
import handoff_sdc  # noqa: E402

CORNERS = handoff_sdc.CORNERS
LEVELS = handoff_sdc.LEVELS
NEIGHBOURS = "views/brocket_asfs_neighbours.sdc"


# the flat timing run beside the other steps, stopped with them on a failure
flat_run = None


def stop(text):
    if flat_run and flat_run.poll() is None:
        os.killpg(flat_run.pid, signal.SIGTERM)
    print(f"FAIL handoff: {text}", flush=True)
    sys.exit(1)


def need(*paths):
    for path in paths:
        if not Path(path).is_file():
            stop(f"{path} not found")


def run(command, log, environment=None, timeout=3600, done=None):
    """A tool run that must end with exit 0 and, where given, print the line done"""
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **(environment or {}))).returncode
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} timed out after {timeout} s, see {log}")
    if status or (done and not re.search(done, Path(log).read_text(), re.M)):
        stop(f"{Path(command[-1]).name} ended with exit {status}, see {log}")


def shard_view(args, name):
    """A shard view, which must be newer than the shard's final database"""
    view = Path(args.shard_views) / name
    final = Path(args.shard) / "6_final.odb"
    need(view, final)
    if view.stat().st_mtime < final.stat().st_mtime:
        stop(f"{view} is older than {final}: write the views from the final database first")
    return view


def openroad(view, database, out, log, threads, **environment):
    run(["openroad", "-no_init", "-exit", "-threads", str(threads), "scripts/handoff_views.tcl"], log,
        dict(environment, HANDOFF_VIEW=view, HANDOFF_DB=str(database), HANDOFF_OUT=str(out)))
    if not Path(out).is_file() or Path(out).stat().st_size == 0:
        stop(f"{out} not written, see {log}")


def start_flat(args, work):
    """The own-checks' flat timing on both final databases, kept whatever its verdict"""
    global flat_run
    command = ["make", "--no-print-directory", "flat-timing", f"CHECK_TOP_DB={args.top}/6_final.odb",
               f"CHECK_SHARD_DB={args.shard}/6_final.odb", f"CHECK_TOP_SHARD_VIEWS={args.shard_views}",
               f"FLAT_DIR={work}/flat"]
    with open(work / "flat_timing.log", "w") as handle:
        flat_run = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)


def finish_flat(args, work):
    log = work / "flat_timing.log"
    try:
        flat_run.wait(timeout=4 * args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"flat timing timed out, see {log}")
    verdict = re.findall(r"^(?:PASS|FAIL) flat timing: setup WNS .*$", log.read_text(), re.M)
    if not verdict:
        stop(f"flat timing gave no verdict, see {log}")
    return log, verdict[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shard", required=True, help="shard build folder with the final database, SPEF and GDS")
    parser.add_argument("--shard-views", required=True, help="shard LEF and Liberty written from the final database")
    parser.add_argument("--top", required=True, help="top build folder with the final database, SPEF and GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="logs and scratch files, by default beside the output folder")
    parser.add_argument("--threads", type=int, default=1, help="threads of each OpenROAD session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    os.chdir(REPOSITORY)

    for tool in ("openroad", "sta", "klayout", "make"):
        if not shutil.which(tool):
            stop(f"{tool} not found")
    shard, top = Path(args.shard), Path(args.top)
    out = Path(args.out)
    work = Path(args.work) if args.work else out.parent / f"{out.name}_work"
    for folder in (out, work):
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

    # Flat timing reads both databases afresh and takes longest, so it runs
    # beside the other steps.
    need(top / "6_final.odb", shard / "6_final.odb")
    start_flat(args, work)
    notes = build(args, shard, top, out, work)
    flat_log, verdict = finish_flat(args, work)

    flat_out = out / "flat_timing"
    flat_out.mkdir()
    shutil.copy(flat_log, flat_out / "summary.txt")
    for corner in ("slow", "fast"):
        for mode in ("func", "shift"):
            report = work / "flat" / "run" / f"{corner}_{mode}.log"
            need(report)
            shutil.copy(report, flat_out / f"{corner}_{mode}.txt")
    print(f"INFO {verdict}")

    readme(out, args, notes, verdict)
    for path in sorted(out.rglob("*")):
        if path.is_file():
            print(f"INFO {path.stat().st_size:>12,d}  {path.relative_to(out)}")
    print(f"PASS handoff: {sum(1 for path in out.rglob('*') if path.is_file())} files in {out}")


def build(args, shard, top, out, work):
    notes = {}

    # GDS of the top with the shard's layout and the PLL abstract
    need(top / "6_final.gds", shard / "6_final.gds", "views/asfs_pll.lef")
    log = work / "gds.log"
    run(["klayout", "-b", "-rd", f"top_gds={top / '6_final.gds'}", "-rd", f"shard_gds={shard / '6_final.gds'}",
         "-rd", "pll_lef=views/asfs_pll.lef", "-rd", f"out_gds={out / 'brocket_asfs.gds'}",
         "-r", "scripts/handoff_gds.py"], log, timeout=args.timeout, done=r"^PASS handoff gds:")
    notes["gds"] = [line for line in log.read_text().splitlines() if re.match(r"^(top cell|asfs_)", line)]

    # LEF abstracts
    openroad("lef", top / "6_final.odb", out / "brocket_asfs.lef", work / "lef_top.log", args.threads)
    shutil.copy(shard_view(args, "asfs_shard.lef"), out)

    # Liberty at each corner, from the top's SDC without the port driving
    # cell, as the shard's views are written
    need(top / "6_final.spef", LEVELS["brocket_asfs"])
    sdc_text = Path(LEVELS["brocket_asfs"]).read_text()
    driving = re.findall(r"^set_driving_cell .*\n", sdc_text, re.M)
    if len(driving) != 1:
        stop(f"{len(driving)} set_driving_cell lines in {LEVELS['brocket_asfs']}, expected one")
    views_sdc = work / "brocket_asfs_views.sdc"
    views_sdc.write_text(sdc_text.replace(driving[0], ""))
    for corner in CORNERS:
        view = shard_view(args, f"asfs_shard_{corner}.lib")
        libraries = flat_timing.libraries(corner) + [str(view)]
        lib = out / f"brocket_asfs_{corner}.lib"
        openroad(corner, top / "6_final.odb", lib, work / f"lib_{corner}.log", args.threads,
                 HANDOFF_LIBS=" ".join(libraries), HANDOFF_SPEF=str(top / "6_final.spef"), HANDOFF_SDC=str(views_sdc))
        text = lib.read_text()
        if f"library (brocket_asfs_{corner})" not in text or 'related_pin : "ring_clk"' not in text:
            stop(f"{lib} is not the brocket_asfs_{corner} library with arcs to ring_clk")
        shutil.copy(view, out)

    # final netlists, and the SPEF that the final stage extracted from the
    # same database, once for each corner
    for design, folder in (("brocket_asfs", top), ("asfs_shard", shard)):
        need(folder / "6_final.odb", folder / "6_final.spef")
        if (folder / "6_final.spef").stat().st_mtime < (folder / "6_final.odb").stat().st_mtime:
            stop(f"{folder / '6_final.spef'} is older than {folder / '6_final.odb'}")
        openroad("netlist", folder / "6_final.odb", out / f"{design}.v", work / f"netlist_{design}.log", args.threads)
        first = out / f"{design}_{CORNERS[0]}.spef"
        shutil.copy(folder / "6_final.spef", first)
        for corner in CORNERS[1:]:
            os.link(first, out / f"{design}_{corner}.spef")

    # plain constraints by mode, resolved on the final databases
    try:
        notes["brocket_asfs"] = handoff_sdc.write("brocket_asfs", top, args.shard_views, out, work / "sdc",
                                                  args.threads, args.timeout)
        notes["asfs_shard"] = handoff_sdc.write("asfs_shard", shard, None, out, work / "sdc", args.threads,
                                                args.timeout)
    except handoff_sdc.Failure as failure:
        stop(str(failure))

    # the neighbours' side of the request and grant edges
    need(NEIGHBOURS)
    shutil.copy(NEIGHBOURS, out)

    # PLL views and model
    pll = ["views/asfs_pll.lef"] + [f"views/asfs_pll_{corner}.lib" for corner in CORNERS] + ["models/asfs_pll.sv"]
    need(*pll)
    for path in pll:
        shutil.copy(path, out)
    return notes


def readme(out, args, notes, verdict):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.strip()
    text = f"""brocket_asfs hand-off files
===========================

Written by scripts/handoff.py from the checkout at commit {commit or 'unknown'}{' with local changes' if changed else ''}.

  top databases     {args.top} (6_final.odb, 6_final.spef, 6_final.gds)
  shard databases   {args.shard} (6_final.odb, 6_final.spef, 6_final.gds)
  shard views       {args.shard_views}

Layout
  brocket_asfs.gds          top layout. The asfs_shard cell holds the shard's own
                            final layout, read from the shard's GDS. The PLL
                            (asfs_pll) is its LEF abstract only: outline on 100/0,
                            pins on the metal, pin and label layers, obstructions on
                            the blockage purpose (layer/4). The PLL's layout is not
                            in this file and comes with the PLL itself. The SRAM
                            macros inside the shard are empty cells.
  brocket_asfs.lef          abstract of the top
  asfs_shard.lef            abstract of the shard
  asfs_pll.lef              abstract of the PLL

  The ASAP7 LEF carries no antenna values, so the abstracts have none.

Timing
  brocket_asfs_CORNER.lib   top timing model, slow, typical and fast, func mode,
                            one session a corner, from the top's SDC without the
                            port driving cell
  asfs_shard_CORNER.lib     shard timing model, written the same way from the
                            shard's SDC
  asfs_pll_CORNER.lib       PLL timing views

  The core clock starts inside the block at the PLL output, so the top's
  models have no arcs for the request, grant and update ports. Only ports of
  the ring and reference domains have arcs (ring ports, their scan chains,
  ring_rst_n and ref_rst_n), and clk_north and clk_east carry their insertion
  delay. The core ports are timed by the budgets of the SDC, which
  count from the mean clock arrival at the port registers.

  The SRAM macros have typical views only, so every figure through an SRAM pin
  is an estimate at the slow and fast corners.

Netlists and parasitics
  brocket_asfs.v, asfs_shard.v              final netlists
  brocket_asfs_CORNER.spef, asfs_shard_CORNER.spef
                            parasitics of the final databases. ASAP7 has one RC
                            set, so the three corners' files are the same
                            extraction (OpenRCX with the platform's rules).

Constraints
  DESIGN_MODE_CORNER.sdc    plain SDC of each level, mode and corner (brocket_asfs:
                            {', '.join(notes['brocket_asfs'])}; asfs_shard: {', '.join(notes['asfs_shard'])}; slow, typical
                            and fast), written by scripts/handoff_sdc.py from the
                            project's SDC as sign-off reads it on the final database
                            at that corner. Port delays name the clock pin of the
                            register nearest that corner's mean arrival as
                            -reference_pin, and the mode's case analysis is written
                            out. Read each with the level's netlist and the
                            corner's Liberty and SPEF, one corner a session.
  brocket_asfs_neighbours.sdc
                            the neighbours' side of the request and grant edges, on
                            clk_north and clk_east, from the block's budgets and the
                            forwarded-clock offsets of release 1.1 (committed)

PLL
  asfs_pll.sv               simulation model

Flat timing
  flat_timing/              scripts/flat_timing.py on both final databases, both
                            extracted, every shard instance with its own SPEF:
                            summary.txt and one report per corner and mode
                            {verdict}

Top GDS merge
""" + "".join(f"  {line}\n" for line in notes["gds"])
    (out / "README.txt").write_text(text)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop(f"crash, {type(error).__name__}: {error}")
