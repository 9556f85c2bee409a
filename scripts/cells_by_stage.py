#!/usr/bin/env python3
# Layout cells by stage

import argparse
import csv
import glob
import os
import re
import sys
import time
from collections import Counter, defaultdict

import size_by_unit
import spare_report
from size_by_unit import (CONNECTION, GATE_TYPE, INDEX, LATCH_TYPE, LEF_FOLDER, LEF_PATTERNS, REGISTER_TYPE, REPOSITORY,
                          TIE_TYPE, CountError, NetGroups, Netlist, Units, number, physical_kind, read_lef, read_rtl,
                          scopes_of, trace_units)

# Stage classes in table order
STAGES = (
    ("registers", "Registers (scan flip-flops)"),
    ("logic", "Logic from synthesis"),
    ("inverters", "Inverters from synthesis"),
    ("clock_gates", "Clock gates"),
    ("scan", "Scan swap inverters (*_qinv)"),
    ("placement_repair", "Placement repair (repair_design)"),
    ("timing_repair", "Timing repair (repair_timing)"),
    ("ports", "Port buffers (input*, output*)"),
    ("clock_trunk", "Clock tree trunk (clkbuf_*)"),
    ("clock_leaf", "Clock tree leaves (clkbuf_leaf_*)"),
    ("sram_clock", "SRAM clock buffers (sram_clkbuf_*)"),
    ("hold", "Hold repair (hold*)"),
    ("ties", "Tie cells (TIEHI*, TIELO*)"),
    ("spares", "Spare cells (spare list)"),
    ("other", "Other cells"),
)
STAGE_LABELS = dict(STAGES)
SYNTHESIS_STAGES = ("registers", "logic", "inverters", "clock_gates")
REPAIR_STAGES = ("placement_repair", "timing_repair", "ports", "hold")

# Names that the layout gives its cells
SCAN_NAME = re.compile(r"_qinv$")
SRAM_CLOCK_NAME = re.compile(r"^sram_clkbuf_(delay_)?\d+$")
LEAF_NAME = re.compile(r"^clkbuf_leaf_")
TRUNK_NAME = re.compile(r"^(clkbuf_|clkload\d+$)")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
DESIGN_REPAIR_NAME = re.compile(r"^(load_slew|wire|split|max_length|fanout)(\d+)$")
REBUFFER_NAME = re.compile(r"^rebuffer(\d+)$")
REMAP_NAME = re.compile(r"^remap\d+$")
INVERTER_TYPE = re.compile(r"^(INV|CKINV)")
BUFFER_TYPE = re.compile(r"^(BUF|HB\d|INV|CKINV)")
RESET_NAME = re.compile(r"(^|\.)(u_\w*reset\w*\.|core_rst_delayed\$)")
RESET_PORTS = ("core_rst_n", "apb_presetn")
VT = re.compile(r"^(.*)_ASAP7_75t_([A-Z]+)$")
SCAN_TWIN = re.compile(r"^DFF([HL])QN?x(\d)$")

# Kinds of served nets, first match wins
KINDS = (
    ("reset", "reset"),
    ("scan_enable", "scan enable"),
    ("gate_enable", "clock-gate enable"),
    ("sram", "SRAM address and data"),
    ("scan_input", "scan input (SI)"),
    ("long_wire", "long data wire"),
    ("one_load", "other, one load"),
    ("other", "other, several loads"),
)
KIND_LABELS = dict(KINDS)
LONG_WIRE = 100.0

# Kinds of pins that a hold cell drives
LOAD_KINDS = (
    ("SI", "scan input (SI) of a register"),
    ("D", "data input (D) of a register"),
    ("hold", "another hold buffer"),
    ("buffer", "another buffer of the layout"),
    ("SRAM", "SRAM macro pin"),
    ("port", "output port"),
    ("other", "other logic pin"),
)

# DEF syntax
COMPONENT_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "PROPERTY", "MASKSHIFT", "HALO",
                     "ROUTEHALO")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                  "TECHNOLOGY", "HISTORY")
DEF_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
                "SPECIALNETS", "NETS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "COMPONENTMASKSHIFT", "PINPROPERTIES")

START = time.time()


