#!/usr/bin/env python3
"""Flat timing of brocket_asfs with every shard instance's netlist and SPEF, slow and fast corners, func and shift."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "shift"]


def stop(text):
    print(f"FAIL flat timing: {text}", flush=True)
    sys.exit(1)


def libraries(corner):
    kit = CORNERS[corner]
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for name in ("AO_{}_{}_nldm_211120.lib.gz", "INVBUF_{}_{}_nldm_220122.lib.gz",
                     "OA_{}_{}_nldm_211120.lib.gz", "SIMPLE_{}_{}_nldm_211120.lib.gz",
                     "SEQ_{}_{}_nldm_220123.lib"):
            files.append(PLATFORM / "lib/NLDM" / ("asap7sc7p5t_" + name.format(flavour, kit)))
    # The SRAM views exist for one corner only, so both corners read them.
    files += [PLATFORM / "lib/NLDM/fakeregfile_128x64.lib", PLATFORM / "lib/NLDM/fakeram_256x64.lib",
              REPOSITORY / f"views/asfs_pll_{corner}.lib"]
    for path in files:
        if not path.is_file():
            stop(f"library {path} not found")
    return [str(path) for path in files]


def run(command, log, environment, timeout):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} timed out after {timeout} s, see {log}")


def parasitics(database, name, out, timeout):
    """Netlist and SPEF of a database, and the line that says how the SPEF was made"""
    if not Path(database).is_file():
        stop(f"database {database} not found")
    netlist, spef, log = out / f"{name}.v", out / f"{name}.spef", out / f"{name}_parasitics.log"
    environment = dict(os.environ, PARASITICS_DB=str(Path(database).resolve()), PARASITICS_NETLIST=str(netlist),
                       PARASITICS_SPEF=str(spef), PARASITICS_LIBS=" ".join(libraries("slow")),
                       FLOW_HOME=str(PLATFORM.parent.parent))
    status = run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/write_parasitics.tcl"],
                 log, environment, timeout)
    text = log.read_text()
    kind = re.findall(r"^parasitics: (.*)$", text, re.M)
    tree = re.findall(r"^clock tree cells: (\d+)$", text, re.M)
    if status or not kind or not tree or not netlist.is_file() or not spef.is_file():
        stop(f"netlist and SPEF of {database} not written, see {log}")
    print(f"INFO {name}: {database}, parasitics {kind[0]}, {tree[0]} clock tree cells")
    return netlist, spef, kind[0], int(tree[0])


def connections_of(text):
    """Connection text of every instance in a netlist"""
    return {match.group(2).lstrip("\\"): match.group(3) for match in
            re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--shard-db", required=True)
    parser.add_argument("--shard-views", required=True, help="folder of the shard's Liberty views that the top was built on")
    parser.add_argument("--map", help="file of 'instance SPEF' lines, {shard} and {top} standing for the written SPEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    os.chdir(REPOSITORY)

    for tool in ("openroad", "sta"):
        if not shutil.which(tool):
            stop(f"{tool} not found")
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    top_netlist, top_spef, top_kind, top_tree = parasitics(args.top_db, "top", out, args.timeout)
    shard_netlist, shard_spef, shard_kind, shard_tree = parasitics(args.shard_db, "shard", out, args.timeout)

    # one SPEF for every shard instance
    instances = re.findall(r"^\s*asfs_shard\s+(\S+)\s*\(", top_netlist.read_text(), re.M)
    if not instances:
        stop(f"no asfs_shard instance in {top_netlist}")
    if args.map:
        if not Path(args.map).is_file():
            stop(f"map {args.map} not found")
        pairs = [line.split() for line in Path(args.map).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
        if any(len(pair) != 2 for pair in pairs):
            stop(f"{args.map} holds a line that is not 'instance SPEF'")
        pairs = [(instance, path.format(shard=shard_spef, top=top_spef)) for instance, path in pairs]
    else:
        pairs = [(instance, str(shard_spef)) for instance in instances]
    mapped = [instance for instance, _ in pairs]
    for instance in instances:
        if mapped.count(instance) != 1:
            stop(f"{instance} has {mapped.count(instance)} SPEF files, not one")
    for instance, path in pairs:
        if instance not in instances:
            stop(f"{instance} is not an asfs_shard instance of the top")
        if not Path(path).is_file():
            stop(f"SPEF {path} for {instance} not found")
    print(f"INFO {len(instances)} shard instances, each read with read_spef -path")

    # Drivers that may stay without parasitics: top ports that reach nothing,
    # and the PLL clock output while its net has no routing, because the
    # placement estimate leaves clock nets out.
    top_text = top_netlist.read_text()
    accepted = set()
    for bus, name in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*(\S+);", top_text, re.M):
        bits = [name]
        if bus:
            high, low = map(int, re.findall(r"\d+", bus))
            bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        accepted.update(bit for bit in bits if f"({bit})" not in top_text)
    if top_kind.startswith("estimated"):
        accepted.add("u_pll/clk_out")
    print(f"INFO drivers allowed without parasitics: {' '.join(sorted(accepted)) or 'none'}")

    top_connections = connections_of(top_text)
    shard_connections = connections_of(shard_netlist.read_text())

    # Clocks are propagated only when both levels have their trees.
    propagated = top_tree > 0 and shard_tree > 0
    missing = " and ".join(name for name, tree in (("top", top_tree), ("shard", shard_tree)) if not tree)
    print(f"INFO clocks {'propagated' if propagated else f'ideal, no clock tree in the {missing}'}")

    results = []
    for corner in CORNERS:
        view = Path(args.shard_views) / f"asfs_shard_{corner}.lib"
        if not view.is_file():
            stop(f"shard view {view} not found")
        for mode in MODES:
            # The port budgets count from the registers that the top's own
            # session, with the shard views, chooses as its mean.
            log = out / f"{corner}_{mode}_reference.log"
            environment = dict(os.environ, SIGNOFF_MODE=mode, FLAT_LIBS=" ".join(libraries(corner) + [str(view)]),
                               FLAT_TOP_NETLIST=str(top_netlist), FLAT_TOP_SPEF=str(top_spef),
                               FLAT_PROPAGATED=str(int(propagated)))
            status = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/port_reference.tcl"],
                         log, environment, args.timeout)
            references = re.findall(r"^REFERENCE (\S+) (\S+)$", log.read_text(), re.M)
            if status or (propagated and not references):
                stop(f"no port reference registers at {corner} {mode}, see {log}")
            print(f"INFO {corner} {mode}: port budgets from " + ", ".join(f"{pin} ({clock})" for clock, pin in references))

            log = out / f"{corner}_{mode}.log"
            environment = dict(os.environ, SIGNOFF_MODE=mode, FLAT_LIBS=" ".join(libraries(corner)),
                               FLAT_TOP_NETLIST=str(top_netlist), FLAT_SHARD_NETLIST=str(shard_netlist),
                               FLAT_TOP_SPEF=str(top_spef), FLAT_PROPAGATED=str(int(propagated)),
                               FLAT_SPEF_MAP=" ".join(f"{instance} {path}" for instance, path in pairs),
                               FLAT_REFERENCE_PINS=" ".join(f"{clock} {pin}" for clock, pin in references))
            status = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"],
                         log, environment, args.timeout)
            text = log.read_text()
            if status:
                stop(f"sta exit {status} at {corner} {mode}, see {log}")
            errors = re.findall(r"^Error.*$", text, re.M)
            if errors:
                stop(f"{errors[0]} at {corner} {mode}, see {log}")
            report = re.search(r"^Found \d+ unannotated drivers\.\n((?: \S+\n)*)"
                               r"^Found (\d+) partially unannotated drivers\.\n((?: +\S+\n)*)", text, re.M)
            if not report:
                stop(f"no parasitic annotation report at {corner} {mode}, see {log}")
            if int(report.group(2)):
                places = [pin.split("/")[0] for pin in report.group(3).split() if "/" in pin]
                most = max(set(places), key=places.count) if places else "the top"
                stop(f"{report.group(2)} partially annotated drivers, most in {most} ({places.count(most)} pins), "
                     f"at {corner} {mode}, see {log}")
            open_outputs = 0
            for driver in report.group(1).split():
                if driver in accepted:
                    continue
                parts = driver.split("/")
                connections = shard_connections if parts[0] in instances else top_connections
                inst, pin = parts[-2:] if len(parts) in (2, 3) else (None, None)
                if inst not in connections or f".{pin}(" in connections[inst]:
                    stop(f"driver {driver} has no parasitics at {corner} {mode}, see {log}")
                open_outputs += 1
            if open_outputs:
                print(f"INFO {corner} {mode}: {open_outputs} cell outputs without a net, such as clock tree "
                      f"dummy loads, have no parasitics")
            slacks = {}
            for check in ("setup", "hold"):
                match = re.search(rf"^FLAT {check}\nworst slack (?:max|min) (\S+)$", text, re.M)
                if not match:
                    stop(f"no {check} slack at {corner} {mode}, see {log}")
                slacks[check] = float(match.group(1))
            results.append((corner, mode, slacks["setup"], slacks["hold"]))

    print(f"INFO top parasitics {top_kind}, shard parasitics {shard_kind}")
    print(f"INFO {'corner':<6} {'mode':<6} {'setup WNS ps':>12} {'hold WNS ps':>12}")
    for corner, mode, setup, hold in results:
        print(f"INFO {corner:<6} {mode:<6} {setup:>12.1f} {hold:>12.1f}")
    setup = min(result[2] for result in results)
    hold = min(result[3] for result in results)
    verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
    print(f"{verdict} flat timing: setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps over slow and fast, "
          f"func and shift")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop(f"crash, {type(error).__name__}: {error}")
