#!/usr/bin/env python3
"""Worst setup and hold of the hand-off files alone in sta against sign-off, by level, mode and corner."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))
import handoff_sdc  # noqa: E402
import flat_timing  # noqa: E402


def stop(text):
    print(f"FAIL handoff timing: {text}", flush=True)
    sys.exit(1)


def libraries(design, corner, handoff):
    """The kit's Liberty of the corner, and the hand-off's own views in place of the repository's"""
    files = [path for path in flat_timing.libraries(corner) if not path.endswith(f"/asfs_pll_{corner}.lib")]
    if design == "brocket_asfs":
        files += [str(handoff / f"asfs_shard_{corner}.lib"), str(handoff / f"asfs_pll_{corner}.lib")]
    for path in files:
        if not Path(path).is_file():
            stop(f"library {path} not found")
    return files


def signoff_figures(design, folder):
    """{(mode, corner): (setup ps, hold ps)} from the timing check of a sign-off run"""
    report = Path(folder) / "report.json"
    if not report.is_file():
        stop(f"sign-off report {report} not found")
    figures = json.loads(report.read_text()).get("figures", {})
    found = {}
    for key, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(\w+)_ns", key)
        if match and value is not None:
            check, mode, corner = match.groups()
            found.setdefault((mode, corner), {})[check] = 1000.0 * float(value)
    modes = [mode["name"] for mode in tomllib.loads((REPOSITORY / f"signoff/{design}.toml").read_text())["mode"]]
    pairs = {}
    for (mode, corner), checks in sorted(found.items()):
        if mode not in modes:
            stop(f"{report} has figures for mode {mode}, which signoff/{design}.toml does not list")
        if set(checks) != {"setup", "hold"}:
            stop(f"{report} has only {', '.join(checks)} for {mode} at {corner}")
        pairs[(mode, corner)] = (checks["setup"], checks["hold"])
    for mode in modes:
        if not any(key[0] == mode for key in pairs):
            stop(f"{report} has no setup and hold figures for mode {mode}")
    return pairs


def signoff_warnings(folder, mode, corner):
    """(number, message) of the warnings in sign-off's timing session of a mode and corner"""
    log = Path(folder) / "timing" / mode / corner / "sta.log"
    if not log.is_file():
        stop(f"sign-off's timing log {log} not found")
    return set(re.findall(r"^\[WARNING STA-(\d+)\] .*? line \d+, (.*)$", log.read_text(), re.M))