def say(text):
    print(f"cells_by_stage: {text} ({time.time() - START:.1f} s)", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


# Read the placed components
def read_def(path):
    components = {}
    units = None
    declared = None
    section = None
    statement = []
    start = None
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
                    raise CountError(f"{where}: text after END DESIGN: {text[:100]}")
                if text == "END DESIGN":
                    ended = True
                elif keyword in DEF_SECTIONS:
                    section = keyword
                    if keyword == "COMPONENTS":
                        declared = int(text.split()[1])
                elif keyword in DEF_STATEMENTS:
                    if keyword == "UNITS":
                        units = int(text.split()[3])
                else:
                    raise CountError(f"{where}: unparsed DEF line: {text[:100]}")
                continue
            if text == f"END {section}":
                section = None
                continue
            if section != "COMPONENTS":
                continue
            if start is None:
                start = where
                if not text.startswith("- "):
                    raise CountError(f"{where}: unparsed component line: {text[:100]}")
            statement.extend(text.split())
            if statement[-1] == ";":
                read_component(statement, start, units, components)
                statement = []
                start = None
    if not ended:
        raise CountError(f"{path} has no END DESIGN; is the file cut short?")
    if declared is None:
        raise CountError(f"{path} has no COMPONENTS section")
    if statement:
        raise CountError(f"{start}: component without an end")
    if declared != len(components):
        raise CountError(f"{path} declares {number(declared)} components and holds {number(len(components))}")
    return components


def read_component(tokens, where, units, components):
    if len(tokens) < 4:
        raise CountError(f"{where}: unparsed component: {' '.join(tokens)[:100]}")
    name = plain(tokens[1])
    master = tokens[2]
    position = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CountError(f"{where}: unparsed component option: {' '.join(tokens[index:])[:100]}")
        option = tokens[index + 1]
        index += 2
        if option in PLACEMENTS:
            fields = tokens[index:index + 5]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                raise CountError(f"{where}: unparsed placement: {' '.join(tokens)[:100]}")
            try:
                position = (int(fields[1]) / units, int(fields[2]) / units)
            except (TypeError, ValueError):
                raise CountError(f"{where}: unparsed placement: {' '.join(tokens)[:100]}")
            index += 5
        elif option == "UNPLACED":
            pass
        elif option in COMPONENT_OPTIONS:
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise CountError(f"{where}: unknown component option {option}")
    if name in components:
        raise CountError(f"{where}: component {name} placed twice")
    components[name] = (master, position)


class PinNetlist(Netlist):
    """The flat netlist with each instance's pins by name and its input ports."""

    def __init__(self, path):
        super().__init__(path)
        self.pins = []
        self.input_ports = set()

    def declare(self, match, where):
        super().declare(match, where)
        if match.group(1) in ("input", "inout"):
            for name in match.group(4).split(","):
                self.input_ports.update(self.nets_of(size_by_unit.plain_name(name.strip()), where))

    def add_instance(self, match, where, cells, missing_pins):
        super().add_instance(match, where, cells, missing_pins)
        pins = {}
        for connection in CONNECTION.finditer(match.group(3).strip()):
            bits = [bit for bit in self.nets_of(connection.group(2), where) if bit is not None]
            pins[connection.group(1)] = bits
        self.pins.append(pins)


# Read synthesis names and masters
def read_synthesis(path, cells):
    netlist = Netlist(path)
    netlist.read(cells)
    return {plain(name): cell_type for name, cell_type in zip(netlist.names, netlist.types)}


def vt_of(cell_type):
    match = VT.match(cell_type)
    return (match.group(1), match.group(2)) if match else (cell_type, "")


# Put a cell in its stage class
def stage_of(name, cell_type, synthesized, design_repair_start):
    synthesis_type = synthesized.get(name)
    if synthesis_type is not None:
        if TIE_TYPE.match(synthesis_type):
            return "ties"
        if REGISTER_TYPE.match(synthesis_type) or LATCH_TYPE.match(synthesis_type):
            return "registers"
        if GATE_TYPE.match(synthesis_type):
            return "clock_gates"
        if INVERTER_TYPE.match(synthesis_type):
            return "inverters"
        return "logic"
    if TIE_TYPE.match(cell_type):
        return "ties"
    if SCAN_NAME.search(name):
        return "scan"
    if SRAM_CLOCK_NAME.match(name):
        return "sram_clock"
    if LEAF_NAME.match(name):
        return "clock_leaf"
    if TRUNK_NAME.match(name):
        return "clock_trunk"
    if HOLD_NAME.match(name):
        return "hold"
    if PORT_NAME.match(name):
        return "ports"
    if DESIGN_REPAIR_NAME.match(name):
        return "placement_repair"
    rebuffer = REBUFFER_NAME.match(name)
    if rebuffer:
        if design_repair_start is not None and int(rebuffer.group(1)) < design_repair_start:
            return "placement_repair"
        return "timing_repair"
    if REMAP_NAME.match(name):
        return "timing_repair"
    return "other"


class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0

    def add(self, area):
        self.cells += 1
        self.area += area


class Design:
    """Connectivity of the final netlist, by pin."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.groups = NetGroups(len(netlist.net_ids))
        for one, other in netlist.aliases:
            self.groups.join(one, other)
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_nets = []
        self.output_nets = []
        for instance, pins in enumerate(netlist.pins):
            directions = cells[netlist.types[instance]]["pins"]
            inputs = []
            outputs = []
            for pin, bits in pins.items():
                direction = directions.get(pin)
                for bit in bits:
                    net = self.groups.find(bit)
                    if direction == "OUTPUT":
                        self.driver[net] = (instance, pin)
                        outputs.append(net)
                    else:
                        self.loads[net].append((instance, pin))
                        inputs.append(net)
            self.input_nets.append(inputs)
            self.output_nets.append(outputs)
        self.output_ports = {self.groups.find(bit) for bit in netlist.output_ports}
        self.input_ports = {self.groups.find(bit) for bit in netlist.input_ports}
        names = list(netlist.net_ids)
        self.port_names = {self.groups.find(bit): names[bit] for bit in netlist.input_ports}

    def drives_something(self, instance):
        return any(self.loads.get(net) or net in self.output_ports for net in self.output_nets[instance])


# Trace the repair cells to the nets they serve
class Served:
    def __init__(self, design, buffers):
        self.design = design
        self.buffers = buffers
        self.origins = {}
        self.final_loads = {}
        self.net_ends = {}

    # Walk back to the driver
    def origin(self, instance):
        chain = []
        while instance in self.buffers and instance not in self.origins:
            chain.append(instance)
            net = self.design.input_nets[instance][0]
            source = self.design.driver.get(net)
            if source is None:
                found = ("port", self.design.port_names.get(net, "(undriven)"), net)
                break
            instance = source[0]
        else:
            found = self.origins[instance] if instance in self.origins else ("cell", instance, net)
        for member in chain:
            self.origins[member] = found
        return found

    # Find every load of a net
    def net_loads(self, net):
        if net not in self.net_ends:
            ends = [("port", net)] if net in self.design.output_ports else []
            for load, pin in self.design.loads.get(net, ()):
                if load in self.buffers:
                    ends.extend(self.loads_of(load))
                else:
                    ends.append((load, pin))
            self.net_ends[net] = ends
        return self.net_ends[net]

    # Walk forward to the loads
    def loads_of(self, instance):
        if instance in self.final_loads:
            return self.final_loads[instance]
        pending = [(instance, False)]
        while pending:
            current, expanded = pending.pop()
            if current in self.final_loads:
                continue
            children = []
            ends = []
            for net in self.design.output_nets[current]:
                if net in self.design.output_ports:
                    ends.append(("port", net))
                for load, pin in self.design.loads.get(net, ()):
                    if load in self.buffers:
                        children.append(load)
                    else:
                        ends.append((load, pin))
            waiting = [child for child in children if child not in self.final_loads]
            if waiting and not expanded:
                pending.append((current, True))
                pending.extend((child, False) for child in waiting)
                continue
            for child in children:
                ends.extend(self.final_loads.get(child, ()))
            self.final_loads[current] = ends
        return self.final_loads[instance]


def pin_kind(design, load, pin, hold_cells, buffers):
    if load == "port":
        return "port"
    cell_type = design.netlist.types[load]
    if design.cells[cell_type]["class"].startswith("BLOCK"):
        return "SRAM"
    if load in hold_cells:
        return "hold"
    if load in buffers:
        return "buffer"
    if (REGISTER_TYPE.match(cell_type) or LATCH_TYPE.match(cell_type)) and pin in ("SI", "D"):
        return pin
    return "other"


# Table rendering
def render(title, header, rows, notes=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["", title]
    lines.extend(f"  {note}" for note in notes)
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def area_text(value):
    return f"{value:,.1f}"


def share_text(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else ""


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(
        description="Count the final layout's cells by the stage that added them, and the repair cells by net")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout DEF")
    parser.add_argument("--netlist", required=True, help="final gate netlist of that layout")
    parser.add_argument("--synthesized", required=True, help="synthesized gate netlist")
    parser.add_argument("--out", required=True, help="folder for the text and CSV tables")
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"), help="folder of the RTL, for module names")
    parser.add_argument("--drivers", type=int, default=20, help="how many of the largest served nets to list")
    parser.add_argument("--long-wire", type=float, default=LONG_WIRE,
                        help="span in um of driver and loads from which a data net counts as long")
    parser.add_argument("--spares", required=True, help="spare cell list (spare_cells.csv), or none")
    parser.add_argument("--unloaded-allowed", help="cells allowed to drive nothing, one name a line")
    arguments = parser.parse_args()
    size_by_unit.say = say
    try:
        failures, exempt = run(arguments)
    except (CountError, spare_report.SpareError, OSError, ValueError) as error:
        say(f"error: {error}")
        print(f"CELLS BY STAGE FAIL: {error}")
        sys.exit(1)
    if failures:
        print(f"CELLS BY STAGE FAIL: {failures}")
        sys.exit(1)
    if exempt:
        print(f"CELLS BY STAGE PASS: every cell drives a load or a port, but {number(exempt)} exempt ones")
    else:
        print("CELLS BY STAGE PASS: every cell drives a load or a port")


def run(arguments):
    # Read the kit, the layout and both netlists
    lef_paths = sorted(path for pattern in LEF_PATTERNS for path in glob.glob(os.path.join(LEF_FOLDER, pattern)))
    if not lef_paths:
        raise CountError(f"no LEF files found in {LEF_FOLDER}")
    say(f"reading {len(lef_paths)} LEF files")
    cells = read_lef(lef_paths)
    say(f"reading {arguments.def_path}")
    components = read_def(arguments.def_path)
    say(f"{number(len(components))} components")
    say(f"reading {arguments.netlist}")
    netlist = PinNetlist(arguments.netlist)
    netlist.read(cells)
    say(f"{number(len(netlist.names))} instances, {number(len(netlist.net_ids))} nets")
    say(f"reading {arguments.synthesized}")
    synthesized = read_synthesis(arguments.synthesized, cells)
    say(f"{number(len(synthesized))} synthesized instances")
    spares = spare_report.load_spares(arguments.spares)
    allowed = read_names(arguments.unloaded_allowed) if arguments.unloaded_allowed else set()
    say(f"{'no spare list' if spares is None else f'{number(len(spares))} listed spares'},"
        f" {number(len(allowed))} cells allowed to drive nothing")

    # Check layout against netlist
    unsized = sorted({master for master, _ in components.values() if cells.get(master, {}).get("area") is None})
    if unsized:
        raise CountError(f"masters without a LEF size: {', '.join(unsized[:10])}")
    index = {}
    for instance, name in enumerate(netlist.names):
        index[plain(name)] = instance
        master = components.get(plain(name), (None,))[0]
        if master is None:
            raise CountError(f"netlist instance {name} is not in the DEF")
        if master != netlist.types[instance]:
            raise CountError(f"{name} is {netlist.types[instance]} in the netlist and {master} in the DEF")

    # Check the spare and unloaded lists
    for spare in (spares or {}).values():
        if spare.cell not in index:
            raise CountError(f"listed spare {spare.cell} is not in the netlist")
        if netlist.types[index[spare.cell]] != spare.master:
            raise CountError(f"listed spare {spare.cell} is {netlist.types[index[spare.cell]]} in the netlist,"
                             f" {spare.master} in {arguments.spares}")
    if spares is None:
        unlisted = sorted(name for name in index if name.startswith(spare_report.SPARE_PREFIX))
        if unlisted:
            raise CountError(f"{number(len(unlisted))} spare_* cells such as {unlisted[0]}, and no spare list")
    stale = sorted(name for name in allowed if name not in index)
    if stale:
        raise CountError(f"{number(len(stale))} cells of {arguments.unloaded_allowed} are not in the netlist,"
                         f" first {stale[0]}")
    physical = Counter()
    for name, (master, _) in components.items():
        if name in index:
            continue
        kind = physical_kind(master) or ("tap" if master.startswith("TAPCELL") else None)
        if kind is None:
            raise CountError(f"DEF component {name} ({master}) is not in the netlist")
        physical[(kind, master)] += 1

    # Split the resizer's rebuffer names
    # The resizer numbers every cell it adds from one counter. The timing-driven
    # placement keeps the buffers of its own design repair, named rebuffer*,
    # before the placement's design repair names its buffers load_slew*, so a
    # rebuffer numbered below the first of those is design repair.
    starts = [int(match.group(2)) for match in map(DESIGN_REPAIR_NAME.match, index) if match]
    design_repair_start = min(starts) if starts else None
    if design_repair_start is None:
        say("no design repair buffers, so every rebuffer* counts as timing repair")
    else:
        say(f"rebuffer* numbered below {design_repair_start} counts as placement repair")

    # Class every cell
    stages = []
    tallies = defaultdict(Tally)
    macros = defaultdict(Tally)
    changes = defaultdict(Counter)
    for instance, name in enumerate(netlist.names):
        name = plain(name)
        cell_type = netlist.types[instance]
        area = cells[cell_type]["area"]
        if cells[cell_type]["class"].startswith("BLOCK"):
            stages.append("macro")
            macros[cell_type].add(area)
            continue
        if spares and name in spares:
            stage = "spares"
        else:
            stage = stage_of(name, cell_type, synthesized, design_repair_start)
        stages.append(stage)
        tallies[stage].add(area)
        if stage in SYNTHESIS_STAGES:
            before_base, before_vt = vt_of(synthesized[name])
            after_base, after_vt = vt_of(cell_type)
            before_base = SCAN_TWIN.sub(r"SDF\1x\2", before_base)
            if before_base != after_base:
                changes[stage]["size or function" + (" and Vt" if before_vt != after_vt else "")] += 1
            elif before_vt != after_vt:
                changes[stage]["Vt only"] += 1
            else:
                changes[stage]["unchanged"] += 1
    standard = Tally()
    for tally in tallies.values():
        standard.cells += tally.cells
        standard.area += tally.area
    say(f"{number(standard.cells)} standard cells, {standard.area:,.1f} um2")

    # Count synthesis cells the layout removed
    kept = set(index)
    removed = Counter()
    for name, cell_type in synthesized.items():
        if name not in kept:
            removed[stage_of(name, cell_type, synthesized, design_repair_start)] += 1

    lines = [f"Layout {arguments.def_path}", f"Netlist {arguments.netlist}",
             f"Synthesized netlist {arguments.synthesized}"]
    os.makedirs(arguments.out, exist_ok=True)

    # Table of stages
    header = ["Class", "Cells", "Area um2", "Cell share", "Area share"]
    rows = []
    for stage, label in STAGES:
        if stage == "spares" and spares is None:
            continue
        tally = tallies.get(stage, Tally())
        rows.append([label, number(tally.cells), area_text(tally.area), share_text(tally.cells, standard.cells),
                     share_text(tally.area, standard.area)])
    rows.append(["Total standard cells", number(standard.cells), area_text(standard.area), "", ""])
    left_out = Counter()
    left_area = defaultdict(float)
    for (kind, master), count in physical.items():
        left_out[kind] += count
        left_area[kind] += count * cells[master]["area"]
    for kind, label in (("tap", "Taps and row ends (left out)"), ("fill", "Fillers (left out)"),
                        ("decap", "Decaps (left out)")):
        rows.append([label, number(left_out[kind]), area_text(left_area[kind]), "", ""])
    for cell_type, tally in sorted(macros.items()):
        rows.append([f"SRAM macros {cell_type} (left out)", number(tally.cells), area_text(tally.area), "", ""])
    notes = ["Cells whose instance name is in the synthesized netlist count as synthesis, by the synthesized",
             "master. Added cells are classed by name. Taps, fillers, decaps and macros are left out of the total."]
    if spares is not None:
        notes.append(f"Spare cells are the {number(len(spares))} cells of {arguments.spares}.")
    if design_repair_start is not None:
        notes.append(f"rebuffer* numbered below {design_repair_start} (the first design repair buffer) is placement"
                     " repair, the rest timing repair.")
    remapped = sum(1 for name in index if REMAP_NAME.match(name))
    notes.append(f"Timing repair holds {number(remapped)} cells of logic that it restructured (remap*).")
    lines += render("Cells of the final layout by the stage that added them", header, rows, notes)
    write_csv(os.path.join(arguments.out, "stages.csv"), header, rows)

    # Table of resized synthesis cells
    header = ["Class", "Cells", "Unchanged", "Vt only", "Size or function", "Size or function and Vt"]
    rows = []
    for stage in SYNTHESIS_STAGES:
        counts = changes[stage]
        rows.append([STAGE_LABELS[stage], number(sum(counts.values())), number(counts["unchanged"]),
                     number(counts["Vt only"]), number(counts["size or function"]),
                     number(counts["size or function and Vt"])])
    notes = ["Masters of the synthesis cells against the synthesized netlist. A flop's scan twin counts as its",
             "own master, so only a change of drive or Vt counts for registers."]
    lines += render("Synthesis cells that the layout resized", header, rows, notes)
    write_csv(os.path.join(arguments.out, "resized.csv"), header, rows)

    header = ["Class in synthesis", "Cells"]
    rows = [[STAGE_LABELS.get(stage, stage), number(count)] for stage, count in removed.most_common()]
    rows.append(["Total", number(sum(removed.values()))])
    lines += render("Synthesis cells that are not in the final layout", header, rows,
                    [f"{number(len(synthesized))} synthesized instances, macros included"])
    write_csv(os.path.join(arguments.out, "removed.csv"), header, rows)

    # Index the final netlist
    say("indexing the final netlist")
    design = Design(netlist, cells)
    buffers = set()
    for instance, cell_type in enumerate(netlist.types):
        if (stages[instance] not in SYNTHESIS_STAGES and stages[instance] not in ("macro", "ties", "spares")
                and BUFFER_TYPE.match(cell_type)
                and len(design.input_nets[instance]) == 1 and len(design.output_nets[instance]) == 1):
            buffers.add(instance)
    say(f"{number(len(buffers))} buffers and inverters of the layout seen through")

    # Trace units of unnamed drivers
    children = read_rtl(arguments.rtl)
    if netlist.module not in children:
        raise CountError(f"module {netlist.module} is not in the RTL of {arguments.rtl}")
    units = Units(netlist.module, children)
    seeds = {}
    traced = []
    for instance, name in enumerate(netlist.names):
        if instance in buffers or stages[instance] == "spares":
            continue
        scopes = scopes_of(name)
        if scopes or REGISTER_TYPE.match(netlist.types[instance]) or LATCH_TYPE.match(netlist.types[instance]):
            seeds[instance] = units.unit_of(scopes)
        else:
            traced.append(instance)
    unit, _ = trace_units(netlist, units, seeds, traced, sorted(buffers))

    def unit_label(origin):
        if origin[0] == "port":
            return "ports"
        number_of_unit = unit[origin[1]]
        if number_of_unit is None:
            return "(no named cell)"
        return ".".join(units.keys[number_of_unit][0]) or "(top)"

    # Find reset drivers
    # Reset logic is what the reset synchronizers feed alone, with test_mode
    # and constants beside them, such as the mux that picks the delayed reset.
    served = Served(design, buffers)
    tie_nets = {net for instance, stage in enumerate(stages) if stage == "ties" for net in design.output_nets[instance]}
    test_nets, _ = fed_only_by(design, buffers, stages,
                               {net for net, port in design.port_names.items() if base_port(port) == "test_mode"},
                               tie_nets)
    reset_registers = {instance for instance, name in enumerate(netlist.names)
                       if RESET_NAME.search(plain(name)) and REGISTER_TYPE.match(netlist.types[instance])}
    seeds = {net for net, port in design.port_names.items() if base_port(port) in RESET_PORTS}
    seeds |= {net for instance in reset_registers for net in design.output_nets[instance]}
    _, reset_cells = fed_only_by(design, buffers, stages, seeds, test_nets | tie_nets)
    reset_cells |= reset_registers
    say(f"{number(len(reset_cells))} reset synchronizer and reset logic cells")

    # Class each repair cell by the net it serves
    say("tracing the repair and hold cells to their drivers and loads")
    positions = []
    for name in netlist.names:
        positions.append(components[plain(name)][1])
    hold_cells = {instance for instance in range(len(stages)) if stages[instance] == "hold"}
    by_kind = defaultdict(Tally)
    by_unit = defaultdict(Tally)
    unit_kinds = defaultdict(Counter)
    engine_totals = defaultdict(Tally)
    hold_final = Counter()
    hold_final_area = defaultdict(float)
    hold_pins = Counter()
    origins = defaultdict(Tally)
    origin_kinds = defaultdict(Counter)
    listed = []
    spans = {}
    for instance, stage in enumerate(stages):
        if stage not in REPAIR_STAGES:
            continue
        area = cells[netlist.types[instance]]["area"]
        if instance in buffers:
            origin = served.origin(instance)
        else:
            origin = ("cell", instance, design.output_nets[instance][0] if design.output_nets[instance] else None)
        ends = served.loads_of(instance)
        net_ends = served.net_loads(origin[2]) if origin[2] is not None else ends
        if origin not in spans:
            spans[origin] = span_of(origin, net_ends, positions)
        span = spans[origin]
        kind = net_kind(design, origin, ends, len(net_ends), span, reset_cells, arguments.long_wire)
        label = unit_label(origin)
        driver_name = f"port {origin[1]}" if origin[0] == "port" else plain(netlist.names[origin[1]])
        listed.append([plain(netlist.names[instance]), netlist.types[instance], stage, driver_name, label, kind,
                       len(ends), len(net_ends), f"{span:.1f}"])
        by_kind[(kind, stage)].add(area)
        by_kind[(kind, "all")].add(area)
        starred = INDEX.sub("[*]", label.split(".")[0]) + label[len(label.split(".")[0]):]
        by_unit[starred].add(area)
        origins[origin].add(area)
        origin_kinds[origin][kind] += 1
        unit_kinds[starred][kind] += 1
        engine = re.match(r"g_engine\[\d+\]", label)
        engine_totals[engine.group(0) if engine else "outside the engines"].add(area)
        if stage == "hold":
            kinds = {pin_kind(design, load, pin, set(), set()) for load, pin in ends}
            if kinds == {"SI"}:
                final = "SI only"
            elif kinds == {"D"}:
                final = "D only"
            elif "SRAM" in kinds:
                final = "SRAM pins"
            elif not kinds:
                final = "nothing"
            elif kinds <= {"SI", "D"}:
                final = "SI and D"
            else:
                final = "other"
            hold_final[final] += 1
            hold_final_area[final] += area
            for net in design.output_nets[instance]:
                if net in design.output_ports:
                    hold_pins["port"] += 1
                for load, pin in design.loads.get(net, ()):
                    hold_pins[pin_kind(design, load, pin, hold_cells, buffers)] += 1

    write_csv(os.path.join(arguments.out, "repair_cells.csv"),
              ["Cell", "Master", "Class", "Driver", "Unit", "Kind", "Loads of the cell", "Loads of the net",
               "Span um"], listed)

    # Table of kinds
    repair_cells = sum(tally.cells for (kind, stage), tally in by_kind.items() if stage == "all")
    repair_area = sum(tally.area for (kind, stage), tally in by_kind.items() if stage == "all")
    header = ["Kind of net"]
    for stage in REPAIR_STAGES + ("all",):
        short = {"placement_repair": "placement", "timing_repair": "timing", "ports": "port", "hold": "hold",
                 "all": "all"}[stage]
        header += [f"{short} cells", f"{short} um2"]
    header.append("Share")
    rows = []
    for kind, label in KINDS:
        row = [label]
        for stage in REPAIR_STAGES + ("all",):
            tally = by_kind.get((kind, stage), Tally())
            row += [number(tally.cells), area_text(tally.area)]
        row.append(share_text(by_kind.get((kind, "all"), Tally()).area, repair_area))
        rows.append(row)
    total_row = ["Total"]
    for stage in REPAIR_STAGES + ("all",):
        cells_here = sum(tally.cells for (kind, where), tally in by_kind.items() if where == stage)
        area_here = sum(tally.area for (kind, where), tally in by_kind.items() if where == stage)
        total_row += [number(cells_here), area_text(area_here)]
    total_row.append("")
    rows.append(total_row)
    notes = ["Each buffer is walked back through the layout's buffers to the cell or port that drives its net,",
             "and forward to the final loads that it serves. Kinds in the order of the rows, the first that fits:",
             "reset (a reset synchronizer drives the net, or logic that they and test_mode feed alone), scan",
             "enable (the scan_en port, or SE among the loads), clock-gate enable (ENA among the loads), SRAM (a",
             "macro drives the net or is among the loads), scan input (the loads are SI pins alone), long data",
             f"wire (the net's driver and final loads span over {arguments.long_wire:g} um, half perimeter), and",
             "other, split by whether the net has one final load or several.",
             "Restructured logic of timing repair (remap*) counts as its own driver."]
    lines += render("Repair and hold cells by the kind of net they serve", header, rows, notes)
    write_csv(os.path.join(arguments.out, "repair_kinds.csv"), header, rows)

    # Table of units
    header = ["Unit of the driver", "Cells", "Area um2", "Share"] + [KIND_LABELS[kind] for kind, _ in KINDS]
    rows = []
    for label, tally in sorted(by_unit.items(), key=lambda item: -item[1].area):
        rows.append([label, number(tally.cells), area_text(tally.area), share_text(tally.area, repair_area)]
                    + [number(unit_kinds[label][kind]) for kind, _ in KINDS])
    rows.append(["Total", number(repair_cells), area_text(repair_area), ""] + [""] * len(KINDS))
    notes = ["Drivers without a path name take the unit of the named cells they feed. The six engines' copies",
             "of a unit are summed in one row (g_engine[*]). Kind columns count cells."]
    lines += render("Repair and hold cells by the unit of the driver", header, rows, notes)
    write_csv(os.path.join(arguments.out, "repair_units.csv"), header, rows)

    header = ["Engine", "Cells", "Area um2", "Share"]
    rows = [[label, number(tally.cells), area_text(tally.area), share_text(tally.area, repair_area)]
            for label, tally in sorted(engine_totals.items())]
    lines += render("Repair and hold cells by engine of the driver", header, rows)
    write_csv(os.path.join(arguments.out, "repair_engines.csv"), header, rows)

    # Table of the largest nets
    header = ["Driver", "Unit", "Kind of most cells", "Cells", "Area um2", "Final loads"]
    rows = []
    for origin, tally in sorted(origins.items(), key=lambda item: -item[1].area)[:arguments.drivers]:
        if origin[0] == "port":
            name = f"port {origin[1]}"
            loads = number(len(served.net_loads(origin[2])))
        else:
            name = f"{plain(netlist.names[origin[1]])} ({netlist.types[origin[1]].split('_ASAP7')[0]})"
            loads = number(len(served.net_loads(origin[2])))
        kind = origin_kinds[origin].most_common(1)[0][0]
        rows.append([name, unit_label(origin), KIND_LABELS[kind], number(tally.cells), area_text(tally.area), loads])
    lines += render(f"The {arguments.drivers} drivers with the most repair and hold area", header, rows,
                    ["Final loads counts the pins that the driver serves through the layout's buffers."])
    write_csv(os.path.join(arguments.out, "repair_drivers.csv"), header, rows)

    # Tables of hold loads
    header = ["Pins that hold cells drive", "Pins"]
    rows = [[label, number(hold_pins[kind])] for kind, label in LOAD_KINDS]
    rows.append(["Total", number(sum(hold_pins.values()))])
    lines += render("Hold repair: the pins that each hold cell drives itself", header, rows)
    write_csv(os.path.join(arguments.out, "hold_pins.csv"), header, rows)

    header = ["Final loads of the hold cell", "Cells", "Area um2"]
    rows = [[label, number(count), area_text(hold_final_area[label])] for label, count in hold_final.most_common()]
    rows.append(["Total", number(sum(hold_final.values())), area_text(sum(hold_final_area.values()))])
    lines += render("Hold repair: cells by the loads at the end of their chain", header, rows,
                    ["The loads that a hold cell serves, through any buffers after it."])
    write_csv(os.path.join(arguments.out, "hold_loads.csv"), header, rows)

    # Find cells that drive nothing
    say("checking every cell's outputs")
    idle = defaultdict(list)
    exempt = Counter()
    for instance, cell_type in enumerate(netlist.types):
        has_outputs = any(direction == "OUTPUT" for direction in cells[cell_type]["pins"].values())
        if has_outputs and not design.drives_something(instance):
            name = plain(netlist.names[instance])
            if spares and name in spares:
                exempt["spare"] += 1
            elif name in allowed:
                exempt["allowed"] += 1
            else:
                idle[cell_type].append(name)
    header = ["Master", "Cells", "Class", "First names"]
    rows = []
    for cell_type, names in sorted(idle.items()):
        classes = sorted({stages[index[name]] for name in names})
        rows.append([cell_type, number(len(names)), ", ".join(STAGE_LABELS.get(item, item) for item in classes),
                     ", ".join(sorted(names)[:4])])
    for kind in ("tap", "fill", "decap"):
        rows.append([f"{kind} cells, no outputs, not checked", number(left_out[kind]), "", ""])
    if spares is not None:
        rows.append(["spare cells that drive nothing, exempt", number(exempt["spare"]), "", ""])
    if arguments.unloaded_allowed:
        rows.append([f"cells of {os.path.basename(arguments.unloaded_allowed)} that drive nothing, exempt",
                     number(exempt["allowed"]), "", ""])
    lines += render("Cells whose outputs drive no load and no port", header, rows)
    write_csv(os.path.join(arguments.out, "unloaded.csv"), ["Master", "Cell"],
              [[cell_type, name] for cell_type, names in sorted(idle.items()) for name in sorted(names)])

    # Write and print the text
    text_path = os.path.join(arguments.out, "cells_by_stage.txt")
    with open(text_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"wrote {text_path} and the CSV tables beside it")
    count = sum(len(names) for names in idle.values())
    if count:
        for cell_type, names in sorted(idle.items()):
            for name in sorted(names):
                print(f"drives nothing: {name} ({cell_type})")
        return f"{count} cells drive nothing", sum(exempt.values())
    return None, sum(exempt.values())


def base_port(name):
    return name.split("[", 1)[0]


# Read a list of cell names
def read_names(path):
    names = set()
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if len(text.split()) != 1:
                raise CountError(f"{path}:{line_number}: unparsed line, one cell name expected: {text[:100]}")
            names.add(plain(text))
    return names


def fed_only_by(design, buffers, stages, seeds, beside):
    """Nets and cells that the seed nets feed alone, with the nets beside allowed as inputs."""
    nets = set()
    cells = set()
    pending = sorted(seeds)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for load, _ in design.loads.get(net, ()):
            if load in buffers:
                pending.extend(design.output_nets[load])
                continue
            cell_type = design.netlist.types[load]
            if load in cells or stages[load] == "macro" or REGISTER_TYPE.match(cell_type):
                continue
            sources = {source_net(design, buffers, net) for net in design.input_nets[load]}
            if sources <= nets | beside:
                cells.add(load)
                pending.extend(design.output_nets[load])
    return nets, cells


def source_net(design, buffers, net):
    """The net at the driver's end of a chain of the layout's buffers."""
    while True:
        source = design.driver.get(net)
        if source is None or source[0] not in buffers:
            return net
        net = design.input_nets[source[0]][0]


def span_of(origin, ends, positions):
    """Half perimeter of the driver and the final loads of a net."""
    points = [positions[load] for load, _ in ends if load != "port" and positions[load] is not None]
    if origin[0] == "cell" and positions[origin[1]] is not None:
        points.append(positions[origin[1]])
    if not points:
        return 0.0
    width = max(point[0] for point in points) - min(point[0] for point in points)
    return width + max(point[1] for point in points) - min(point[1] for point in points)


# Class a served net
def net_kind(design, origin, ends, net_loads, span, reset_cells, long_wire):
    netlist = design.netlist
    if origin[0] == "port":
        port = base_port(origin[1])
        if port in RESET_PORTS:
            return "reset"
        if port == "scan_en":
            return "scan_enable"
    elif origin[1] in reset_cells:
        return "reset"
    pins = set()
    sram = origin[0] == "cell" and design.cells[netlist.types[origin[1]]]["class"].startswith("BLOCK")
    for load, pin in ends:
        if load == "port":
            pins.add("port")
            continue
        cell_type = netlist.types[load]
        if design.cells[cell_type]["class"].startswith("BLOCK"):
            sram = True
        elif GATE_TYPE.match(cell_type) or REGISTER_TYPE.match(cell_type):
            pins.add(pin)
        else:
            pins.add("logic")
    if "SE" in pins:
        return "scan_enable"
    if "ENA" in pins:
        return "gate_enable"
    if sram:
        return "sram"
    if pins == {"SI"}:
        return "scan_input"
    if span > long_wire:
        return "long_wire"
    if net_loads == 1:
        return "one_load"
    return "other"


if __name__ == "__main__":
    main()
