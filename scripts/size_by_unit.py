#!/usr/bin/env python3
# Netlist size by unit

import argparse
import csv
import glob
import os
import re
import sys
from collections import Counter, defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_FOLDER = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEF_PATTERNS = ("asap7sc7p5t_28_*_1x_*.lef", "asap7sc7p5t_DF*.lef", "fakeram*.lef", "fakeregfile*.lef")

# Plan and sign-off figures
PLAN_CELLS = 82000
PLAN_MACROS = 42
SIGNOFF_CELLS = 190682
SIGNOFF_REGISTERS = 39997

# Unit rules
SPLIT_MODULES = ("sector_engine",)
APART_MODULES = ("reciprocal",)

# Cell kinds by type
REGISTER_TYPE = re.compile(r"^(SDF|DFF|DFH)")
LATCH_TYPE = re.compile(r"^(DHL|DLL)")
GATE_TYPE = re.compile(r"^ICG")
TIE_TYPE = re.compile(r"^TIE(HI|LO)")
PHYSICAL_KINDS = (
    ("tap", re.compile(r"^TAPCELL"), "tap cells (TAPCELL*)"),
    ("fill", re.compile(r"^FILLER"), "fill cells (FILLER*)"),
    ("decap", re.compile(r"^DECAP"), "decap cells (DECAP*)"),
)

# Layout cells by name
LAYOUT_KINDS = (
    ("sram_clock", re.compile(r"^sram_clkbuf_"), "SRAM clock buffers (sram_clkbuf_*)"),
    ("clock_tree", re.compile(r"^(clkbuf_|clkload\d+$)"), "clock tree buffers (clkbuf_*)"),
    ("rebuffer", re.compile(r"^rebuffer\d+$"), "repair buffers (rebuffer*)"),
    ("other_repair", re.compile(r"^(split|wire|max_length|fanout)\d+$"), "other repair buffers (split*, wire*, fanout*)"),
    ("load_slew", re.compile(r"^load_slew\d+$"), "slew buffers (load_slew*)"),
    ("hold", re.compile(r"^hold\d+$"), "hold buffers (hold*)"),
    ("ports", re.compile(r"^(input|output)\d+$"), "port buffers (input*, output*)"),
)
TIE_LABEL = "tie cells (TIEHI*, TIELO*)"
RESTRUCTURED_NAME = re.compile(r"^remap\d+$")

# Netlist syntax
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
SIMPLE_IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")
MODULE = re.compile(rf"^module\s+({IDENTIFIER})\s*(?:\((.*)\))?\s*;$", re.S)
DECLARATION = re.compile(
    r"^(input|output|inout|wire|tri|supply0|supply1)\s+(?:signed\s+)?"
    r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+?)\s*;$", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+?)\s*;$", re.S)
INSTANCE = re.compile(rf"^([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\((.*)\)\s*;$", re.S)
CONNECTION = re.compile(r"\s*\.\s*([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)\s*(,|$)")
ELEMENT = re.compile(rf"^({IDENTIFIER})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)$")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)")
INDEX = re.compile(r"\[[^\]]*\]")


class CountError(Exception):
    pass


def say(text):
    print(f"size_by_unit: {text}", file=sys.stderr, flush=True)


def base_pin(name):
    return name.split("[", 1)[0]


def plain_name(name):
    if name.startswith("\\") and SIMPLE_IDENTIFIER.match(name[1:]):
        return name[1:]
    return name


