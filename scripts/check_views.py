#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import re
import sys

TOP = "ambiguity_solver"
CLOCKS = ("core_clk", "apb_pclk")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
# A fast figure within 5% of the slow one counts as taken from the slow corner
FAST_SHARE = 0.95


def say(text):
    print(f"check_views: {text}", flush=True)


# Read the top module's ports and directions from the netlist
def read_netlist_ports(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", " ", netlist.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(rf"\bmodule\s+{TOP}\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise ValueError(f"{path} has no module {TOP}")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ports = {}
    for statement in text[header.end():].split(";"):
        fields = statement.split()
        if not fields or fields[0] == "wire":
            continue
        if fields[0] not in ("input", "output", "inout"):
            break
        match = re.match(r"(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement.strip(), re.S)
        direction, left, right, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if left is None:
                ports[name] = direction
                continue
            low, high = sorted((int(left), int(right)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    undeclared = [name for name in listed if name not in ports and not any(port.startswith(name + "[") for port in ports)]
    if undeclared:
        raise ValueError(f"{path} lists ports without a declaration: {', '.join(undeclared[:5])}")
    return ports


# Read the macro's size and pins from the abstract
def read_lef(path):
    size = None
    pins = {}
    pin = None
    inside = False
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                inside = fields[1] == TOP
            elif not inside:
                continue
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and fields[0] == "DIRECTION":
                pins[pin]["direction"] = fields[1].lower()
            elif pin and fields[0] == "USE":
                pins[pin]["use"] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == TOP:
                inside = False
    if size is None:
        raise ValueError(f"{path} has no MACRO {TOP} with a SIZE")
    return size, pins


# Read pins, clocks, clock-to-output arcs and least periods of the timing view
# An arc is keyed by output pin, clock and side. Its value is the first entry
# of its delay tables, at the lightest load, the larger of rise and fall for
# the late side and the smaller for the early side. Early groups carry an
# sdf_cond.
def read_liberty(path):
    stack = []
    pins = {}
    arcs = {}
    periods = {}
    units = {}
    timing = None
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            stripped = line.strip()
            header = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
            if header:
                kind, name = header.groups()
                stack.append((kind, name))
                kinds = [entry[0] for entry in stack]
                if kind == "pin" and "cell" in kinds:
                    pins[name] = {"direction": None, "clock": False}
                elif kind == "timing" and "pin" in kinds:
                    owner = [entry[1] for entry in stack if entry[0] == "pin"][-1]
                    timing = {"pin": owner, "related": None, "type": None, "early": False, "values": []}
                elif kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") and timing is not None:
                    timing["table"] = True
                continue
            if stripped == "}":
                if not stack:
                    raise ValueError(f"{path}:{number}: closing brace without a group")
                kind, name = stack.pop()
                if kind == "timing" and timing is not None:
                    if timing["type"] == "rising_edge" and timing["related"] in CLOCKS and timing["values"]:
                        side = "early" if timing["early"] else "late"
                        pick = min if timing["early"] else max
                        arcs[(timing["pin"], timing["related"], side)] = pick(timing["values"])
                    elif timing["type"] == "minimum_period" and timing["values"]:
                        periods[timing["pin"]] = max(timing["values"])
                    timing = None
                elif kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") and timing is not None:
                    timing.pop("table", None)
                continue
            if "{" in stripped or "}" in stripped:
                raise ValueError(f"{path}:{number}: unparsed line: {stripped[:80]}")
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute:
                key, value = attribute.groups()
                if key in ("time_unit", "capacitive_load_unit"):
                    units[key] = value
                owner = stack[-1] if stack else (None, None)
                if owner[0] == "pin" and key == "direction":
                    pins[owner[1]]["direction"] = value
                elif owner[0] == "pin" and key == "clock":
                    pins[owner[1]]["clock"] = value == "true"
                elif owner[0] == "timing" and timing is not None:
                    if key == "related_pin":
                        timing["related"] = value
                    elif key == "timing_type":
                        timing["type"] = value
                    elif key == "sdf_cond":
                        timing["early"] = True
                continue
            values = re.match(r'values\s*\(\s*"([^"]*)"', stripped)
            if values and timing is not None and timing.get("table"):
                timing["values"].append(float(values.group(1).split(",")[0]))
                timing.pop("table")
    if stack:
        raise ValueError(f"{path} ends inside the group {stack[-1][0]}")
    if not pins:
        raise ValueError(f"{path} has no cell with pins")
    return pins, arcs, periods, units


# Compare two sets of pin names and report what one lacks
def compare(failures, what, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        failures.append(f"{len(missing)} netlist ports are no {what} pin, such as {', '.join(missing[:5])}")
    if extra:
        failures.append(f"{len(extra)} {what} pins are no netlist port, such as {', '.join(extra[:5])}")
    if not missing and not extra:
        say(f"all {len(expected)} netlist ports are {what} pins")


def main():
    parser = argparse.ArgumentParser(description="Sanity of the hand-off views")
    parser.add_argument("--views", default="build/views")
    args = parser.parse_args()
    failures = []

    # Check that every view is there and not empty
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.spef"]
    names += [f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    paths = {name: os.path.join(args.views, name) for name in names}
    for name, path in paths.items():
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        say(f"{name}: {size} bytes")
        if size == 0:
            failures.append(f"{path} is missing or empty")

    # Check for constraints that belong to no mode and corner
    # A file left from before the constraints were split by corner times one
    # corner's checks with the other corner's numbers.
    strays = sorted(set(name for name in os.listdir(args.views) if name.endswith(".sdc")) - set(names))
    for name in strays:
        failures.append(f"{os.path.join(args.views, name)} is no view, delete it")

    if failures:
        for failure in failures:
            say(failure)
        print("VIEWS FAIL")
        sys.exit(1)

    # Check the GDS header and the SPEF's design
    with open(paths[f"{TOP}.gds"], "rb") as gds:
        if gds.read(4) != b"\x00\x06\x00\x02":
            failures.append(f"{paths[f'{TOP}.gds']} does not start with a GDSII header")
    with open(paths[f"{TOP}.spef"]) as spef:
        head = [next(spef, "") for _ in range(20)]
    design = [line.split(None, 1)[1].strip().strip('"') for line in head if line.startswith("*DESIGN ")]
    say(f"SPEF design {design[0] if design else 'not named'}")
    if design != [TOP]:
        failures.append(f"the SPEF names design {design or 'none'}, not {TOP}")

    # Check each mode's constraints of each corner for both clocks and the grade
    for mode in MODES:
        for corner in CORNERS:
            label = f"{mode} {corner}"
            with open(paths[f"{TOP}_{mode}_{corner}.sdc"]) as sdc:
                text = sdc.read()
            clocks = re.findall(r"create_clock\s+-name\s+(\S+)", text)
            derates = len(re.findall(r"^set_timing_derate", text, re.M))
            say(f"{label} constraints: clocks {' '.join(clocks)}, {derates} derates")
            if sorted(clocks) != sorted(CLOCKS):
                failures.append(f"the {label} constraints create clocks {clocks}, not {list(CLOCKS)}")
            if derates == 0 or re.search(r"^\s*source\b.*long_life_grade", text, re.M):
                failures.append(f"the {label} constraints do not carry the grade written in")

            # Check that the constraints are plain SDC with plain port delays
            commands = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
            tcl = [line for line in commands if re.search(r"\$|^\s*(source|set|proc|for|foreach|if)\b|/opt/|at_mean_arrival|-reference_pin", line)]
            delays = [line for line in commands if re.match(r"set_(input|output)_delay\s", line)]
            # A clocked delay, or an input's maximum without a clock, each
            # with -add_delay or not
            plain = [line for line in delays
                     if re.match(r"set_(input|output)_delay -clock \w+ -(min|max) -?\d+\.\d+( -add_delay)? \[get_ports ", line)
                     or re.match(r"set_input_delay -max -?\d+(\.\d+)?( -add_delay)? \[get_ports ", line)]
            say(f"{label} constraints: {len(delays)} port delays, {len(plain)} of them plain numbers, {len(tcl)} lines that need Tcl")
            for line in tcl[:3]:
                failures.append(f"the {label} constraints still need Tcl: {line.strip()[:80]}")
            if not delays:
                failures.append(f"the {label} constraints set no port delay")
            elif len(plain) != len(delays):
                failures.append(f"the {label} constraints have {len(delays) - len(plain)} port delays that are no plain number")

    # Read the netlist's ports
    try:
        ports = read_netlist_ports(paths[f"{TOP}.v"])
    except ValueError as error:
        say(str(error))
        print("VIEWS FAIL")
        sys.exit(1)
    say(f"netlist: {len(ports)} port bits")

    # Check the abstract's pins against the ports
    try:
        size, lef_pins = read_lef(paths[f"{TOP}.lef"])
    except ValueError as error:
        say(str(error))
        print("VIEWS FAIL")
        sys.exit(1)
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(set(lef_pins) - set(signals))
    say(f"abstract: {size[0]} x {size[1]} um, {len(signals)} signal pins, supplies {' '.join(supplies) or 'none'}")
    compare(failures, "abstract", ports, signals)
    turned = [name for name in ports if name in signals and signals[name]["direction"] != ports[name]]
    if turned:
        failures.append(f"{len(turned)} abstract pins have another direction than the netlist, such as {turned[0]}")
    if not supplies:
        failures.append("the abstract has no supply pins")

    # Check each timing view's pins and clocks
    corner_arcs = {}
    corner_periods = {}
    for corner in CORNERS:
        path = paths[f"{TOP}_{corner}.lib"]
        try:
            pins, arcs, periods, units = read_liberty(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        say(f"{corner} view: {len(pins)} pins, {len(arcs)} clock-to-output arcs, time unit {units.get('time_unit', 'unknown')}")
        compare(failures, f"{corner} view", ports, pins)
        turned = [name for name in ports if name in pins and pins[name]["direction"] != ports[name]]
        if turned:
            failures.append(f"{len(turned)} {corner} view pins have another direction than the netlist, such as {turned[0]}")
        for clock in CLOCKS:
            if clock not in pins or not pins[clock]["clock"]:
                failures.append(f"the {corner} view has no clock pin {clock}")
            elif clock not in periods:
                failures.append(f"the {corner} view has no least period at {clock}")
            else:
                say(f"{corner} view: least period at {clock} {periods[clock]:.1f}")
        if not arcs:
            failures.append(f"the {corner} view has no clock-to-output arc")
        for side in ("late", "early"):
            times = [value for key, value in arcs.items() if key[2] == side]
            if times:
                say(f"{corner} view: {side} clock-to-output {min(times):.1f} to {max(times):.1f} at the lightest load")
        corner_arcs[corner] = arcs
        corner_periods[corner] = periods

    # Check that the fast view's clock-to-output is below the slow one's
    if len(corner_arcs) == 2 and corner_arcs["slow"] and corner_arcs["fast"]:
        slow, fast = corner_arcs["slow"], corner_arcs["fast"]
        if set(slow) != set(fast):
            failures.append(f"the views time different arcs: {len(set(slow) ^ set(fast))} in one only")
        common = sorted(set(slow) & set(fast))
        slower = [key for key in common if fast[key] >= FAST_SHARE * slow[key]]
        ratios = [fast[key] / slow[key] for key in common if slow[key] > 0]
        if ratios:
            say(f"fast to slow clock-to-output: {min(ratios):.2f} to {max(ratios):.2f} over {len(common)} arcs")
        for key in slower[:5]:
            say(f"{key[0]} from {key[1]}, {key[2]}: fast {fast[key]:.1f} against slow {slow[key]:.1f}")
        if slower:
            failures.append(f"{len(slower)} arcs of the fast view are not 5% faster than the slow view's")

    # Check that the fast view's least periods are below the slow one's
    # A fast view written with both corners loaded took the slow periods.
    if len(corner_periods) == 2:
        for clock in CLOCKS:
            slow, fast = (corner_periods[corner].get(clock) for corner in CORNERS)
            if slow is not None and fast is not None and fast >= FAST_SHARE * slow:
                failures.append(f"the fast view's least period at {clock} is {fast:.1f}, not 5% below the slow {slow:.1f}")

    # Judge the views
    for failure in failures:
        say(failure)
    if failures:
        print("VIEWS FAIL")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
