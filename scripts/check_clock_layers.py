#!/usr/bin/env python3
# Clock trunk layers of the final layout

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TRUNK_LAYERS = ("M6", "M7")
ALLOWANCE_UM = 0.5
LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
ROOT_GATE = re.compile(r"^(g_engine\\\[\d+\\\]\.u_engine\.u_root_gate|u_ingress\.u_gate|u_egress\.u_gate)\.u_icg$")
ENGINES = 6


def say(text):
    print(f"check_clock_layers: {text}", flush=True)


def fail(text):
    say(text)
    print("CLOCK LAYERS FAIL")
    sys.exit(1)


# Read the output pins of every master from the kit's cell views
def read_outputs(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin and fields[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return outputs


# Read the masters, the pins of every net, and where each net starts
def read_layout(def_path):
    masters = {}
    pins = {}
    offsets = {}
    units = None
    section = None
    net = None
    with open(def_path, "rb") as layout:
        while True:
            offset = layout.tell()
            raw = layout.readline()
            if not raw:
                break
            line = raw.decode()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            fields = line.split()
            if section == "components":
                if len(fields) >= 3 and fields[0] == "-":
                    masters[fields[1]] = fields[2]
            elif section == "nets":
                if fields and fields[0] == "-":
                    net = fields[1]
                    offsets[net] = offset
                    pins[net] = []
                if net and "(" in line and "+ ROUTED" not in line and not fields[0] in ("NEW", "+"):
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        pins[net].append((instance, pin))
                if fields and fields[0] in ("+", "NEW"):
                    continue
    return units, masters, pins, offsets


# Measure each routed wire of one net by layer
def read_wires(def_path, offset, units):
    with open(def_path, "rb") as layout:
        layout.seek(offset)
        text = []
        for raw in layout:
            line = raw.decode()
            text.append(line)
            if line.rstrip().endswith(";"):
                break
    body = " ".join(text)
    if "+ ROUTED" not in body:
        return []
    routing = body.split("+ ROUTED", 1)[1]
    routing = re.split(r"\+ (?!ROUTED)[A-Z]", routing)[0]
    wires = []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = statement.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                index += 6
                continue
            if token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = close + 1
                continue
            index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            wires.append((layer, (abs(x2 - x1) + abs(y2 - y1)) / units, (x1, y1, x2, y2)))
    return wires


def main():
    parser = argparse.ArgumentParser(description="Layers of the clock trunk up to the root clock gates")
    parser.add_argument("--def", dest="def_path", default="build/pnr/final.def")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--allowance", type=float, default=ALLOWANCE_UM, help="pin access wire allowed below M6, um")
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(LEF_FOLDER, "*.lef")))
    say(f"reading the pin directions of {len(lef_files)} cell views")
    outputs = read_outputs(lef_files)
    say(f"reading the components and nets of {args.def_path}")
    units, masters, pins, offsets = read_layout(args.def_path)
    say(f"{len(masters)} components, {len(pins)} nets, {units} units a micron")

    # Map each instance output to its net
    driven = {}
    for net, connections in pins.items():
        for instance, pin in connections:
            if instance != "PIN" and pin in outputs.get(masters.get(instance, ""), ()):
                driven[instance] = net
    clock_net = next((net for net, connections in pins.items() if ("PIN", args.clock) in connections), None)
    if clock_net is None:
        fail(f"no net reaches the {args.clock} port")

    # Walk the buffer tree from the port to the clock gates
    # Buffers and inverters pass the clock on. Every clock gate ends the walk,
    # and the root gates are those of the RTL's wrappers.
    parent = {clock_net: None}
    gates = {}
    pending = [clock_net]
    while pending:
        net = pending.pop()
        for instance, pin in pins[net]:
            master = masters.get(instance, "")
            if master.startswith("ICG") and pin == "CLK":
                gates[instance] = net
            elif re.match(r"(BUF|INV|HB)", master) and instance in driven and driven[instance] not in parent:
                parent[driven[instance]] = net
                pending.append(driven[instance])
    roots = {gate: net for gate, net in gates.items() if ROOT_GATE.match(gate)}
    say(f"{len(parent)} nets in the buffer tree of {args.clock}, {len(gates)} clock gates on it, "
        f"{len(roots)} of them root gates")
    for gate in sorted(roots):
        say(f"root gate {gate}")
    if len(roots) != ENGINES + 2:
        fail(f"found {len(roots)} root gates, expected {ENGINES + 2}")

    # Keep the nets on the way from the port to a root gate
    trunk = set()
    for net in roots.values():
        while net is not None and net not in trunk:
            trunk.add(net)
            net = parent[net]
    say(f"{len(trunk)} trunk nets from {args.clock} to the root gates")

    # Measure the trunk by layer and list wires below M6 past the allowance
    by_layer = defaultdict(float)
    misses = []
    for net in sorted(trunk):
        for layer, length, where in read_wires(args.def_path, offsets[net], units):
            by_layer[layer] += length
            if layer not in TRUNK_LAYERS and length > args.allowance:
                misses.append((length, layer, net, where))
    total = sum(by_layer.values())
    if total == 0:
        fail("the trunk nets have no routed wire")
    for layer in sorted(by_layer, key=lambda name: int(name[1:])):
        say(f"trunk wire on {layer}: {by_layer[layer]:.1f} um ({by_layer[layer] / total:.1%})")
    on_trunk_layers = sum(by_layer[layer] for layer in TRUNK_LAYERS)
    print(f"FIGURE trunk_wire_um {total:.1f}")
    print(f"FIGURE trunk_share_m6_m7 {on_trunk_layers / total:.4f}")
    print(f"FIGURE trunk_wires_below_m6 {len(misses)}")

    if misses:
        misses.sort(reverse=True)
        for length, layer, net, where in misses[:10]:
            say(f"miss: {net} runs {length:.2f} um on {layer} at {where}")
        fail(f"{len(misses)} trunk wires run below M6 past the {args.allowance} um pin access allowance, "
             f"{sum(miss[0] for miss in misses):.1f} um in all")
    say(f"every trunk wire past {args.allowance} um runs on M6 or M7")
    print("CLOCK LAYERS PASS")


if __name__ == "__main__":
    main()
