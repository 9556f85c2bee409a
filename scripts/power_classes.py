#!/usr/bin/env python3
# Standard-cell power by class

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_LIBRARIES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CLOCK_PORTS = ["core_clk", "apb_pclk"]
ROOT_GATE = re.compile(r"^(g_engine\[\d+\]\.u_engine\.u_root_gate|u_ingress\.u_gate|u_egress\.u_gate)\.u_icg$")
REGISTER_CELLS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
BUFFER_CELLS = ("BUF", "HB", "INV", "CKINV")

# Units of the registers that no clock gate covers
UNGATED_UNITS = [
    ("u_config_sync.", "core_clk", "configuration crossing, core side"),
    ("u_config_sync.", "apb_pclk", "configuration crossing, APB side"),
    ("u_frame_timer.", None, "frame timer"),
    ("u_egress.", None, "egress boundary"),
    ("u_ingress.", None, "ingress boundary"),
    ("u_apb_regs.", None, "APB slave"),
]

# Units of the registers behind synthesis's own gates on the trunk
TRUNK_GATED_UNITS = [
    ("u_egress.", "egress boundary"),
    ("u_ingress.", "ingress boundary"),
]

# Rows of the table in order
CLASSES = [
    "clock trunk to the root gates",
    "core_clk tree of the ungated registers",
    "apb_pclk tree",
    "clock tree below the root gates",
    "clock tree below synthesis's trunk gates",
    "SRAM clock buffers",
    "root clock gates",
    "synthesis's gates on the trunk",
    "gates behind the root gates",
]
CLASSES += [f"ungated registers, {unit}" for _, _, unit in UNGATED_UNITS]
CLASSES += ["ungated registers, others"]
CLASSES += [f"registers behind trunk gates, {unit}" for _, unit in TRUNK_GATED_UNITS]
CLASSES += ["registers behind trunk gates, others", "registers behind the root gates", "logic"]
WIDTH = max(len(group) for group in CLASSES)


class ClassError(Exception):
    pass


def say(text):
    print(f"power_classes: {text}", flush=True)


# Read the pin directions of every kit cell
# The Vt flavours share their pins, so the typical RVT files serve them all.
def read_directions():
    directions = {}
    paths = sorted(glob.glob(str(CELL_LIBRARIES / "asap7sc7p5t_*_RVT_TT_nldm_2*.lib*")))
    if not paths:
        raise ClassError(f"no typical RVT libraries in {CELL_LIBRARIES}")
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_R\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    if not directions:
        raise ClassError(f"no cells read from {len(paths)} libraries")
    return directions


# Read the instances and their pins from the netlist
def read_netlist(path):
    instances = {}
    text = Path(path).read_text()
    body = text.split(");", 1)[1] if ");" in text else ""
    statement_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement_pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in pin_pattern.findall(connections):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise ClassError(f"no instances read from {path}")

    # Refuse what the walk of the clock nets would miss
    if re.search(r"^\s*assign\s", body, re.M):
        raise ClassError(f"{path} joins nets with assign statements, which this script does not follow")
    heads = len(re.findall(r"^\s*\w+\s+(?:\\\S+|\w+)\s*\(", body, re.M))
    if heads != len(instances):
        raise ClassError(f"{path} has {heads} instance statements, of which {len(instances)} were read")
    return instances