# Read sizes and pin directions
def read_lef(paths):
    cells = {}
    for path in paths:
        record = None
        pin = None
        with open(path) as stream:
            for line_number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) >= 2:
                    record = {"name": fields[1], "area": None, "class": "", "pins": {}, "source": path}
                    pin = None
                elif record is None:
                    continue
                elif fields[0] == "CLASS" and pin is None:
                    record["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif fields[0] == "SIZE" and pin is None:
                    try:
                        record["area"] = float(fields[1]) * float(fields[3])
                    except (IndexError, ValueError):
                        raise CountError(f"{path}:{line_number}: unreadable SIZE: {line.strip()}")
                elif fields[0] == "PIN" and len(fields) >= 2:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin is not None:
                    record["pins"][base_pin(pin)] = fields[1]
                elif fields[0] == "END" and len(fields) >= 2:
                    if pin is not None and fields[1] == pin:
                        pin = None
                    elif fields[1] == record["name"]:
                        # Keep one view per cell
                        known = cells.get(record["name"])
                        if known and known["area"] != record["area"]:
                            raise CountError(
                                f"{record['name']} has two sizes: {known['area']} in {known['source']}"
                                f" and {record['area']} in {path}")
                        cells.setdefault(record["name"], record)
                        record = None
    return cells


# Join lines into statements
def read_statements(path):
    buffer = []
    start = None
    inside_comment = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            # Drop comments and attributes
            if inside_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                inside_comment = False
            while "/*" in line:
                begin = line.find("/*")
                end = line.find("*/", begin + 2)
                if end < 0:
                    line = line[:begin]
                    inside_comment = True
                    break
                line = line[:begin] + " " + line[end + 2:]
            if "//" in line:
                line = line[:line.find("//")]
            if "(*" in line:
                line = ATTRIBUTE.sub(" ", line)
            text = line.strip()
            if not text:
                continue
            if not buffer and text == "endmodule":
                yield line_number, text
                continue
            if start is None:
                start = line_number
            buffer.append(text)
            if text.endswith(";"):
                yield start, " ".join(buffer)
                buffer = []
                start = None
    if buffer:
        raise CountError(f"{path}:{start}: statement without an end: {buffer[0][:100]}")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.modules = 0
        self.closed = False
        self.buses = {}
        self.net_ids = {}
        self.names = []
        self.types = []
        self.inputs = []
        self.outputs = []
        self.output_ports = set()
        self.aliases = []

    def net(self, name):
        net_number = self.net_ids.get(name)
        if net_number is None:
            net_number = len(self.net_ids)
            self.net_ids[name] = net_number
        return net_number

    # Expand an expression to bits
    def nets_of(self, expression, where):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise CountError(f"{where}: unparsed concatenation: {expression[:100]}")
            elements = [element.strip() for element in expression[1:-1].split(",")]
        else:
            elements = [expression]
        bits = []
        for element in elements:
            if CONSTANT.match(element):
                bits.append(None)
                continue
            match = ELEMENT.match(element)
            if not match:
                raise CountError(f"{where}: unparsed net: {element[:100]}")
            name = plain_name(match.group(1).rstrip())
            if match.group(2) is None:
                if name in self.buses:
                    high, low = self.buses[name]
                    step = -1 if high >= low else 1
                    bits.extend(self.net(f"{name}[{bit}]") for bit in range(high, low + step, step))
                else:
                    bits.append(self.net(name))
            elif match.group(3) is None:
                bits.append(self.net(f"{name}[{match.group(2)}]"))
            else:
                high, low = int(match.group(2)), int(match.group(3))
                step = -1 if high >= low else 1
                bits.extend(self.net(f"{name}[{bit}]") for bit in range(high, low + step, step))
        return bits

    # Parse every statement
    def read(self, cells):
        missing_pins = Counter()
        for line_number, text in read_statements(self.path):
            where = f"{self.path}:{line_number}"
            if text == "endmodule":
                self.closed = True
                continue
            if self.closed and not text.startswith("module"):
                raise CountError(f"{where}: statement after endmodule: {text[:100]}")
            match = MODULE.match(text)
            if match:
                self.modules += 1
                if self.modules > 1:
                    raise CountError(f"{where}: second module {match.group(1)}; a flat netlist has one")
                self.module = plain_name(match.group(1))
                continue
            match = DECLARATION.match(text)
            if match:
                self.declare(match, where)
                continue
            match = ASSIGN.match(text)
            if match:
                left = self.nets_of(match.group(1), where)
                right = self.nets_of(match.group(2), where)
                if len(left) != len(right):
                    raise CountError(f"{where}: assign of {len(right)} bits to {len(left)} bits")
                self.aliases.extend((one, other) for one, other in zip(left, right) if one is not None and other is not None)
                continue
            match = INSTANCE.match(text)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                self.add_instance(match, where, cells, missing_pins)
                continue
            raise CountError(f"{where}: unparsed netlist line: {text[:120]}")
        if self.module is None:
            raise CountError(f"{self.path}: no module found")
        if not self.closed:
            raise CountError(f"{self.path}: module {self.module} has no endmodule; is the file cut short?")
        if missing_pins:
            listed = ", ".join(f"{cell}.{pin}" for (cell, pin), _ in missing_pins.most_common(8))
            raise CountError(f"{self.path}: pins without a direction in the LEF files: {listed}")

    # Record declared buses
    def declare(self, match, where):
        kind, high, low, names = match.groups()
        for name in (plain_name(part.strip()) for part in names.split(",")):
            if not re.match(rf"^{IDENTIFIER}$", name):
                raise CountError(f"{where}: unparsed declaration name: {name[:100]}")
            if high is not None:
                self.buses[name] = (int(high), int(low))
            if kind in ("input", "output", "inout"):
                bits = self.nets_of(name, where)
                if kind != "input":
                    self.output_ports.update(bits)

    # Sort pins by direction
    def add_instance(self, match, where, cells, missing_pins):
        cell_type, name, body = match.group(1), plain_name(match.group(2)), match.group(3)
        view = cells.get(cell_type)
        inputs = []
        outputs = []
        position = 0
        body = body.strip()
        while position < len(body):
            connection = CONNECTION.match(body, position)
            if not connection or connection.end() == position:
                raise CountError(f"{where}: unparsed pin of {name}: {body[position:position + 100]}")
            position = connection.end()
            pin = connection.group(1)
            bits = [bit for bit in self.nets_of(connection.group(2), where) if bit is not None]
            direction = view["pins"].get(pin) if view else None
            if view and direction is None:
                missing_pins[(cell_type, pin)] += 1
            if direction == "OUTPUT":
                outputs.extend(bits)
            elif direction == "INOUT":
                inputs.extend(bits)
                outputs.extend(bits)
            else:
                inputs.extend(bits)
        self.names.append(name)
        self.types.append(cell_type)
        self.inputs.append(inputs)
        self.outputs.append(outputs)


# Read RTL module instances
def read_rtl(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.sv")) + glob.glob(os.path.join(folder, "*.v")))
    if not paths:
        raise CountError(f"no RTL files in {folder}")
    bodies = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    children = {}
    for module, body in bodies.items():
        children[module] = {}
        pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
        for match in re.finditer(pattern, body):
            if match.group(1) in bodies:
                children[module][match.group(2)] = match.group(1)
    return children


class Units:
    def __init__(self, top, children):
        self.top = top
        self.children = children
        self.keys = []
        self.numbers = {}

    # Map scopes to a unit
    def unit_of(self, scopes):
        module = self.top
        unit_scopes = ()
        unit_module = self.top
        chosen = False
        walked = []
        for scope in scopes:
            walked.append(scope)
            child = self.children.get(module, {}).get(INDEX.sub("", scope))
            if child is None:
                continue
            module = child
            if module in APART_MODULES:
                unit_scopes, unit_module, chosen = tuple(walked), module, True
            elif not chosen:
                unit_scopes, unit_module = tuple(walked), module
                if module not in SPLIT_MODULES:
                    chosen = True
        key = (unit_scopes, unit_module)
        number_of_unit = self.numbers.get(key)
        if number_of_unit is None:
            number_of_unit = len(self.keys)
            self.numbers[key] = number_of_unit
            self.keys.append(key)
        return number_of_unit

    # Pick the common unit
    def common(self, votes):
        if len(votes) == 1:
            return next(iter(votes))
        prefix = []
        for scopes in zip(*(self.keys[number_of_unit][0] for number_of_unit in votes)):
            if len(set(scopes)) > 1:
                break
            prefix.append(scopes[0])
        return self.unit_of(prefix)


def layout_kind(name):
    for kind, pattern, _ in LAYOUT_KINDS:
        if pattern.match(name):
            return kind
    return None


def physical_kind(cell_type):
    for kind, pattern, _ in PHYSICAL_KINDS:
        if pattern.match(cell_type):
            return kind
    return None


# Split a path name
def scopes_of(name):
    body = name[1:] if name.startswith("\\") else name
    return body.split(".")[:-1]


# Join nets through buffers
class NetGroups:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[other] = one


# Index drivers and loads
def index_nets(netlist, see_through):
    groups = NetGroups(len(netlist.net_ids))
    for one, other in netlist.aliases:
        groups.join(one, other)
    for instance in see_through:
        groups.join(netlist.inputs[instance][0], netlist.outputs[instance][0])
    through = set(see_through)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for instance in range(len(netlist.names)):
        if instance in through:
            continue
        for net in netlist.outputs[instance]:
            drivers[groups.find(net)].append(instance)
        for net in netlist.inputs[instance]:
            loads[groups.find(net)].append(instance)
    for net in netlist.output_ports:
        loads[groups.find(net)].append(None)
    return groups, drivers, loads


# Trace unnamed cells to units
def trace_units(netlist, units, seeds, traced, see_through):
    groups, drivers, loads = index_nets(netlist, see_through)
    unit = [None] * len(netlist.names)
    for instance, seed_unit in seeds.items():
        unit[instance] = seed_unit
    waiting = set(traced) - set(see_through)
    total = len(waiting)

    # Walk back from named cells
    frontier = list(seeds)
    levels = 0
    while frontier and waiting:
        votes = defaultdict(set)
        for instance in frontier:
            for net in netlist.inputs[instance]:
                for driver in drivers.get(groups.find(net), ()):
                    if driver in waiting:
                        votes[driver].add(unit[instance])
        frontier = []
        for driver, reached in votes.items():
            unit[driver] = units.common(reached)
            waiting.discard(driver)
            frontier.append(driver)
        levels += 1
    backward = total - len(waiting)

    # Walk forward from known cells
    frontier = [instance for instance, known in enumerate(unit) if known is not None]
    while frontier and waiting:
        votes = defaultdict(set)
        for instance in frontier:
            for net in netlist.outputs[instance]:
                for load in loads.get(groups.find(net), ()):
                    if load in waiting:
                        votes[load].add(unit[instance])
        frontier = []
        for load, reached in votes.items():
            unit[load] = units.common(reached)
            waiting.discard(load)
            frontier.append(load)
    say(f"traced {number(backward)} cells back from named cells in {levels} levels,"
        f" {number(total - backward - len(waiting))} forward, {number(len(waiting))} connected to no named cell;"
        f" {number(len(see_through))} layout buffers seen through")

    # Find cells that drive nothing
    unloaded = [instance for instance, outputs in enumerate(netlist.outputs)
                if outputs and not any(loads.get(groups.find(net)) for net in outputs)]
    return unit, unloaded


class Tally:
    def __init__(self):
        self.cells = 0
        self.registers = 0
        self.gates = 0
        self.latches = 0
        self.area = 0.0
        self.instances = set()

    def add(self, cell_type, area):
        self.cells += 1
        self.area += area
        if REGISTER_TYPE.match(cell_type):
            self.registers += 1
        elif LATCH_TYPE.match(cell_type):
            self.latches += 1
        elif GATE_TYPE.match(cell_type):
            self.gates += 1

    def merge(self, other):
        self.cells += other.cells
        self.registers += other.registers
        self.gates += other.gates
        self.latches += other.latches
        self.area += other.area
        self.instances |= other.instances


# Count tap, fill, decap cells
def read_physical(def_path, cells):
    tallies = defaultdict(Tally)
    others = 0
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                kind = physical_kind(fields[2])
                if kind is None:
                    others += 1
                    continue
                view = cells.get(fields[2])
                if view is None or view["area"] is None:
                    raise CountError(f"{def_path}: cell {fields[2]} has no size in the LEF files")
                tallies[kind].add(fields[2], view["area"])
    if not inside:
        raise CountError(f"{def_path} has no COMPONENTS section")
    return tallies, others


# Find common name ends
def common_ends(names):
    first, last = min(names), max(names)
    prefix = os.path.commonprefix([first, last])
    reversed_names = [name[::-1] for name in names]
    suffix = os.path.commonprefix([min(reversed_names), max(reversed_names)])[::-1]
    return prefix, suffix


# Shorten instance path lists
def describe_instances(paths):
    starred = sorted({INDEX.sub("[*]", path) for path in paths})
    if len(starred) == 1:
        return starred[0]
    joined = ", ".join(starred)
    if len(joined) <= 44:
        return joined
    prefix, suffix = common_ends(starred)
    if len(prefix) + len(suffix) >= 4:
        return f"{prefix}*{suffix}"
    return f"{starred[0]} and {len(starred) - 1} more"


def number(value):
    return f"{value:,}"


class Report:
    def __init__(self, total_cells):
        self.total_cells = total_cells
        self.entries = []
        self.rows = []

    def text(self, line=""):
        self.entries.append(("text", line))

    def heading(self, title):
        self.text()
        self.text(title)

    def columns(self, even=False):
        self.entries.append(("columns", even))

    def row(self, section, label, instances, tally, even=None):
        values = {
            "section": section, "unit": label, "instances": instances, "cells": tally.cells,
            "registers": tally.registers, "clock_gates": tally.gates, "latches": tally.latches,
            "area_um2": round(tally.area, 3), "share_percent": round(100.0 * tally.cells / self.total_cells, 3),
            "times_even_share": round(tally.cells / even, 2) if even else "",
        }
        self.rows.append(values)
        self.entries.append(("row", values))

    def extra(self, section, label, instances, tally):
        self.rows.append({
            "section": section, "unit": label, "instances": instances, "cells": tally.cells,
            "registers": tally.registers, "clock_gates": tally.gates, "latches": tally.latches,
            "area_um2": round(tally.area, 3), "share_percent": "", "times_even_share": ""})

    # Lay out the text table
    def render(self):
        rows = [entry for kind, entry in self.entries if kind == "row"]
        label_width = max([len("unit")] + [len(row["unit"]) for row in rows])
        place_width = max([len("instances")] + [len(row["instances"]) for row in rows])
        lines = []
        for kind, entry in self.entries:
            if kind == "text":
                lines.append(entry)
                continue
            if kind == "columns":
                line = (f"  {'unit':<{label_width}}  {'instances':<{place_width}}  {'cells':>9} {'registers':>9}"
                        f" {'gates':>6} {'latches':>7} {'area um2':>11} {'share':>7}")
                lines.append(line + (f" {'x even':>6}" if entry else ""))
                continue
            line = (f"  {entry['unit']:<{label_width}}  {entry['instances']:<{place_width}}"
                    f"  {number(entry['cells']):>9} {number(entry['registers']):>9} {number(entry['clock_gates']):>6}"
                    f" {number(entry['latches']):>7} {entry['area_um2']:>11,.1f} {entry['share_percent']:>6.2f}%")
            if entry["times_even_share"] != "":
                line += f" {entry['times_even_share']:>6.1f}"
            lines.append(line)
        return "\n".join(lines)


# Place a unit in groups
def placement(units, number_of_unit):
    scopes, module = units.keys[number_of_unit]
    walked_module = units.top
    split_at = None
    for index, scope in enumerate(scopes):
        child = units.children.get(walked_module, {}).get(INDEX.sub("", scope))
        if child is None:
            continue
        walked_module = child
        if child in SPLIT_MODULES:
            split_at = index
            break
    if split_at is None:
        group, relative = "top", scopes
    else:
        group, relative = ".".join(scopes[:split_at + 1]), scopes[split_at + 1:]
    label = module if relative else f"{module} own cells"
    return group, ".".join(relative), label


# Sum units into rows
def group_rows(units, by_unit, starred):
    rows = defaultdict(Tally)
    copies = defaultdict(set)
    for number_of_unit, tally in by_unit.items():
        group, relative, label = placement(units, number_of_unit)
        if starred:
            copies[(INDEX.sub("[*]", group), label)].add((group, relative))
            group = INDEX.sub("[*]", group)
        else:
            copies[(group, label)].add((group, relative))
        part = Tally()
        part.merge(tally)
        part.instances = {relative}
        rows[(group, label)].merge(part)
    return rows, {key: len(value) for key, value in copies.items()}


def label_with_copies(label, copies):
    return label if copies == 1 else f"{label} x{copies}"


def natural_order(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(
        description="Cells, registers and standard-cell area of each unit of a flat gate netlist")
    parser.add_argument("netlist", help="flat gate netlist, synthesized or final")
    parser.add_argument("--lef", nargs="+", help="LEF files with the cell sizes (default: the kit's)")
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"), help="folder of the RTL, for module names")
    parser.add_argument("--def", dest="def_path", metavar="DEF", help="layout DEF, to count tap, fill and decap cells")
    parser.add_argument("--names-only", action="store_true",
                        help="count unnamed cells at the top level instead of tracing them to a unit")
    parser.add_argument("--csv", help="write the rows to this CSV file too")
    parser.add_argument("--plan-cells", type=int, default=PLAN_CELLS, help="planned standard cells")
    parser.add_argument("--plan-macros", type=int, default=PLAN_MACROS, help="planned SRAM macros")
    parser.add_argument("--signoff-cells", type=int, default=SIGNOFF_CELLS,
                        help="cells that the sign-off run counted in the synthesized netlist")
    parser.add_argument("--signoff-registers", type=int, default=SIGNOFF_REGISTERS,
                        help="registers of the sign-off run")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (CountError, OSError) as error:
        say(f"error: {error}")
        print(f"SIZE BY UNIT FAIL: {error}")
        sys.exit(1)


def run(arguments):
    # Read the cell views
    lef_paths = arguments.lef or sorted(
        path for pattern in LEF_PATTERNS for path in glob.glob(os.path.join(LEF_FOLDER, pattern)))
    if not lef_paths:
        raise CountError(f"no LEF files found in {LEF_FOLDER}")
    say(f"reading {len(lef_paths)} LEF files")
    cells = read_lef(lef_paths)
    if not cells:
        raise CountError("the LEF files hold no MACRO")

    # Read the netlist
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    netlist.read(cells)
    count = len(netlist.names)
    if count == 0:
        raise CountError(f"{arguments.netlist} holds no cell instances")
    say(f"module {netlist.module}: {number(count)} instances, {number(len(netlist.net_ids))} nets")

    # Check every cell has a size
    unsized = Counter(cell_type for cell_type in netlist.types
                      if cell_type not in cells or cells[cell_type]["area"] is None)
    if unsized:
        listed = ", ".join(f"{cell_type} ({times})" for cell_type, times in unsized.most_common(10))
        first = next(name for name, cell_type in zip(netlist.names, netlist.types) if cell_type in unsized)
        raise CountError(f"{sum(unsized.values())} cells have no size in the LEF files: {listed}; first {first}")

    children = read_rtl(arguments.rtl)
    if netlist.module not in children:
        raise CountError(f"module {netlist.module} is not in the RTL of {arguments.rtl}")
    units = Units(netlist.module, children)

    # Sort the instances
    kinds = [None] * count
    seeds = {}
    traced = []
    see_through = []
    restructured = 0
    for instance, (name, cell_type) in enumerate(zip(netlist.names, netlist.types)):
        view = cells[cell_type]
        scopes = scopes_of(name)
        if physical_kind(cell_type):
            kinds[instance] = "physical"
            continue
        if view["class"].startswith("BLOCK"):
            kinds[instance] = "macro"
            seeds[instance] = units.unit_of(scopes)
            continue
        if TIE_TYPE.match(cell_type):
            kinds[instance] = "tie"
        elif not scopes and layout_kind(name):
            kinds[instance] = layout_kind(name)
            if len(netlist.inputs[instance]) == 1 and len(netlist.outputs[instance]) == 1:
                see_through.append(instance)
        else:
            kinds[instance] = "unit"
            restructured += bool(RESTRUCTURED_NAME.match(name))
        if scopes or REGISTER_TYPE.match(cell_type) or LATCH_TYPE.match(cell_type) or arguments.names_only:
            seeds[instance] = units.unit_of(scopes)
        else:
            traced.append(instance)
    if "physical" in kinds:
        say(f"{kinds.count('physical')} tap, fill or decap cells in the netlist, counted apart")

    # Trace the unnamed cells
    if traced:
        say(f"{number(len(seeds))} cells named by path, {number(len(traced))} to trace through the wiring")
        unit, unloaded = trace_units(netlist, units, seeds, traced, see_through)
    else:
        unit, unloaded = [seeds.get(instance) for instance in range(count)], []

    # Count by unit and kind
    by_unit = defaultdict(Tally)
    by_kind = defaultdict(Tally)
    macros = defaultdict(Tally)
    unattributed = Tally()
    for instance in range(count):
        cell_type = netlist.types[instance]
        kind = kinds[instance]
        if kind == "macro":
            tally = macros[(unit[instance], cell_type)]
        elif kind == "unit" and unit[instance] is None:
            tally = unattributed
        elif kind == "unit":
            tally = by_unit[unit[instance]]
        else:
            tally = by_kind[kind]
        tally.add(cell_type, cells[cell_type]["area"])

    physical_in_netlist = by_kind.pop("physical", None)
    standard = Tally()
    for tally in list(by_unit.values()) + [unattributed] + list(by_kind.values()):
        standard.merge(tally)
    if standard.cells == 0 or not by_unit:
        raise CountError("no standard cells were counted")

    report = Report(standard.cells)
    idle = Counter(kinds[instance] for instance in unloaded)
    fill_report(arguments, netlist, units, report, by_unit, by_kind, macros, unattributed, standard,
                physical_in_netlist, cells, restructured, bool(traced), idle)
    print(report.render())
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(report.rows[0]))
            writer.writeheader()
            writer.writerows(report.rows)
        say(f"wrote {len(report.rows)} rows to {arguments.csv}")


# Fill the report
def fill_report(arguments, netlist, units, report, by_unit, by_kind, macros, unattributed, standard,
                physical_in_netlist, cells, restructured, traced, idle):
    report.text(f"Netlist {netlist.path}, module {netlist.module}")
    report.text("cells: standard cells, registers, clock gates and latches included;"
                " SRAM macros, tap, fill and decap cells apart")
    report.text("registers: flip-flops (SDF*, DFF*, DFH*); gates: clock gates (ICG*); latches: DHL*, DLL*")
    if traced:
        report.text("Cells without a path name are counted in the unit whose named cells (registers,")
        report.text("clock gates, macros) they feed, nearest first, or in the smallest unit holding all")
        report.text("of them; logic of a module without registers goes to the units it feeds.")

    # List top level units
    rows, copies = group_rows(units, by_unit, starred=False)
    report.heading("Top level")
    report.columns()
    top_total = Tally()
    for key, tally in sorted(rows.items(), key=lambda item: -item[1].cells):
        if key[0] == "top":
            where = describe_instances(tally.instances) or "(top level)"
            report.row("top", label_with_copies(key[1], copies[key]), where, tally)
            top_total.merge(tally)
    report.row("top", "top level total", "", top_total)

    # List each engine
    groups = sorted({key[0] for key in rows if key[0] != "top"}, key=natural_order)
    for group in groups:
        report.heading(f"Units of {group}")
        report.columns()
        whole = Tally()
        for key, tally in sorted(rows.items(), key=lambda item: -item[1].cells):
            if key[0] == group:
                where = describe_instances(tally.instances) or "(own cells)"
                report.row(group, label_with_copies(key[1], copies[key]), where, tally)
                whole.merge(tally)
        report.row(group, "total", group, whole)

    # Sum engine units together
    together, together_copies = group_rows(units, by_unit, starred=True)
    even = arguments.plan_cells / len(together)
    if groups:
        report.heading(f"Block by unit, the {len(groups)} copies of each engine unit together")
    else:
        report.heading("Block by unit")
    report.text(f"x even: cells over an even share of the plan, {number(arguments.plan_cells)} cells"
                f" / {len(together)} rows = {number(round(even))}")
    report.columns(even=True)
    replicated_total = Tally()
    for key, tally in sorted(together.items(), key=lambda item: -item[1].cells):
        group, label = key
        if group == "top":
            where = describe_instances(tally.instances) or "(top level)"
        else:
            where = describe_instances({f"{group}.{relative}" if relative else group for relative in tally.instances})
            replicated_total.merge(tally)
        report.row("block", label_with_copies(label, together_copies[key]), where, tally, even)
    if unattributed.cells:
        report.row("block", "unattributed", "feed no named cell", unattributed, even)
    if groups:
        report.row("block", f"all {len(groups)} engines", INDEX.sub("[*]", groups[0]), replicated_total)

    # List the layout's cells
    report.heading("Added by the layout, and tie cells (in no unit)")
    added = Tally()
    labels = {kind: label for kind, _, label in LAYOUT_KINDS}
    labels["tie"] = TIE_LABEL
    present = [kind for kind in list(labels) if kind in by_kind]
    if present:
        report.columns()
        for kind in present:
            report.row("added", labels[kind], "", by_kind[kind])
            added.merge(by_kind[kind])
        report.row("added", "all of these", "", added)
    else:
        report.text("  none: no cell named as the layout names its cells, and no tie cell")
    if restructured:
        report.text(f"  Restructured by the layout (remap*): {number(restructured)} logic cells,"
                    " counted in their units above")
    if idle:
        listed = ", ".join(f"{number(times)} {'in units' if kind == 'unit' else labels.get(kind, kind)}"
                           for kind, times in idle.most_common())
        report.text(f"  Cells whose outputs drive no load: {listed}")

    # Add the totals
    in_units = Tally()
    for tally in by_unit.values():
        in_units.merge(tally)
    report.heading("Totals")
    report.columns()
    report.row("total", "in units", "", in_units)
    if unattributed.cells:
        report.row("total", "unattributed", "", unattributed)
    if added.cells:
        report.row("total", "in no unit", "", added)
    report.row("total", "standard cells", "", standard)

    # List the SRAM macros
    report.heading("SRAM macros (not in the standard cells)")
    macro_total = Tally()
    macro_rows = defaultdict(Tally)
    for (number_of_unit, cell_type), tally in macros.items():
        _, _, label = placement(units, number_of_unit)
        macro_rows[(label, cell_type)].merge(tally)
        macro_total.merge(tally)
    for (label, cell_type), tally in sorted(macro_rows.items()):
        report.text(f"  {label:<20} {cell_type:<20} {tally.cells:>4} x {tally.area / tally.cells:>9,.1f}"
                    f" = {tally.area:>10,.1f} um2")
        report.extra("macros", label, cell_type, tally)
    report.text(f"  {'all macros':<41} {macro_total.cells:>4}   {'':>9}   {macro_total.area:>10,.1f} um2")
    report.extra("macros", "SRAM macros", "", macro_total)

    # Count tap, fill, decap
    report.heading("Tap, fill and decap cells (left out of the cell count)")
    if arguments.def_path:
        say(f"reading the components of {arguments.def_path}")
        physical, others = read_physical(arguments.def_path, cells)
        for kind, _, label in PHYSICAL_KINDS:
            tally = physical.get(kind)
            if tally:
                report.text(f"  {label:<22} {number(tally.cells):>9} cells {tally.area:>11,.1f} um2")
                report.extra("physical", label, "", tally)
            else:
                report.text(f"  {label:<22} none in {arguments.def_path}")
        in_netlist = standard.cells + macro_total.cells
        if others != in_netlist:
            report.text(f"  note: the DEF has {number(others)} other components, the netlist {number(in_netlist)} cells")
    elif physical_in_netlist:
        report.text(f"  {number(physical_in_netlist.cells)} in the netlist, {physical_in_netlist.area:,.1f} um2")
    else:
        report.text("  none in this netlist, which lists only cells with logic; --def counts them in a layout")

    # Compare with the plan
    report.heading("Against the plan and the sign-off run")
    report.text(f"  standard cells     {number(standard.cells):>9}   plan about {number(arguments.plan_cells)},"
                f" {standard.cells / arguments.plan_cells:.2f} times the plan")
    verdict = "as planned" if macro_total.cells == arguments.plan_macros else "not as planned"
    report.text(f"  SRAM macros        {number(macro_total.cells):>9}   plan {arguments.plan_macros}, {verdict}")
    if added.cells:
        report.text(f"  cells in units     {number(in_units.cells):>9}   plan about {number(arguments.plan_cells)},"
                    f" {in_units.cells / arguments.plan_cells:.2f} times the plan (cells in no unit left out)")
    report.text(f"  standard cells     {number(standard.cells):>9}   sign-off run {number(arguments.signoff_cells)}"
                f" (synthesized netlist), {standard.cells - arguments.signoff_cells:+,}")
    report.text(f"  registers          {number(standard.registers):>9}   sign-off run"
                f" {number(arguments.signoff_registers)}, {standard.registers - arguments.signoff_registers:+,}")
    report.text(f"  cells and macros   {number(standard.cells + macro_total.cells):>9}"
                f"   area {standard.area + macro_total.area:,.1f} um2 (standard cells {standard.area:,.1f},"
                f" macros {macro_total.area:,.1f})")


if __name__ == "__main__":
    main()