def role(corner):
    """The hand-off corner of a sign-off corner name (ASAP7: SS, TT, FF)"""
    names = {"SS": "slow", "TT": "typical", "FF": "fast", "slow": "slow", "typical": "typical", "fast": "fast"}
    if corner not in names:
        stop(f"sign-off corner {corner} is none of {', '.join(names)}")
    return names[corner]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder that make handoff wrote")
    parser.add_argument("--signoff", action="append", required=True, metavar="DESIGN=FOLDER",
                        help="--out folder of a sign-off run that holds the timing check, once for each level")
    parser.add_argument("--edit", help="sed script applied to a copy of each hand-off SDC before it is read")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps between sign-off and the hand-off files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
    args = parser.parse_args()
    os.chdir(REPOSITORY)

    if not shutil.which("sta"):
        stop("sta not found")
    handoff = Path(args.handoff).resolve()
    runs, folders = {}, {}
    for entry in args.signoff:
        design, _, folder = entry.partition("=")
        if design not in handoff_sdc.LEVELS or not folder:
            stop(f"--signoff {entry} is not DESIGN=FOLDER with DESIGN one of {', '.join(handoff_sdc.LEVELS)}")
        runs[design] = signoff_figures(design, folder)
        folders[design] = folder
    if args.edit and not Path(args.edit).is_file():
        stop(f"edit script {args.edit} not found")
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # hand-off constraints, edited copies for a bad input
    constraints = {}
    for design, pairs in runs.items():
        for mode, corner in pairs:
            sdc = handoff / f"{design}_{mode}_{role(corner)}.sdc"
            if not sdc.is_file():
                stop(f"{sdc} not found")
            text = sdc.read_text()
            if re.search(r"^\s*source\b|::env|\benv\(", text, re.M):
                stop(f"{sdc} sources a file or reads the environment")
            if args.edit:
                edited = out / sdc.name
                result = subprocess.run(["sed", "-f", args.edit, str(sdc)], capture_output=True, text=True)
                if result.returncode:
                    stop(f"sed -f {args.edit} failed on {sdc}: {result.stderr.strip()}")
                edited.write_text(result.stdout)
                if result.stdout != text:
                    print(f"INFO {sdc.name} edited by {args.edit}")
                sdc = edited
            constraints[(design, mode, corner)] = sdc
    if args.edit and not any(path.read_text() != (handoff / path.name).read_text()
                             for path in constraints.values() if path.parent == out):
        stop(f"{args.edit} changed none of the hand-off SDCs")

    results = []
    for design, pairs in runs.items():
        netlist = handoff / f"{design}.v"
        if not netlist.is_file():
            stop(f"{netlist} not found")
        for (mode, corner), (signoff_setup, signoff_hold) in pairs.items():
            name = role(corner)
            spef = handoff / f"{design}_{name}.spef"
            if not spef.is_file():
                stop(f"{spef} not found")
            log = out / f"{design}_{mode}_{name}.log"
            environment = dict(os.environ, HANDOFF_LIBS=" ".join(libraries(design, name, handoff)),
                               HANDOFF_NETLIST=str(netlist), HANDOFF_DESIGN=design,
                               HANDOFF_SDC=str(constraints[(design, mode, corner)]), HANDOFF_SPEF=str(spef))
            command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff_timing.tcl"]
            try:
                with open(log, "w") as handle:
                    status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                            timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                stop(f"sta timed out after {args.timeout} s on {design} {mode} {name}, see {log}")
            text = log.read_text()
            errors = re.findall(r"^Error.*$", text, re.M)
            if status or errors:
                stop(f"sta on {design} {mode} {name}: {errors[0] if errors else f'exit {status}'}, see {log}")
            # A name that the netlist lacks drops its constraint with a warning
            # only, so every warning on the SDC must be one that sign-off's
            # session gave on the project's SDC as well.
            sdc = re.escape(str(constraints[(design, mode, corner)]))
            warnings = re.findall(rf"^Warning (\d+): {sdc} line \d+, (.*)$", text, re.M)
            unexplained = [f"Warning {number}: {message}" for number, message in warnings
                           if (number, message) not in signoff_warnings(folders[design], mode, corner)]
            if unexplained:
                stop(f"{len(unexplained)} warnings on the SDC of {design} {mode} {name} that sign-off did not give, "
                     f"first {unexplained[0]}, see {log}")
            annotation = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.M)
            partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", text, re.M)
            if not annotation or not partial:
                stop(f"no parasitic annotation report for {design} {mode} {name}, see {log}")
            if int(partial.group(1)):
                stop(f"{partial.group(1)} partially annotated drivers in {design} {mode} {name}, see {log}")
            slacks = []
            for check, side in (("setup", "max"), ("hold", "min")):
                match = re.search(rf"^HANDOFF {check}\nworst slack {side} (\S+)$", text, re.M)
                if not match:
                    stop(f"no worst {check} slack for {design} {mode} {name}, see {log}")
                slacks.append(float(match.group(1)))
            print(f"INFO {design} {mode} {name}: {annotation.group(1)} drivers without parasitics", flush=True)
            results.append((design, mode, name, signoff_setup, slacks[0], signoff_hold, slacks[1]))

    print(f"INFO {'design':<13} {'mode':<6} {'corner':<8} {'setup, sign-off':>16} {'hand-off':>9} "
          f"{'hold, sign-off':>15} {'hand-off':>9}  (ps)")
    failed = []
    for design, mode, corner, signoff_setup, setup, signoff_hold, hold in results:
        print(f"INFO {design:<13} {mode:<6} {corner:<8} {signoff_setup:>16.2f} {setup:>9.2f} "
              f"{signoff_hold:>15.2f} {hold:>9.2f}")
        for check, expected, got in (("setup", signoff_setup, setup), ("hold", signoff_hold, hold)):
            if abs(got - expected) > args.tolerance:
                failed.append(f"{design} {mode} {corner} {check} {got:+.2f} ps against sign-off's {expected:+.2f} ps")
    if failed:
        for item in failed:
            print(f"INFO mismatch: {item}")
        stop(f"{len(failed)} figures differ from sign-off by more than {args.tolerance:g} ps, first {failed[0]}")
    largest = max(max(abs(setup - signoff_setup), abs(hold - signoff_hold))
                  for _, _, _, signoff_setup, setup, signoff_hold, hold in results)
    print(f"PASS handoff timing: {len(results)} sessions, worst setup and hold within {args.tolerance:g} ps "
          f"of sign-off (largest difference {largest:.3f} ps)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop(f"crash, {type(error).__name__}: {error}")