# Split a cell name into its base cell, or None for a macro
def base_cell(cell):
    match = re.match(r"^(\w+?)_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


# Find what each clock net reaches, from the clock ports down
def trace_clocks(instances, directions):
    sinks = defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        base = base_cell(cell)
        if base is None:
            for pin, net in pins.items():
                sinks[net].append((name, pin))
            continue
        if base not in directions:
            raise ClassError(f"no Liberty pins for {cell} of {name}")
        for pin, net in pins.items():
            direction = directions[base].get(pin)
            if direction is None:
                raise ClassError(f"{cell} has no pin {pin} ({name})")
            if direction == "output":
                driver[net] = name
            else:
                sinks[net].append((name, pin))

    # Walk each clock through buffers and gates to the registers and SRAMs
    reached = {}
    stray = []
    for port in CLOCK_PORTS:
        if port not in sinks:
            raise ClassError(f"the clock port {port} drives nothing in the netlist")
        queue = [(port, 0, None)]
        while queue:
            net, depth, gate = queue.pop()
            for name, pin in sinks[net]:
                cell, pins = instances[name]
                base = base_cell(cell) or ""
                if name in reached:
                    raise ClassError(f"{name} is reached by the clock twice")
                if base.startswith("ICG") and pin == "CLK":
                    reached[name] = ("gate", port, gate)
                    queue.append((pins["GCLK"], depth + 1, name))
                elif base.startswith(BUFFER_CELLS):
                    reached[name] = ("buffer", port, gate)
                    queue.append((pins["Y"], depth + 1, gate))
                elif base.startswith(REGISTER_CELLS) and pin == "CLK":
                    reached[name] = ("register", port, gate)
                elif not base and pin == "clk":
                    reached[name] = ("sram", port, gate)
                else:
                    stray.append((name, pin))
    if stray:
        raise ClassError(f"{len(stray)} clock sinks are not gates, buffers, registers or SRAM clocks, "
                         f"the first {stray[0][0]}/{stray[0][1]}")

    # Mark the buffers from the ports to the root gates' clock pins
    trunk = set()
    for name, (kind, port, gate) in reached.items():
        if kind != "gate" or gate is not None:
            continue
        net = instances[name][1]["CLK"]
        while net in driver:
            trunk.add(driver[net])
            net = instances[driver[net]][1]["A"]
    return reached, trunk


# Put every standard cell in its class
def classify(instances, reached, trunk):
    classes = {}
    units = {}
    for name, (cell, pins) in instances.items():
        base = base_cell(cell)
        if base is None:
            continue
        kind, port, gate = reached.get(name, (None, None, None))
        first = first_gate(reached, gate)
        if kind is None:
            group = "logic"
        elif name.startswith("sram_clkbuf"):
            group = "SRAM clock buffers"
        elif kind == "buffer" and name in trunk:
            group = "clock trunk to the root gates"
        elif kind == "buffer" and gate is None:
            group = "apb_pclk tree" if port == "apb_pclk" else "core_clk tree of the ungated registers"
        elif kind == "buffer" and ROOT_GATE.match(first):
            group = "clock tree below the root gates"
        elif kind == "buffer":
            group = "clock tree below synthesis's trunk gates"
        elif kind == "gate" and gate is None:
            group = "root clock gates" if ROOT_GATE.match(name) else "synthesis's gates on the trunk"
        elif kind == "gate":
            group = "gates behind the root gates"
        elif kind == "register" and gate is None:
            group = "ungated registers, others"
            for prefix, clock, unit in UNGATED_UNITS:
                if name.startswith(prefix) and clock in (None, port):
                    group = f"ungated registers, {unit}"
                    break
        elif kind == "register" and not ROOT_GATE.match(first):
            group = "registers behind trunk gates, others"
            for prefix, unit in TRUNK_GATED_UNITS:
                if name.startswith(prefix):
                    group = f"registers behind trunk gates, {unit}"
                    break
        elif kind == "register":
            group = "registers behind the root gates"
        else:
            raise ClassError(f"{name} ({cell}) is on the clock but in no class")
        if base.startswith(REGISTER_CELLS) and kind != "register":
            raise ClassError(f"the register {name} has no clock from {', '.join(CLOCK_PORTS)}")
        classes[name] = group
        units[name] = unit_of(name)
    return classes, units


# Find the first gate on a clock path, counted from the port
def first_gate(reached, gate):
    while gate is not None and reached[gate][2] is not None:
        gate = reached[gate][2]
    return gate


# Name the unit of an instance
def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0].startswith("g_engine"):
        return "engines"
    return parts[0]


# Read the power of every instance in one window
def read_instances(path):
    power = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("-") or fields[0] in ("Internal", "Power"):
            continue
        if len(fields) != 5:
            raise ClassError(f"{path} line {number} is not an instance's power: {line.strip()}")
        try:
            values = [float(field) for field in fields[:4]]
        except ValueError:
            raise ClassError(f"{path} line {number} is not an instance's power: {line.strip()}")
        power[fields[4].replace("\\", "")] = values
    if not power:
        raise ClassError(f"{path} holds no instance")
    return power


