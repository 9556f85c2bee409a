#!/usr/bin/env python3
# Spare cell report

import argparse
import csv
import glob
import os
import re
import sys
import time
from collections import Counter, defaultdict, namedtuple

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_FOLDER = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEF_FILES = tuple(f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL"))
REACH = 30.0

# Kinds of spare cell, with their masters and the short names that may
# stand for the kind in a cell name
KINDS = {
    "flop": (re.compile(r"^SDFH"), ()),
    "clock_gate": (re.compile(r"^ICG"), ("icg",)),
    "nand2": (re.compile(r"^NAND2x"), ()),
    "nor2": (re.compile(r"^NOR2x"), ()),
    "aoi22": (re.compile(r"^AOI22x"), ()),
    "oai22": (re.compile(r"^OAI22x"), ()),
    "xor2": (re.compile(r"^XOR2x"), ()),
    "inv": (re.compile(r"^INVx"), ()),
    "buf": (re.compile(r"^BUFx"), ()),
    "tie_hi": (re.compile(r"^TIEHIx"), ("tiehi",)),
    "tie_lo": (re.compile(r"^TIELOx"), ("tielo",)),
}
TIE_OUTPUTS = {"tie_lo": ("L", "lo"), "tie_hi": ("H", "hi")}
LIST_HEADER = ["cell", "master", "kind", "cluster", "x", "y", "orient"]
CLUSTER_HEADER = ["cluster", "x", "y", "purpose"]
CLUSTER_NAME = re.compile(r"^[A-Za-z0-9]+$")
SPARE_PREFIX = "spare_"

# The database's orientations by their DEF names
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
SIDEWAYS = ("E", "W", "FE", "FW")

# Registers, clock drivers and control units
REGISTER = re.compile(r"^(SDF[HL]|DFF|ASYNC)")
CLOCK_DRIVER = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
CONTROL_UNIT = re.compile(
    r"^(g_engine\[\d+\]\.u_engine\.u_(?:control|queue)|u_ingress|u_egress|u_apb_regs|u_config_sync)\.")
EGRESS_FIFO = re.compile(r"^u_egress\.g_fifo")
UNIT_NAME = re.compile(r"^[\w\[\]\.]+$")

# DEF syntax
DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                  "TECHNOLOGY", "HISTORY")
DEF_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
                "SPECIALNETS", "NETS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "COMPONENTMASKSHIFT", "PINPROPERTIES")
COMPONENT_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "PROPERTY", "MASKSHIFT", "HALO",
                     "ROUTEHALO")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
DEF_ORIENTATIONS = tuple(ORIENTATIONS.values())

Spare = namedtuple("Spare", "cell master kind cluster x y orient")
Cluster = namedtuple("Cluster", "name x y purpose")

START = time.time()


class SpareError(Exception):
    pass


