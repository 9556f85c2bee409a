#!/usr/bin/env python3
# Placement by unit
import argparse
import collections
import fnmatch
import json
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
LEFS = ['asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
        'fakeram_256x128.lef', 'fakeram_256x64.lef', 'fakeram7_256x34.lef']
SOUTH_BAND = (1.08, 54.0)
PORT_GROUPS = ('trk_*', 'apb_*')
CLOCK_PORTS = ('core_clk', 'apb_pclk')

# Cells that the flow adds, told by their names
FLOW_CELLS = [
    ('clock tree', re.compile(r'^(clkbuf_|clkload|sram_clkbuf_)')),
    ('hold buffers', re.compile(r'^hold\d')),
    ('repair buffers', re.compile(r'^(rebuffer|load_slew|split|wire)\d')),
    ('port buffers', re.compile(r'^(input|output)\d')),
    ('taps and row ends', re.compile(r'^(PHY_EDGE_ROW|TAP_TAPCELL_ROW)')),
    ('fill and decap', re.compile(r'^FILLER')),
]
BUFFER_ROWS = ('hold buffers', 'repair buffers', 'port buffers')
PHYSICAL_ROWS = ('taps and row ends', 'fill and decap')

# Synthesis leaves the logic between registers without a path name
ANONYMOUS = re.compile(r'^(_\d|remap\d|clockgate\$)')
REGISTER_MASTERS = ('SDF', 'DFF', 'DHL', 'DLL')
BUFFER_MASTERS = ('BUF', 'HB', 'INV', 'CKINV')

Master = collections.namedtuple('Master', 'width height kind pins')
Cell = collections.namedtuple('Cell', 'master x y')