# Read the group totals and the digits that they are rounded to
def read_groups(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = fields[1:5]
    if "Total" not in groups or "Macro" not in groups:
        raise ClassError(f"{path} has no power groups")
    return groups


# Bound the rounding of a printed figure
def half_step(text):
    mantissa, _, exponent = text.lower().partition("e")
    digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
    return 0.5 * 10 ** (int(exponent or 0) - digits)


# Sum one window's standard cells by class
def sum_window(name, power, instances, classes, units, groups):
    rows = {group: [0, 0.0, 0.0, 0.0] for group in CLASSES}
    by_unit = defaultdict(float)
    missing = [instance for instance in classes if instance not in power]
    if missing:
        raise ClassError(f"the {name} report has no power for {len(missing)} cells, the first {missing[0]}")
    for instance, group in classes.items():
        internal, switching, leakage, total = power[instance]
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-5 * abs(total):
            raise ClassError(f"the {name} power of {instance} does not add up")
        row = rows[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        by_unit[units[instance]] += total

    # Hold what the netlist lacks to no power
    # The layout's taps and fillers are in the report but not in the netlist.
    others = [instance for instance in power if instance not in instances and power[instance][3] != 0.0]
    if others:
        raise ClassError(f"{len(others)} instances of the {name} report draw power but are not in the netlist, "
                         f"the first {others[0]}")

    # Hold the sum to the report's own groups
    cells = sum(row[1] + row[2] + row[3] for row in rows.values())
    reported = float(groups["Total"][3]) - float(groups["Macro"][3])
    allowed = half_step(groups["Total"][3]) + half_step(groups["Macro"][3]) + 1e-9
    if "Pad" in groups:
        reported -= float(groups["Pad"][3])
        allowed += half_step(groups["Pad"][3])
    if abs(cells - reported) > allowed:
        raise ClassError(f"the {name} classes add up to {cells * 1e3:.3f} mW, the report's groups to "
                         f"{reported * 1e3:.3f} mW")
    return rows, by_unit, cells


# Print one window's table
def print_window(name, rows, by_unit, cells):
    say(f"{name}: standard cells by class, mW")
    say(f"{name}:   {'class':{WIDTH}} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'dynamic':>8} {'share':>6}")
    for group in CLASSES:
        count, internal, switching, leakage = rows[group]
        dynamic = internal + switching
        say(f"{name}:   {group:{WIDTH}} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.3f} "
            f"{dynamic * 1e3:8.3f} {dynamic / cells:6.1%}")
    leakage = sum(row[3] for row in rows.values())
    say(f"{name}:   {'leakage, every class':{WIDTH}} {'':7} {'':9} {'':9} {'':8} {leakage * 1e3:8.3f} {leakage / cells:6.1%}")
    say(f"{name}:   {'total':{WIDTH}} {sum(row[0] for row in rows.values()):7d} {'':9} {'':9} {'':8} {cells * 1e3:8.3f}")
    say(f"{name}: standard cells by unit, mW")
    for unit, total in sorted(by_unit.items(), key=lambda item: -item[1]):
        say(f"{name}:   {unit:{WIDTH}} {total * 1e3:8.3f}")


# Break both windows down by class
def report(netlist, work, names=("load", "idle")):
    say(f"reading the netlist {netlist}")
    instances = read_netlist(netlist)
    directions = read_directions()
    reached, trunk = trace_clocks(instances, directions)
    classes, units = classify(instances, reached, trunk)
    roots = sorted(name for name, group in classes.items() if group == "root clock gates")
    say(f"{len(classes)} standard cells, {len(roots)} root gates, {len(trunk)} trunk buffers")
    if not roots:
        raise ClassError("no root clock gate found")
    results = {}
    for name in names:
        power = read_instances(Path(work) / f"{name}_instances.txt")
        groups = read_groups(Path(work) / f"{name}_power.log")
        rows, by_unit, cells = sum_window(name, power, instances, classes, units, groups)
        print_window(name, rows, by_unit, cells)
        results[name] = (rows, cells)
    return results


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of both windows by class")
    parser.add_argument("--netlist", default="build/pnr/results/asap7/ambiguity_solver/base/6_final.v")
    parser.add_argument("--work", default="build/power", help="folder of the power check's reports")
    args = parser.parse_args()
    os.chdir(ROOT)
    try:
        report(args.netlist, args.work)
    except (ClassError, OSError) as error:
        say(str(error))
        print("POWER CLASSES FAIL")
        sys.exit(1)
    print("POWER CLASSES PASS")


if __name__ == "__main__":
    main()