def say(text):
    print(f"spare_report: {text} ({time.time() - START:.1f} s)", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


def tie_nets(cluster):
    return {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}


def clock_net(cluster):
    return f"spare_{cluster}_gclk"


def spare_name_pattern(cluster, kind):
    stems = "|".join((kind,) + KINDS[kind][1])
    return re.compile(rf"^spare_{re.escape(cluster)}_({stems})_?\d+$")


# Read the spare list
def read_spares(path):
    if not os.path.isfile(path):
        raise SpareError(f"no spare list at {path}")
    spares = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != LIST_HEADER:
            raise SpareError(f"{path}:1: header {header}, expected {','.join(LIST_HEADER)}")
        for row in rows:
            where = f"{path}:{rows.line_num}"
            if not row:
                continue
            if len(row) != len(LIST_HEADER):
                raise SpareError(f"{where}: unparsed line, {len(row)} fields: {','.join(row)[:100]}")
            cell, master, kind, cluster, x, y, orient = (field.strip() for field in row)
            if kind not in KINDS:
                raise SpareError(f"{where}: unknown kind {kind!r}")
            if not CLUSTER_NAME.match(cluster):
                raise SpareError(f"{where}: unparsed cluster name {cluster!r}")
            if not spare_name_pattern(cluster, kind).match(cell):
                raise SpareError(f"{where}: {cell} is not named spare_{cluster}_{kind}<index>")
            if not KINDS[kind][0].match(master):
                raise SpareError(f"{where}: master {master} is no {kind}")
            try:
                x, y = int(x), int(y)
            except ValueError:
                raise SpareError(f"{where}: unparsed location {x}, {y}")
            if orient not in ORIENTATIONS and orient not in DEF_ORIENTATIONS:
                raise SpareError(f"{where}: unknown orientation {orient!r}")
            if cell in spares:
                raise SpareError(f"{where}: {cell} listed twice")
            spares[cell] = Spare(cell, master, kind, cluster, x, y, ORIENTATIONS.get(orient, orient))
    if not spares:
        raise SpareError(f"{path} lists no spare cell")

    # Check each cluster's ties and clock gate
    kinds = defaultdict(Counter)
    for spare in spares.values():
        kinds[spare.cluster][spare.kind] += 1
    for cluster, counts in sorted(kinds.items()):
        if counts["tie_lo"] != 1 or counts["tie_hi"] > 1:
            raise SpareError(f"{path}: cluster {cluster} has {counts['tie_lo']} low and {counts['tie_hi']} high ties,"
                             " one low and at most one high expected")
        if counts["clock_gate"] > 1 or (counts["flop"] and not counts["clock_gate"]):
            raise SpareError(f"{path}: cluster {cluster} has {counts['flop']} flops and {counts['clock_gate']}"
                             " clock gates, one gate expected for its flops")
    return spares


def load_spares(argument):
    """The spare list, or None where the release has none."""
    if argument == "none":
        return None
    return read_spares(argument)


def read_clusters(path):
    if not os.path.isfile(path):
        raise SpareError(f"no cluster list at {path}")
    clusters = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != CLUSTER_HEADER:
            raise SpareError(f"{path}:1: header {header}, expected {','.join(CLUSTER_HEADER)}")
        for row in rows:
            where = f"{path}:{rows.line_num}"
            if not row:
                continue
            if len(row) != len(CLUSTER_HEADER):
                raise SpareError(f"{where}: unparsed line, {len(row)} fields: {','.join(row)[:100]}")
            name, x, y, purpose = (field.strip() for field in row)
            if not CLUSTER_NAME.match(name):
                raise SpareError(f"{where}: unparsed cluster name {name!r}")
            try:
                x, y = int(x), int(y)
            except ValueError:
                raise SpareError(f"{where}: unparsed location {x}, {y}")
            unit = purpose[len("control:"):] if purpose.startswith("control:") else None
            if purpose != "cover" and not (unit and UNIT_NAME.match(unit)):
                raise SpareError(f"{where}: unparsed purpose {purpose!r}")
            if name in clusters:
                raise SpareError(f"{where}: cluster {name} listed twice")
            clusters[name] = Cluster(name, x, y, purpose)
    if not clusters:
        raise SpareError(f"{path} lists no cluster")
    return clusters


# Read sizes and pin directions of the kit's cells
def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SpareError(f"no LEF file at {path}")
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    cells.setdefault(name, {"size": None, "pins": {}})
                elif name is None:
                    continue
                elif fields[0] == "SIZE" and pin is None:
                    cells[name]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == name:
                        name = None
    return cells


class Layout:
    """Masters of every component, placements and nets of the ones asked for."""

    def __init__(self):
        self.units = None
        self.masters = {}
        self.placements = {}
        self.nets = {}
        self.uses = {}


# Stream the DEF
def read_def(path, keep_component, keep_net):
    if not os.path.isfile(path):
        raise SpareError(f"no layout at {path}")
    layout = Layout()
    section = None
    declared = None
    statement = None
    ended = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{line_number}"
            if section is None:
                keyword = text.split()[0]
                if ended:
                    raise SpareError(f"{where}: text after END DESIGN: {text[:100]}")
                if text == "END DESIGN":
                    ended = True
                elif keyword in DEF_SECTIONS:
                    section = keyword
                    if keyword == "COMPONENTS":
                        declared = int(text.split()[1])
                elif keyword in DEF_STATEMENTS:
                    if keyword == "UNITS":
                        layout.units = int(text.split()[3])
                else:
                    raise SpareError(f"{where}: unparsed DEF line: {text[:100]}")
                continue
            if text == f"END {section}":
                if statement is not None:
                    raise SpareError(f"{statement['where']}: statement without an end")
                section = None
                continue
            if section == "COMPONENTS":
                if statement is None:
                    if not text.startswith("- "):
                        raise SpareError(f"{where}: unparsed component line: {text[:100]}")
                    statement = {"where": where, "tokens": []}
                statement["tokens"].extend(text.split())
                if text.endswith(";"):
                    read_component(statement["tokens"], statement["where"], layout, keep_component)
                    statement = None
            elif section == "NETS":
                if statement is None:
                    if not text.startswith("- "):
                        raise SpareError(f"{where}: unparsed net line: {text[:100]}")
                    tokens = text.split()
                    statement = {"where": where, "name": plain(tokens[1]), "terminals": [], "head": True,
                                 "use": None}
                    read_net_text(tokens[2:], statement, where)
                elif statement["head"]:
                    read_net_text(text.split(), statement, where)
                elif text.startswith("+ "):
                    read_net_text(text.split(), statement, where)
                elif not text.startswith("NEW "):
                    raise SpareError(f"{where}: unparsed net line: {text[:100]}")
                if text.endswith(";"):
                    if keep_net(statement["name"], statement["terminals"]):
                        layout.nets[statement["name"]] = statement["terminals"]
                        layout.uses[statement["name"]] = statement["use"]
                    statement = None
    if not ended:
        raise SpareError(f"{path} has no END DESIGN; is the file cut short?")
    if declared is None:
        raise SpareError(f"{path} has no COMPONENTS section")
    if layout.units is None:
        raise SpareError(f"{path} has no UNITS line")
    if declared != len(layout.masters):
        raise SpareError(f"{path} declares {declared} components and holds {len(layout.masters)}")
    return layout


def read_component(tokens, where, layout, keep_component):
    if len(tokens) < 4 or tokens[-1] != ";":
        raise SpareError(f"{where}: unparsed component: {' '.join(tokens)[:100]}")
    name = plain(tokens[1])
    master = tokens[2]
    placement = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise SpareError(f"{where}: unparsed component option: {' '.join(tokens[index:])[:100]}")
        option = tokens[index + 1]
        index += 2
        if option in PLACEMENTS:
            fields = tokens[index:index + 5]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in DEF_ORIENTATIONS:
                raise SpareError(f"{where}: unparsed placement: {' '.join(tokens)[:100]}")
            try:
                placement = (option, int(fields[1]), int(fields[2]), fields[4])
            except ValueError:
                raise SpareError(f"{where}: unparsed placement: {' '.join(tokens)[:100]}")
            index += 5
        elif option == "UNPLACED":
            placement = ("UNPLACED", None, None, None)
        elif option in COMPONENT_OPTIONS:
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise SpareError(f"{where}: unknown component option {option}")
    if name in layout.masters:
        raise SpareError(f"{where}: component {name} placed twice")
    layout.masters[name] = master
    if keep_component(name, master):
        layout.placements[name] = placement


# Read the terminals and the use of a net
def read_net_text(tokens, statement, where):
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if statement["head"] and token == "(":
            terminal = tokens[index:index + 4]
            if len(terminal) < 4 or terminal[3] != ")" or terminal[1] == "*":
                raise SpareError(f"{where}: unparsed terminal of {statement['name']}: {' '.join(terminal)}")
            statement["terminals"].append((plain(terminal[1]), terminal[2]))
            index += 4
        elif token == "+":
            statement["head"] = False
            if index + 2 < len(tokens) and tokens[index + 1] == "USE":
                statement["use"] = tokens[index + 2]
            index += 1
        elif token == ";" and index == len(tokens) - 1:
            index += 1
        elif statement["head"]:
            raise SpareError(f"{where}: unparsed token {token} in net {statement['name']}")
        else:
            index += 1


class Verdicts:
    def __init__(self):
        self.rows = []

    def add(self, name, offenders, detail):
        self.rows.append((name, list(offenders), detail))

    @property
    def failed(self):
        return [row for row in self.rows if row[1]]

    def lines(self):
        lines = []
        for name, offenders, detail in self.rows:
            lines.append(f"  {'FAIL' if offenders else 'ok':<5} {name:<34} {detail}")
            for offender in offenders[:6]:
                lines.append(f"        {offender}")
            if len(offenders) > 6:
                lines.append(f"        and {len(offenders) - 6} more")
        return lines


NUMBER = re.compile(r"^-?[\d,]+(\.\d+)?$")


# Table rendering
def render(title, header, rows, notes=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["", title]
    lines.extend(f"  {note}" for note in notes)
    for row in [header] + rows:
        cells = [str(value).rjust(widths[column]) if column and NUMBER.match(str(value))
                 else str(value).ljust(widths[column]) for column, value in enumerate(row)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def unit_of(name):
    match = CONTROL_UNIT.match(name)
    if not match or EGRESS_FIFO.match(name):
        return None
    return match.group(1)


# Check the connections of every spare
def check_connections(spares, layout, lef, verdicts):
    pins_of = defaultdict(dict)
    for net, terminals in layout.nets.items():
        for component, pin in terminals:
            if component in spares:
                pins_of[component][pin] = net
    drivers = {}
    for net, terminals in layout.nets.items():
        for component, pin in terminals:
            master = layout.masters.get(component)
            if component != "PIN" and lef.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((component, pin))
    by_cluster = defaultdict(dict)
    for spare in spares.values():
        by_cluster[spare.cluster].setdefault(spare.kind, []).append(spare.cell)

    inputs = []
    outputs = []
    for spare in sorted(spares.values()):
        if spare.cell not in layout.masters:
            continue
        master = layout.masters[spare.cell]
        directions = lef.get(master, {}).get("pins", {})
        ties = tie_nets(spare.cluster)
        for pin, direction in sorted(directions.items()):
            if pin in ("VDD", "VSS"):
                continue
            net = pins_of[spare.cell].get(pin)
            if direction == "INPUT":
                if pin == "CLK" and spare.kind == "flop":
                    if net != clock_net(spare.cluster):
                        inputs.append(f"{spare.cell}/CLK on {net or 'no net'}, not {clock_net(spare.cluster)}")
                elif pin == "CLK" and spare.kind == "clock_gate":
                    source = drivers.get(net, [])
                    source_master = layout.masters.get(source[0][0]) if len(source) == 1 else None
                    if (net is None or net.startswith(SPARE_PREFIX) or source_master is None
                            or source[0][0] in spares or not CLOCK_DRIVER.match(source_master)
                            or layout.uses.get(net) != "CLOCK"):
                        described = ", ".join(f"{name}/{driver_pin}" for name, driver_pin in source) or "no driver"
                        inputs.append(f"{spare.cell}/CLK on {net or 'no net'} (driver {described},"
                                      f" use {layout.uses.get(net)}), not a clock net of the tree")
                elif net not in ties:
                    inputs.append(f"{spare.cell}/{pin} on {net or 'no net'}, not a tie of cluster {spare.cluster}")
            elif direction == "OUTPUT":
                if spare.kind in TIE_OUTPUTS:
                    wanted = f"spare_{spare.cluster}_{TIE_OUTPUTS[spare.kind][1]}"
                    if pin != TIE_OUTPUTS[spare.kind][0] or net != wanted:
                        outputs.append(f"{spare.cell}/{pin} on {net or 'no net'}, not {wanted}")
                elif spare.kind == "clock_gate" and by_cluster[spare.cluster].get("flop"):
                    if net != clock_net(spare.cluster):
                        outputs.append(f"{spare.cell}/{pin} on {net or 'no net'}, not {clock_net(spare.cluster)}")
                elif net is not None and len(layout.nets[net]) > 1:
                    others = [f"{name}/{other}" for name, other in layout.nets[net] if name != spare.cell]
                    outputs.append(f"{spare.cell}/{pin} drives {net} with {len(others)} loads, first {others[0]}")
            else:
                inputs.append(f"{spare.cell}/{pin} has direction {direction}")
    verdicts.add("inputs on ties of the own cluster", inputs,
                 "logic, D, SE, SI and ENA on spare_<c>_lo or _hi, flop CLK on spare_<c>_gclk, gate CLK on the tree")
    verdicts.add("outputs", outputs, "ties on their own nets, gate GCLK on spare_<c>_gclk, every other output open")

    # Check what stands on the spare nets
    strangers = []
    for net, terminals in sorted(layout.nets.items()):
        if not net.startswith(SPARE_PREFIX):
            continue
        match = re.match(r"^spare_([A-Za-z0-9]+)_(lo|hi|gclk)$", net)
        if not match:
            if len(terminals) != 1 or terminals[0][0] not in spares:
                strangers.append(f"net {net} is no tie or clock net of a cluster")
            continue
        cluster = match.group(1)
        if cluster not in by_cluster:
            strangers.append(f"net {net} belongs to no listed cluster")
            continue
        for component, pin in terminals:
            if component == "PIN":
                strangers.append(f"port {pin} on {net}")
            elif component not in spares:
                strangers.append(f"{component}/{pin} ({layout.masters.get(component)}) on {net}")
            elif spares[component].cluster != cluster:
                strangers.append(f"{component}/{pin} of cluster {spares[component].cluster} on {net}")
        wanted = {"lo": "tie_lo", "hi": "tie_hi", "gclk": "clock_gate"}[match.group(2)]
        source = [name for name, _ in drivers.get(net, [])]
        if source != by_cluster[cluster].get(wanted, [])[:1] or len(source) != 1:
            strangers.append(f"{net} driven by {', '.join(source) or 'nothing'}, not the cluster's {wanted}")
    verdicts.add("spare nets hold own spares only", strangers,
                 "every terminal of spare_<c>_lo, _hi and _gclk is a spare of cluster <c>")


# Compare the netlist with the layout
def check_netlist(path, spares, layout, verdicts):
    # Import here, because cells_by_stage imports this module
    import size_by_unit
    from cells_by_stage import PinNetlist
    from size_by_unit import LEF_PATTERNS, read_lef as read_kit

    size_by_unit.say = say
    paths = sorted(found for pattern in LEF_PATTERNS for found in glob.glob(os.path.join(LEF_FOLDER, pattern)))
    netlist = PinNetlist(path)
    say(f"reading {path}")
    netlist.read(read_kit(paths))
    names = {number: plain(name) for name, number in netlist.net_ids.items()}
    uses = Counter()
    for pins in netlist.pins:
        for bits in pins.values():
            uses.update(bits)
    uses.update(netlist.input_ports)
    uses.update(netlist.output_ports)
    ports = {names[bit] for bit in netlist.input_ports | netlist.output_ports}

    index = {plain(name): number for number, name in enumerate(netlist.names)}
    def_pins = defaultdict(dict)
    for net, terminals in layout.nets.items():
        for component, pin in terminals:
            if component in spares:
                def_pins[component][pin] = net
    misses = []
    for spare in sorted(spares.values()):
        number = index.get(spare.cell)
        if number is None:
            misses.append(f"{spare.cell} is not in the netlist")
            continue
        if netlist.types[number] != spare.master:
            misses.append(f"{spare.cell} is {netlist.types[number]} in the netlist, {spare.master} in the list")
        for pin, bits in netlist.pins[number].items():
            net = names[bits[0]] if len(bits) == 1 else None
            wanted = def_pins[spare.cell].get(pin)
            if wanted is not None and len(layout.nets[wanted]) > 1:
                if net != wanted:
                    misses.append(f"{spare.cell}/{pin} on {net} in the netlist, on {wanted} in the layout")
            elif net is not None and uses[bits[0]] > 1:
                misses.append(f"{spare.cell}/{pin} on {net} in the netlist, open in the layout")
    spare_nets = {net for spare in spares.values() for net in tie_nets(spare.cluster) | {clock_net(spare.cluster)}}
    for number, pins in enumerate(netlist.pins):
        if plain(netlist.names[number]) in spares:
            continue
        for pin, bits in pins.items():
            for bit in bits:
                if names[bit] in spare_nets:
                    misses.append(f"{plain(netlist.names[number])}/{pin} on {names[bit]} in the netlist")
    misses.extend(f"port on {net} in the netlist" for net in sorted(ports & spare_nets))
    verdicts.add("netlist agrees", misses, f"masters and connections of the spares in {path}")


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells of a layout and check them")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF")
    parser.add_argument("--spares", required=True, help="spare cell list (spare_cells.csv)")
    parser.add_argument("--clusters", required=True, help="spare cluster list (spare_clusters.csv)")
    parser.add_argument("--netlist", default="none", help="gate netlist of the layout, or none")
    parser.add_argument("--out", required=True, help="folder for the text and CSV tables")
    parser.add_argument("--reach", type=float, default=REACH, help="largest distance in um of a register to a cluster")
    arguments = parser.parse_args()
    try:
        failed = run(arguments)
    except (SpareError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"error: {error}")
        print(f"spare_report: {error}")
        print("SPARE REPORT FAIL")
        return 1
    if failed:
        print(f"spare_report: {len(failed)} checks failed: {', '.join(row[0] for row in failed)}")
        print("SPARE REPORT FAIL")
        return 1
    print("SPARE REPORT PASS")
    return 0


def run(arguments):
    # Read the lists and the kit
    if arguments.spares == "none":
        raise SpareError("no spare list given (none)")
    spares = read_spares(arguments.spares)
    clusters = read_clusters(arguments.clusters)
    say(f"{len(spares)} spares in {len(clusters)} clusters")
    lef = read_lef([os.path.join(LEF_FOLDER, name) for name in LEF_FILES])
    unsized = sorted({spare.master for spare in spares.values() if lef.get(spare.master, {}).get("size") is None})
    if unsized:
        raise SpareError(f"masters without a LEF size: {', '.join(unsized)}")

    # Stream the layout
    say(f"reading {arguments.def_path}")

    def keep_component(name, master):
        return name in spares or name.startswith(SPARE_PREFIX) or REGISTER.match(master)

    def keep_net(name, terminals):
        return name.startswith(SPARE_PREFIX) or any(component in spares for component, _ in terminals)

    layout = read_def(arguments.def_path, keep_component, keep_net)
    units = layout.units
    say(f"{len(layout.masters):,} components, {len(layout.nets)} nets with spares")
    verdicts = Verdicts()

    # Check the lists against each other
    listed = sorted({spare.cluster for spare in spares.values()})
    mismatched = [f"cluster {name} has spares but no centre" for name in listed if name not in clusters]
    mismatched += [f"cluster {name} has a centre but no spares" for name in sorted(clusters) if name not in listed]
    verdicts.add("clusters agree", mismatched, f"{len(listed)} clusters in the spare list, {len(clusters)} centres")

    # Check each spare's place
    missing = [name for name in sorted(spares) if name not in layout.masters]
    unlisted = [f"{name} ({layout.masters[name]})" for name in sorted(layout.masters)
                if name.startswith(SPARE_PREFIX) and name not in spares]
    masters = []
    places = []
    orients = []
    fixed = []
    for spare in sorted(spares.values()):
        if spare.cell not in layout.masters:
            continue
        if layout.masters[spare.cell] != spare.master:
            masters.append(f"{spare.cell} is {layout.masters[spare.cell]}, listed {spare.master}")
        status, x, y, orient = layout.placements.get(spare.cell) or ("UNPLACED", None, None, None)
        if (x, y) != (spare.x, spare.y):
            places.append(f"{spare.cell} at ({x}, {y}), listed ({spare.x}, {spare.y})")
        if orient != spare.orient:
            orients.append(f"{spare.cell} is {orient}, listed {spare.orient}")
        if status != "FIXED":
            fixed.append(f"{spare.cell} is {status}")
    verdicts.add("every listed spare in the layout", missing, f"{len(spares) - len(missing)} of {len(spares)}")
    verdicts.add("no unlisted spare_* cell", unlisted, f"{len(unlisted)} unlisted")
    verdicts.add("same masters", masters, "master of the list")
    verdicts.add("same locations", places, "x and y of the list, database units")
    verdicts.add("same orientations", orients, "orientation of the list")
    verdicts.add("placement FIXED", fixed, "status of every spare")
    check_connections(spares, layout, lef, verdicts)
    if arguments.netlist != "none":
        check_netlist(arguments.netlist, spares, layout, verdicts)

    # Find each register's nearest cluster
    say("measuring registers to the cluster centres")
    centres = [(cluster.name, cluster.x / units, cluster.y / units) for cluster in clusters.values()]
    control = defaultdict(list)
    for name, x, y in centres:
        purpose = clusters[name].purpose
        if purpose.startswith("control:"):
            control[purpose[len("control:"):]].append((name, x, y))
    registers = []
    for name, placement in layout.placements.items():
        master = layout.masters[name]
        if name in spares or not REGISTER.match(master):
            continue
        if placement is None or placement[1] is None:
            raise SpareError(f"register {name} has no placement")
        width, height = lef[master]["size"] if master in lef else (0.0, 0.0)
        if placement[3] in SIDEWAYS:
            width, height = height, width
        registers.append((name, placement[1] / units + width / 2, placement[2] / units + height / 2))
    if not registers:
        raise SpareError(f"{arguments.def_path} holds no register")
    far = []
    worst = (-1.0, None, None)
    by_unit = {}
    for name, x, y in registers:
        distance, nearest = min((abs(x - cx) + abs(y - cy), cluster) for cluster, cx, cy in centres)
        if distance > arguments.reach:
            far.append((distance, name, nearest))
        worst = max(worst, (distance, name, nearest))
        unit = unit_of(name)
        if unit is None:
            continue
        own = min(((abs(x - cx) + abs(y - cy), cluster) for cluster, cx, cy in control.get(unit, ())),
                  default=(None, None))
        record = by_unit.setdefault(unit, {"registers": 0, "worst": (-1.0, None, None), "own": (-1.0, None, None)})
        record["registers"] += 1
        record["worst"] = max(record["worst"], (distance, name, nearest))
        if own[0] is not None:
            record["own"] = max(record["own"], (own[0], name, own[1]))
    unknown = sorted(f"cluster {name} names {unit}, a unit without registers"
                     for unit, named in control.items() if unit not in by_unit for name, _, _ in named)
    verdicts.add("control clusters name a unit", unknown,
                 "each control:<unit> is one of the control units and holds registers")
    far.sort(reverse=True)
    verdicts.add(f"registers within {arguments.reach:g} um", [f"{name} {distance:.1f} um from {nearest}"
                                                             for distance, name, nearest in far],
                 f"{len(registers):,} registers, largest distance {worst[0]:.1f} um")

    # Table of clusters
    os.makedirs(arguments.out, exist_ok=True)
    lines = [f"Layout {arguments.def_path}", f"Spare list {arguments.spares}", f"Cluster list {arguments.clusters}"]
    members = defaultdict(list)
    for spare in spares.values():
        members[spare.cluster].append(spare)
    kind_order = list(KINDS)
    header = ["Cluster", "x um", "y um", "Purpose", "Cells", "Kinds"]
    rows = []
    csv_rows = []
    for name in sorted(set(clusters) | set(members)):
        cluster = clusters.get(name)
        cells = sorted(members[name], key=lambda spare: (kind_order.index(spare.kind), spare.cell))
        counts = Counter(spare.kind for spare in cells)
        kinds = ", ".join(f"{counts[kind]} {kind}" for kind in kind_order if counts[kind])
        place = (f"{cluster.x / units:.2f}", f"{cluster.y / units:.2f}") if cluster else ("", "")
        purpose = cluster.purpose if cluster else "(no centre)"
        rows.append([name, *place, purpose, len(cells), kinds])
        csv_rows.append([name, *place, purpose, len(cells), " ".join(spare.cell for spare in cells)])
    lines += render("Spare clusters", header, rows, ["Centres from the cluster list, cells from the spare list."])
    write_csv(os.path.join(arguments.out, "clusters.csv"),
              ["Cluster", "x um", "y um", "Purpose", "Cells", "Names"], csv_rows)

    # Table of masters
    tally = defaultdict(lambda: [0, 0.0])
    for spare in spares.values():
        width, height = lef[spare.master]["size"]
        tally[(spare.kind, spare.master)][0] += 1
        tally[(spare.kind, spare.master)][1] += width * height
    header = ["Master", "Kind", "Cells", "Area um2"]
    rows = [[master, kind, count, f"{area:.3f}"] for (kind, master), (count, area)
            in sorted(tally.items(), key=lambda item: (kind_order.index(item[0][0]), item[0][1]))]
    rows.append(["Total", "", sum(count for count, _ in tally.values()),
                 f"{sum(area for _, area in tally.values()):.3f}"])
    lines += render("Spare cells by master", header, rows, ["Areas from the SIZE of each cell in the kit's LEF."])
    write_csv(os.path.join(arguments.out, "masters.csv"), header, rows)

    # Table of reach by unit
    header = ["Unit", "Registers", "Largest um", "Register", "Nearest cluster", "Control clusters", "To own um"]
    rows = [["All registers", f"{len(registers):,}", f"{worst[0]:.1f}", worst[1], worst[2], "", ""]]
    for unit in sorted(by_unit):
        record = by_unit[unit]
        distance, name, nearest = record["worst"]
        own = f"{record['own'][0]:.1f}" if record["own"][1] else ""
        label = f"{unit} (merge logic)" if unit == "u_egress" else unit
        rows.append([label, f"{record['registers']:,}", f"{distance:.1f}", name, nearest,
                     len(control.get(unit, ())), own])
    notes = ["Manhattan distance from the centre of each register to the nearest cluster centre, of any purpose.",
             "To own is the largest distance of a unit's register to the nearest control cluster of that unit.",
             "u_egress counts its merge logic, without the output FIFOs (u_egress.g_fifo*)."]
    lines += render("Registers to the nearest cluster", header, rows, notes)
    write_csv(os.path.join(arguments.out, "reach.csv"), header, rows)
    write_csv(os.path.join(arguments.out, "far_registers.csv"), ["Register", "Distance um", "Nearest cluster"],
              [[name, f"{distance:.1f}", nearest] for distance, name, nearest in far])

    # Write the verdicts
    lines += ["", "Checks"] + verdicts.lines()
    text_path = os.path.join(arguments.out, "spare_report.txt")
    with open(text_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"wrote {text_path} and the CSV tables beside it")
    return verdicts.failed


if __name__ == "__main__":
    sys.exit(main())