def read_lefs(names=LEFS):
    """Read each master's size, class and pin directions."""
    masters = {}
    for name in names:
        text = open(os.path.join(LEF_DIR, name)).read()
        for match in re.finditer(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M):
            body = match.group(2)
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            kind = re.search(r'CLASS (\w+)', body).group(1)
            pins = {}
            for pin in re.finditer(r'PIN (\S+)\s*\n(.*?)END \1', body, re.S):
                direction = re.search(r'DIRECTION (\w+)', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else 'INOUT'
            masters[match.group(1)] = Master(float(size.group(1)), float(size.group(2)), kind, pins)
    return masters


def segment_length(tokens, units):
    """Length of the wire on one routing line, zero for vias and patches."""
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == '(':
            end = tokens.index(')', index)
            if end - index - 1 in (2, 3):
                points.append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        elif tokens[index] in ('RECT', 'VIRTUAL'):
            return 0.0
        else:
            index += 1
    length = 0.0
    last_x = last_y = None
    for x, y in points:
        x = last_x if x == '*' else int(x)
        y = last_y if y == '*' else int(y)
        if last_x is not None:
            length += abs(x - last_x) + abs(y - last_y)
        last_x, last_y = x, y
    return length / units


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.lengths = {}


def read_def(path):
    """Read the outline, placed cells, pins, net connections and routed lengths."""
    design = Design()
    section = None
    statement = []
    net = None
    with open(path) as source:
        for line in source:
            head = line.lstrip()
            if section is None:
                if head.startswith('UNITS DISTANCE MICRONS'):
                    design.units = int(head.split()[3])
                elif head.startswith('DIEAREA'):
                    values = [int(value) / design.units for value in re.findall(r'-?\d+', head)]
                    design.die = (values[0], values[1], values[2], values[3])
                elif head.startswith(('COMPONENTS ', 'PINS ', 'NETS ')):
                    section = head.split()[0]
                continue
            if head.startswith('END ' + section):
                section = None
                continue

            # Components and pins, one statement each up to the semicolon
            if section in ('COMPONENTS', 'PINS'):
                statement.extend(head.split())
                if not statement or statement[-1] != ';':
                    continue
                if section == 'COMPONENTS':
                    read_component(design, statement)
                else:
                    read_pin(design, statement)
                statement = []
                continue

            # Nets, the connections first and then the routed wires
            tokens = head.split()
            if not tokens:
                continue
            if tokens[0] == '-':
                net = tokens[1].replace('\\', '')
                design.nets[net] = []
                connecting = True
                tokens = tokens[2:]
            if net is None:
                continue
            if connecting:
                index = 0
                while index < len(tokens) and tokens[index] == '(':
                    design.nets[net].append((tokens[index + 1].replace('\\', ''), tokens[index + 2]))
                    index += 4
                if index < len(tokens):
                    connecting = False
                tokens = tokens[index:]
            if tokens and tokens[0] in ('+', 'NEW') and len(tokens) > 2 and (tokens[0] == 'NEW' or tokens[1] in ('ROUTED', 'FIXED')):
                wire = segment_length(tokens, design.units)
                if wire:
                    design.lengths[net] = design.lengths.get(net, 0.0) + wire
            if tokens and tokens[-1] == ';':
                net = None
    return design


def read_component(design, statement):
    name = statement[1].replace('\\', '')
    master = statement[2]
    x = y = None
    for index, token in enumerate(statement):
        if token in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
            x = int(statement[index + 2]) / design.units
            y = int(statement[index + 3]) / design.units
    design.cells[name] = Cell(master, x, y)


def read_pin(design, statement):
    name = statement[1].replace('\\', '')
    direction = 'INOUT'
    x = y = None
    for index, token in enumerate(statement):
        if token == 'DIRECTION':
            direction = statement[index + 1]
        if token in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
            x = int(statement[index + 2]) / design.units
            y = int(statement[index + 3]) / design.units
    design.ports[name] = (direction, x, y)


def named_unit(name, engine_units):
    """Unit of a cell that keeps its RTL path in its name."""
    engine = re.match(r'g_engine\[(\d+)\]\.u_engine\.(\w+)', name)
    if engine:
        if engine_units:
            return 'g_engine[%s].%s' % (engine.group(1), engine.group(2))
        return 'g_engine[%s]' % engine.group(1)
    if name.startswith('u_egress.'):
        fifo = re.match(r'u_egress\.g_fifo\[(\d+)\]', name)
        if fifo:
            return 'u_egress.g_fifo[%s]' % fifo.group(1)
        if name.startswith('u_egress.trk_'):
            return 'u_egress.trk_*'
        if name.startswith('u_egress.skid_'):
            return 'u_egress.skid_*'
        return 'u_egress merge'
    if name.startswith('u_') and '.' in name:
        return name.split('.')[0]
    return '(top)'


def flow_row(name):
    for row, pattern in FLOW_CELLS:
        if pattern.match(name):
            return row
    return None


def attribute(design, masters, engine_units=False, buffers_by_unit=False):
    """Give every cell a row: its unit, or the kind of cell that the flow added.

    Logic that synthesis left without a path name takes the unit of the
    nearest registers that it feeds, found breadth first backwards from every
    named cell, through the flow's buffers.
    """
    owner = {}
    for name in design.cells:
        if flow_row(name) is None and not ANONYMOUS.match(name):
            owner[name] = named_unit(name, engine_units)

    # Index drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == 'PIN':
                continue
            master = masters.get(design.cells[inst].master) if inst in design.cells else None
            if master is None:
                continue
            if master.pins.get(pin) == 'OUTPUT':
                driver[net] = inst
            else:
                inputs[inst].append(net)
                loads[net].append(inst)

    # Walk backwards from the named cells
    queue = collections.deque(owner)
    while queue:
        inst = queue.popleft()
        for net in inputs.get(inst, ()):
            source = driver.get(net)
            if source is not None and source not in owner:
                owner[source] = owner[inst]
                queue.append(source)

    # Give what feeds no register, such as the inverters on output pins, the
    # unit of the cell that drives it
    outputs = collections.defaultdict(list)
    for net, source in driver.items():
        outputs[source].append(net)
    queue = collections.deque(owner)
    while queue:
        inst = queue.popleft()
        for net in outputs.get(inst, ()):
            for load in loads.get(net, ()):
                if load not in owner:
                    owner[load] = owner[inst]
                    queue.append(load)

    rows = {}
    for name, cell in design.cells.items():
        master = masters.get(cell.master)
        row = flow_row(name)
        if master is not None and master.kind == 'BLOCK':
            row = 'SRAM macros'
        elif row is None or (buffers_by_unit and row in BUFFER_ROWS):
            row = owner.get(name, '(unconnected)')
        rows[name] = row
    return rows, driver


class Tally:
    def __init__(self):
        self.cells = 0
        self.registers = 0
        self.area = 0.0
        self.sum_x = 0.0
        self.sum_y = 0.0
        self.band_cells = 0
        self.band_area = 0.0
        self.register_x = 0.0
        self.register_y = 0.0

    def centroid(self):
        return (self.sum_x / self.cells, self.sum_y / self.cells) if self.cells else (0.0, 0.0)

    def register_centroid(self):
        if not self.registers:
            return (None, None)
        return (self.register_x / self.registers, self.register_y / self.registers)


def tally(design, masters, rows, band):
    tallies = collections.defaultdict(Tally)
    for name, cell in design.cells.items():
        if cell.x is None:
            continue
        master = masters[cell.master]
        centre_x = cell.x + master.width / 2
        centre_y = cell.y + master.height / 2
        entry = tallies[rows[name]]
        entry.cells += 1
        if cell.master.startswith(REGISTER_MASTERS):
            entry.registers += 1
            entry.register_x += centre_x
            entry.register_y += centre_y
        area = master.width * master.height
        entry.area += area
        entry.sum_x += centre_x
        entry.sum_y += centre_y
        if band[0] <= centre_y < band[1]:
            entry.band_cells += 1
            entry.band_area += area
    return tallies


def links(design, rows):
    """Count the nets that join each pair of rows, ports counted as one row."""
    counts = collections.Counter()
    for net, pins in design.nets.items():
        ends = set()
        for inst, pin in pins:
            if inst == 'PIN':
                if pin.replace('\\', '') not in CLOCK_PORTS:
                    ends.add('(ports)')
            elif inst in rows:
                ends.add(rows[inst])
        ends = sorted(ends)
        for index, first in enumerate(ends):
            for second in ends[index + 1:]:
                counts[(first, second)] += 1
    return counts


def print_links(counts, pattern):
    partners = collections.defaultdict(list)
    for (first, second), count in counts.items():
        partners[first].append((count, second))
        partners[second].append((count, first))
    print('\nNets joining each unit to others, largest first')
    for row in sorted(partners, key=row_order):
        if not re.search(pattern, row):
            continue
        best = sorted(partners[row], reverse=True)[:5]
        print('%-26s %s' % (row, ', '.join('%s %d' % (other, count) for count, other in best)))


def region(y, die, band):
    if y < band[1]:
        return 'south band'
    if y > die[3] - band[1]:
        return 'north band'
    return 'columns'


def port_wires(design, masters, driver, patterns):
    """Wire of each port's path to its first logic cell, through the flow's buffers."""
    loads = collections.defaultdict(list)
    pin_nets = collections.defaultdict(dict)
    port_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == 'PIN':
                port_net[pin.replace('\\', '')] = net
                continue
            pin_nets[inst][pin] = net
            if driver.get(net) != inst:
                loads[net].append(inst)

    def buffer_net(inst, direction):
        if inst is None or flow_row(inst) is None or not design.cells[inst].master.startswith(BUFFER_MASTERS):
            return None
        pins = masters[design.cells[inst].master].pins
        for pin, net in pin_nets[inst].items():
            if pins.get(pin) == direction:
                return net
        return None

    results = {}
    for pattern in patterns:
        entries = []
        for port in sorted(design.ports):
            net = port_net.get(port)
            if not fnmatch.fnmatchcase(port, pattern) or net is None or port in CLOCK_PORTS:
                continue
            output = design.ports[port][0] == 'OUTPUT'
            nets = []
            pending = [net]
            while pending:
                net = pending.pop()
                nets.append(net)
                if output:
                    following = [buffer_net(driver.get(net), 'INPUT')]
                else:
                    following = [buffer_net(inst, 'OUTPUT') for inst in loads.get(net, ())]
                pending.extend(net for net in following if net)
            wire = sum(net_length(design, masters, net) for net in nets)
            entries.append((port, wire, len(nets) - 1))
        results[pattern] = entries
    return results


def net_length(design, masters, net):
    """Routed length where the DEF has wires, else the half perimeter of the pins."""
    if design.lengths:
        return design.lengths.get(net, 0.0)
    xs = []
    ys = []
    for inst, pin in design.nets.get(net, ()):
        if inst == 'PIN':
            _, x, y = design.ports[pin.replace('\\', '')]
        else:
            cell = design.cells[inst]
            if cell.x is None:
                continue
            master = masters[cell.master]
            x = cell.x + master.width / 2
            y = cell.y + master.height / 2
        if x is None:
            continue
        xs.append(x)
        ys.append(y)
    return (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0.0


def print_tables(design, tallies, band):
    die = design.die
    print('\nUnits, %s' % ('routed' if design.lengths else 'placed'))
    print('Centroids of all the cells of a unit and of its flops alone')
    print('%-26s %8s %8s %10s %7s %7s %7s %7s  %-11s %8s %10s' % (
        'unit', 'cells', 'flops', 'area um2', 'x um', 'y um', 'flop x', 'flop y', 'centroid in', 'in band',
        'band um2'))
    for row in sorted(tallies, key=row_order):
        entry = tallies[row]
        x, y = entry.centroid()
        flop_x, flop_y = entry.register_centroid()
        flops = '%7.1f %7.1f' % (flop_x, flop_y) if entry.registers else '%7s %7s' % ('', '')
        print('%-26s %8d %8d %10.1f %7.1f %7.1f %s  %-11s %8d %10.1f' % (
            row, entry.cells, entry.registers, entry.area, x, y, flops, region(y, die, band), entry.band_cells,
            entry.band_area))

    band_area = sum(entry.band_area for row, entry in tallies.items() if row not in PHYSICAL_ROWS)
    band_cells = sum(entry.band_cells for row, entry in tallies.items() if row not in PHYSICAL_ROWS)
    outline = (die[2] - die[0] - 2 * band[0]) * (band[1] - band[0])
    print('\nSouth band, y %.2f to %.2f um: %d cells, %.1f um2 of cells in %.1f um2 (%.1f%%), taps and fill apart' % (
        band[0], band[1], band_cells, band_area, outline, 100 * band_area / outline))
    print('%-26s %8s %10s %8s %12s' % ('unit', 'cells', 'area um2', 'share', 'of the unit'))
    held = [(row, entry) for row, entry in tallies.items() if entry.band_cells and row not in PHYSICAL_ROWS]
    for row, entry in sorted(held, key=lambda item: -item[1].band_area):
        print('%-26s %8d %10.1f %7.1f%% %11.1f%%' % (
            row, entry.band_cells, entry.band_area, 100 * entry.band_area / band_area,
            100 * entry.band_area / entry.area))


def engine_columns(design, masters):
    """Span in x of each engine's macros."""
    columns = {}
    for name, cell in design.cells.items():
        master = masters.get(cell.master)
        engine = re.match(r'g_engine\[(\d+)\]', name)
        if master is None or master.kind != 'BLOCK' or not engine or cell.x is None:
            continue
        low, high = columns.get(int(engine.group(1)), (cell.x, cell.x + master.width))
        columns[int(engine.group(1))] = (min(low, cell.x), max(high, cell.x + master.width))
    return columns


def column_shares(design, masters, rows, columns):
    """Cells and area of each engine that lie within its own column."""
    shares = {}
    for name, cell in design.cells.items():
        engine = re.match(r'g_engine\[(\d+)\]', rows[name])
        if not engine or cell.x is None or int(engine.group(1)) not in columns:
            continue
        master = masters[cell.master]
        low, high = columns[int(engine.group(1))]
        entry = shares.setdefault(int(engine.group(1)), [0, 0, 0.0, 0.0])
        area = master.width * master.height
        entry[0] += 1
        entry[2] += area
        if low <= cell.x + master.width / 2 < high:
            entry[1] += 1
            entry[3] += area
    return shares


def print_columns(columns, shares):
    print('\nEngines in their own columns, by the span of their macros in x')
    print('%-10s %17s %8s %8s %8s %9s' % ('engine', 'column x um', 'cells', 'inside', 'share', 'of area'))
    for engine in sorted(shares):
        cells, inside, area, inside_area = shares[engine]
        low, high = columns[engine]
        print('%-10s %8.2f %8.2f %8d %8d %7.1f%% %8.1f%%' % (
            'g_engine[%d]' % engine, low, high, cells, inside, 100.0 * inside / cells, 100.0 * inside_area / area))


def wire_classes(design, masters, rows):
    """Half perimeter of the nets, by the units that each net joins."""
    sums = collections.Counter()
    counts = collections.Counter()
    for net, pins in design.nets.items():
        engines = set()
        shared = set()
        clock = False
        xs = []
        ys = []
        for inst, pin in pins:
            if inst == 'PIN':
                _, x, y = design.ports[pin.replace('\\', '')]
                shared.add('ports')
            else:
                cell = design.cells.get(inst)
                if cell is None or cell.x is None or flow_row(inst) in PHYSICAL_ROWS:
                    continue
                master = masters[cell.master]
                x = cell.x + master.width / 2
                y = cell.y + master.height / 2
                clock = clock or pin in ('CLK', 'clk', 'GCLK')
                engine = re.match(r'g_engine\[(\d+)\]', inst if rows[inst] == 'SRAM macros' else rows[inst])
                if engine:
                    engines.add(engine.group(1))
                else:
                    shared.add(rows[inst].split('.')[0].split()[0])
            if x is not None:
                xs.append(x)
                ys.append(y)
        if len(xs) < 2:
            continue
        if clock:
            kind = 'clock pins'
        elif len(engines) > 1:
            kind = 'several engines'
        elif engines and shared:
            kind = 'an engine and shared logic'
        elif engines:
            kind = 'within one engine'
        else:
            kind = 'shared logic alone'
        sums[kind] += max(xs) - min(xs) + max(ys) - min(ys)
        counts[kind] += 1
    return sums, counts


def print_wire_classes(sums, counts):
    total = sum(sums.values())
    print('\nWire by the units that a net joins, half perimeter, buffers counted with the unit they serve')
    print('%-28s %8s %12s %7s' % ('nets', 'count', 'um', 'share'))
    for kind, wire in sums.most_common():
        print('%-28s %8d %12.0f %6.1f%%' % (kind, counts[kind], wire, 100 * wire / total))
    print('%-28s %8d %12.0f' % ('total', sum(counts.values()), total))


def row_order(row):
    """Units first in the order of the data flow, then the flow's cells."""
    order = ['u_ingress', 'g_engine', 'u_egress.g_fifo', 'u_egress merge', 'u_egress.skid', 'u_egress.trk',
             'u_frame_timer', 'u_config_sync', 'u_apb_regs', 'u_', '(top)', '(unconnected)', 'SRAM macros']
    order += [row for row, _ in FLOW_CELLS]
    for index, prefix in enumerate(order):
        if row.startswith(prefix):
            return (index, row)
    return (len(order), row)


def main():
    parser = argparse.ArgumentParser(description='Count a placed or routed DEF by unit, and what the south band holds.')
    parser.add_argument('def_file')
    parser.add_argument('--band', nargs=2, type=float, default=SOUTH_BAND, metavar=('LOW', 'HIGH'))
    parser.add_argument('--engine-units', action='store_true', help='split each engine into its units')
    parser.add_argument('--buffers-by-unit', action='store_true', help='count the flow\'s buffers in the unit they serve')
    parser.add_argument('--ports', nargs='*', default=PORT_GROUPS, help='port name patterns whose wires to measure')
    parser.add_argument('--links', metavar='PATTERN', help='count the nets joining the units that match this')
    parser.add_argument('--json', help='write the figures to this file')
    args = parser.parse_args()

    # Read the kit and the layout
    print('placement_by_unit: reading %s' % args.def_file, flush=True)
    masters = read_lefs()
    design = read_def(args.def_file)
    print('placement_by_unit: %d cells, %d nets' % (len(design.cells), len(design.nets)), flush=True)

    # Attribute and count
    rows, driver = attribute(design, masters, args.engine_units, args.buffers_by_unit)
    tallies = tally(design, masters, rows, args.band)
    print_tables(design, tallies, args.band)
    columns = engine_columns(design, masters)
    shares = column_shares(design, masters, rows, columns)
    print_columns(columns, shares)
    served = rows if args.buffers_by_unit else attribute(design, masters, False, True)[0]
    sums, counts = wire_classes(design, masters, served)
    print_wire_classes(sums, counts)
    if args.links:
        print_links(links(design, rows), args.links)

    # Measure the port wires
    wires = port_wires(design, masters, driver, args.ports)
    kind = 'routed' if design.lengths else 'half perimeter'
    print('\nPort wires, %s, from the pin to the first logic cell' % kind)
    print('%-10s %6s %12s %9s %9s %9s  %s' % ('ports', 'count', 'total um', 'mean um', 'max um', 'buffers', 'longest'))
    for pattern, entries in wires.items():
        if not entries:
            continue
        total = sum(wire for _, wire, _ in entries)
        longest = max(entries, key=lambda entry: entry[1])
        print('%-10s %6d %12.1f %9.1f %9.1f %9d  %s' % (
            pattern, len(entries), total, total / len(entries), longest[1], sum(b for _, _, b in entries), longest[0]))
    if design.lengths:
        print('\nTotal routed wire: %.0f um' % sum(design.lengths.values()))

    # Keep the figures
    if args.json:
        figures = {
            'def': args.def_file,
            'band': list(args.band),
            'units': {row: {'cells': entry.cells, 'registers': entry.registers, 'area': round(entry.area, 2),
                            'centroid': [round(value, 2) for value in entry.centroid()],
                            'register_centroid': [round(value, 2) for value in entry.register_centroid()]
                            if entry.registers else None,
                            'band_cells': entry.band_cells, 'band_area': round(entry.band_area, 2)}
                      for row, entry in tallies.items()},
            'ports': {pattern: {port: [round(wire, 2), buffers] for port, wire, buffers in entries}
                      for pattern, entries in wires.items()},
            'columns': {'g_engine[%d]' % engine: {'cells': entry[0], 'inside': entry[1], 'area': round(entry[2], 2),
                                                  'inside_area': round(entry[3], 2)}
                        for engine, entry in shares.items()},
            'wire_classes': {kind: round(wire, 1) for kind, wire in sums.items()},
            'total_wire': round(sum(design.lengths.values()), 1) if design.lengths else None,
        }
        with open(args.json, 'w') as handle:
            json.dump(figures, handle, indent=1)
        print('placement_by_unit: wrote %s' % args.json)
    return 0


if __name__ == '__main__':
    sys.exit(main())
