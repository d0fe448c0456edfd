#!/usr/bin/env python3
"""Plain hand-off SDC of one level for each sign-off mode and corner, resolved on its final database."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))
import flat_timing  # noqa: E402

CORNERS = ("slow", "typical", "fast")
LEVELS = {"brocket_asfs": "flow/top/brocket_asfs.sdc", "asfs_shard": "flow/shard/asfs_shard.sdc"}

# the kit's typical libraries beside the slow and fast ones that flat timing reads
flat_timing.CORNERS.setdefault("typical", "TT")

# Variables that the flow and the own checks give the SDCs. Sign-off sets
# none of them, so the sessions here must not inherit them.
FOREIGN = ("FLAT_REFERENCE_PINS", "SHARD_VIEWS", "SHARD_MODE", "SIGNOFF_MODE")

# Sign-off times in this analysis, which write_sdc does not write.
ANALYSIS = "\n# early and late derates in one analysis\nset_operating_conditions -analysis_type on_chip_variation\n"


class Failure(Exception):
    pass


def libraries(design, corner, shard_views):
    files = flat_timing.libraries(corner)
    if design == "brocket_asfs":
        view = Path(shard_views) / f"asfs_shard_{corner}.lib"
        if not view.is_file():
            raise Failure(f"shard view {view} not found")
        files.append(str(view))
    return files


def resolve(design, mode, corner, database, spef, shard_views, work, threads, timeout):
    """One openroad session at one corner, as sign-off's: the project's SDC written back by write_sdc; the text,
    the reference registers and each clock's mean arrival"""
    log = work / f"{design}_{mode}_{corner}.log"
    resolved = work / f"{design}_{mode}_{corner}.sdc"
    environment = {name: value for name, value in os.environ.items() if name not in FOREIGN}
    environment.update(HANDOFF_LIBS=" ".join(libraries(design, corner, shard_views)), HANDOFF_DB=str(database),
                       HANDOFF_SPEF=str(spef), HANDOFF_SDC=LEVELS[design], HANDOFF_MODE=mode,
                       HANDOFF_CORNER=flat_timing.CORNERS[corner], HANDOFF_ROLE=corner, HANDOFF_OUT=str(resolved))
    command = ["openroad", "-no_init", "-exit", "-threads", str(threads), "scripts/handoff_sdc.tcl"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad timed out after {timeout} s, see {log}")
    text = log.read_text()
    errors = re.findall(r"^\[?(?:ERROR|Error).*$", text, re.M)
    if status or errors or not re.search(r"^written ", text, re.M) or not resolved.is_file():
        raise Failure(f"{design} {mode} {corner}: {errors[0] if errors else f'exit {status}'}, see {log}")
    chosen = re.findall(r"^REFERENCE (\S+) (\S+)$", text, re.M)
    means = dict(re.findall(r"^MEAN (\S+) (\S+)$", text, re.M))
    if not chosen or set(means) != {clock for clock, _ in chosen}:
        raise Failure(f"no reference registers for the port budgets of {design} {mode} {corner}, see {log}")
    return plain(resolved.read_text(), resolved), chosen, means


def plain(text, path):
    """write_sdc's text without its banner and with library cells by name alone, refused if Tcl of its own is left"""
    text = re.sub(r"\A#{10,}\n# Created by write_sdc\n#{10,}\n", "", text)
    text = re.sub(r"\[get_lib_cells \{[^{}/\s]+/([^{}/\s]+)\}\]", r"[get_lib_cells {*/\1}]", text)
    for pattern, what in ((r"^\s*source\b", "a source command"), (r"::env|\benv\(", "an environment variable"),
                          (r"^\s*(?:proc|if|foreach|for|set|while)\s", "Tcl control or variables")):
        found = re.search(pattern, text, re.M)
        if found:
            line = text[found.start():].splitlines()[0]
            raise Failure(f"{path} holds {what}: {line}")
    if not re.search(r"^set_input_delay .*-reference_pin", text, re.M):
        raise Failure(f"{path} has no input delay with a reference pin")
    return text


def write(design, folder, shard_views, out, work, threads=1, timeout=3600):
    """DESIGN_MODE_CORNER.sdc in out for every [[mode]] of the level's sign-off configuration and every corner; the
    mode names"""
    sdc = LEVELS[design]
    modes = tomllib.loads((REPOSITORY / f"signoff/{design}.toml").read_text()).get("mode", [])
    if not modes:
        raise Failure(f"no [[mode]] in signoff/{design}.toml")
    database, spef = Path(folder) / "6_final.odb", Path(folder) / "6_final.spef"
    for path in (database, spef, REPOSITORY / sdc):
        if not Path(path).is_file():
            raise Failure(f"{path} not found")
    if spef.stat().st_mtime < database.stat().st_mtime:
        raise Failure(f"{spef} is older than {database}")
    work.mkdir(parents=True, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            cwd=REPOSITORY).stdout.strip() or "unknown"
    if subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                      cwd=REPOSITORY).stdout.strip():
        commit += " with local changes"

    for mode in modes:
        name = mode["name"]
        if mode.get("sdc") != [sdc]:
            raise Failure(f"mode {name} of signoff/{design}.toml reads {mode.get('sdc')}, not {sdc}")
        if mode.get("vars"):
            raise Failure(f"mode {name} of signoff/{design}.toml sets variables that this script does not set")
        for corner in CORNERS:
            text, chosen, means = resolve(design, name, corner, database, spef, shard_views, work, threads, timeout)
            print(f"INFO {design} {name} {corner}: port budgets from "
                  + ", ".join(f"{pin} ({clock})" for clock, pin in chosen), flush=True)
            references = "".join(f"#   {clock:<9} {pin}, mean {float(means[clock]):.2f} ps\n" for clock, pin in chosen)
            header = (f"# {design} constraints in mode {name} at the {corner} corner ({flat_timing.CORNERS[corner]}), "
                      f"in ps and fF\n"
                      f"# Written by scripts/handoff_sdc.py from {sdc} on {database} and its SPEF,\n"
                      f"# commit {commit}. Read it with the {corner} Liberty and SPEF.\n"
                      f"#\n"
                      f"# Port delays count from the clock pin of the register nearest the mean clock\n"
                      f"# arrival at this corner, which sign-off chooses in each corner's session:\n"
                      f"{references}\n")
            (Path(out) / f"{design}_{name}_{corner}.sdc").write_text(header + text + ANALYSIS)
    return [mode["name"] for mode in modes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(LEVELS))
    parser.add_argument("--build", required=True, help="build folder with 6_final.odb and 6_final.spef")
    parser.add_argument("--shard-views", help="shard Liberty views that the top was built on (top only)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="logs and the sessions' own SDCs, by default beside the output folder")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    os.chdir(REPOSITORY)

    try:
        if args.design == "brocket_asfs" and not args.shard_views:
            raise Failure("the top needs --shard-views")
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        work = Path(args.work) if args.work else out.parent / f"{out.name}_sdc_work"
        modes = write(args.design, args.build, args.shard_views, out, work, args.threads, args.timeout)
    except Failure as failure:
        print(f"FAIL handoff sdc: {failure}", flush=True)
        sys.exit(1)
    print(f"PASS handoff sdc: {', '.join(f'{args.design}_{mode}_CORNER.sdc' for mode in modes)} for "
          f"{', '.join(CORNERS)} in {out}")


if __name__ == "__main__":
    main()
