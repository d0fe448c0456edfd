#!/usr/bin/env python3
"""Write the derated arcs and the input slew limits into a shard timing view.

usage: view_checks.py MODEL ARCS VIEW

MODEL is the Liberty from write_timing_model, ARCS the measurements that
abstract.tcl made in the same session, VIEW the view to write.
"""
import re
import sys

# The model's own values and the plain measurements come from the same
# session, so they agree to rounding.
MATCH_PS = 0.05

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
}


def fail(message):
    sys.exit(f"view_checks: {message}")


def interpolate(index, values, load):
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    slope = (values[segment + 1] - values[segment]) / (high - low)
    return values[segment] + slope * (load - low)


def read_arcs(path):
    limits, arcs = {}, {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if fields and fields[0] == "limit" and len(fields) == 3:
                limits[fields[1]] = float(fields[2])
            elif fields and fields[0] in ("setup", "hold", "output") and len(fields) == 6:
                kind, pin, clock, edge, label, value = fields
                arcs.setdefault((kind, pin, clock, edge), {})[label] = float(value)
            else:
                fail(f"{path}:{number}: unreadable line: {line.rstrip()}")
    for key, values in arcs.items():
        labels = {"plain", "derated", "early"} if key[0] == "output" else {"plain", "derated"}
        if not {"plain", "derated"} <= set(values) <= labels:
            fail(f"{' '.join(key)}: measured {', '.join(values)}")
    early = [key for key, values in arcs.items() if "early" in values]
    outputs = [key for key in arcs if key[0] == "output"]
    if early and len(early) != len(outputs):
        fail(f"{len(early)} of {len(outputs)} outputs have an earliest path")
    return limits, arcs


def main():
    if len(sys.argv) != 4:
        fail("usage: view_checks.py MODEL ARCS VIEW")
    model_path, arcs_path, view_path = sys.argv[1:]
    limits, arcs = read_arcs(arcs_path)
    early = [key for key, values in arcs.items() if "early" in values]
    if not limits:
        fail(f"{arcs_path}: no slew limits")

    used_arcs, used_limits = set(), set()
    pin = direction = None
    related = timing_type = table = None
    capacitance = None
    index = []
    output = []

    with open(model_path) as lines:
        text = lines.read().splitlines()

    timed = set()
    for line in text:
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            name = match.group(1)
        elif re.match(r"\s*timing\(\) \{", line):
            timed.add(name)

    for line in text:
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            pin, direction, capacitance = match.group(1), None, None
            related = timing_type = table = None
            output.append(line)
            continue

        if re.match(r"\s*bus\(", line):
            pin = None

        match = re.match(r"(\s*)direction : (\w+);", line)
        if match and pin:
            direction = match.group(2)
            output.append(line)
            # Supply pins come out as inputs without arcs, and take no limit.
            if direction == "input" and (pin in limits or pin in timed):
                if pin not in limits:
                    fail(f"input {pin} has no slew limit")
                used_limits.add(pin)
                output.append(f"{match.group(1)}max_transition : {limits[pin]:.1f};")
            continue

        match = re.match(r"\s*capacitance : ([\d.eE+-]+);", line)
        if match and pin:
            capacitance = float(match.group(1))

        if re.match(r"\s*timing\(\) \{", line):
            related = timing_type = table = None
        match = re.match(r'\s*related_pin : "([^"]+)";', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            timing_type = match.group(1)
            if timing_type not in CHECKS and timing_type not in (
                "rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                fail(f"{pin}: arc type {timing_type} is not handled")
        match = re.match(r"\s*(\w+)\((\w+)\) \{", line)
        if match:
            table = match.group(1)
        match = re.match(r'\s*index_1\("([^"]*)"\);', line)
        if match:
            index = [float(value) for value in match.group(1).split(",")]

        match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
        if match and pin and table in TABLES and (
                timing_type in CHECKS or timing_type == "rising_edge"):
            edge = TABLES[table]
            values = [float(value) for value in match.group(2).split(",")]
            if timing_type in CHECKS:
                key = (CHECKS[timing_type], pin, related, edge)
            else:
                key = ("output", pin, related, edge)
            if key not in arcs:
                fail(f"{' '.join(key)}: in the model but not measured")
            plain, derated = arcs[key]["plain"], arcs[key]["derated"]

            if timing_type in CHECKS:
                if len(values) != 1:
                    fail(f"{' '.join(key)}: check arc is not scalar")
                if abs(values[0] - plain) > MATCH_PS:
                    fail(f"{' '.join(key)}: model {values[0]:.3f}, measured {plain:.3f}")
                values = [derated]
            else:
                # The table is the driver's delay along the load axis, through
                # the model's own delay at the pin's load.
                if capacitance is None:
                    fail(f"{pin}: no capacitance ahead of its arcs")
                if len(values) != len(index) or len(index) < 2:
                    fail(f"{' '.join(key)}: table and index differ")
                at_load = interpolate(index, values, capacitance)
                if abs(at_load - plain) > MATCH_PS:
                    fail(f"{' '.join(key)}: model {at_load:.3f} at {capacitance} fF, measured {plain:.3f}")
                if plain <= 0:
                    fail(f"{' '.join(key)}: no clock-to-output delay")
                # A hold view takes the earliest path, scaled the same way.
                if "early" in arcs[key]:
                    target = arcs[key]["early"]
                    if not 0 < target <= derated:
                        fail(f"{' '.join(key)}: earliest path {target:.3f} against latest {derated:.3f}")
                else:
                    target = derated
                values = [value * target / plain for value in values]
            used_arcs.add(key)
            numbers = ",".join(f"{value:.5f}" for value in values)
            output.append(f"{match.group(1)}{numbers}{match.group(3)}")
            continue

        output.append(line)

    for key in sorted(set(arcs) - used_arcs):
        fail(f"{' '.join(key)}: measured but not in the model")
    for name in sorted(set(limits) - used_limits):
        fail(f"{name}: slew limit for no input of the model")

    with open(view_path, "w") as view:
        view.write("\n".join(output) + "\n")
    print(f"view_checks: {view_path}: {len(used_arcs)} arcs derated, "
          f"{len(early)} output arcs from their earliest path, {len(used_limits)} input limits")


if __name__ == "__main__":
    main()
