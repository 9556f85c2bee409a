#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import fnmatch
import os
import re
import sys

import spare_report

LEF_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
LEFS = ['asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
        'fakeram_256x128.lef', 'fakeram_256x64.lef', 'fakeram7_256x34.lef']
WEST_MACROS = ('fakeram_256x128', 'fakeram_256x64')
EAST_MACROS = ('fakeram7_256x34',)
NORTH_PORTS = ('cand_*', 'hit_*')
SOUTH_PORTS = ('trk_*',)
SCAN_EN_FANOUT = 64
BUFFER_PREFIXES = ('BUF', 'HB', 'INV', 'CKINV')
EDGE_TOLERANCE = 1.0


class Checker:
    def __init__(self):
        self.misses = 0

    def verdict(self, name, ok, detail):
        print('%-5s %-28s %s' % ('ok' if ok else 'MISS', name, detail))
        if not ok:
            self.misses += 1


def read_config(path):
    """Read the plain NAME = VALUE settings of a make file."""
    settings = {}
    text = open(path).read().replace('\\\n', ' ')
    for line in text.splitlines():
        match = re.match(r'^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*:?=\s*(.*)$', line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs():
    """Read each master's size, class and pin directions."""
    masters = {}
    for name in LEFS:
        text = open(os.path.join(LEF_DIR, name)).read()
        for match in re.finditer(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M):
            body = match.group(2)
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            kind = re.search(r'CLASS (\w+)', body).group(1)
            pins = {}
            for pin in re.finditer(r'PIN (\S+)\s*\n(.*?)END \1', body, re.S):
                direction = re.search(r'DIRECTION (\w+)', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else 'INOUT'
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind, pins)
    return masters


def statements(text):
    """Split a DEF section into its ';'-terminated statements."""
    for statement in re.split(r';\s*\n', text):
        statement = statement.strip()
        if statement.startswith('-'):
            yield statement


def read_def(path):
    """Read the outline, components, pins and nets of a DEF."""
    text = open(path).read()
    design = {'units': int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))}
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    design['die'] = [int(value) / design['units'] for value in die.groups()]

    def section(name):
        match = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (name, name), text, re.S | re.M)
        return match.group(1) if match else ''

    components = {}
    for statement in statements(section('COMPONENTS')):
        tokens = statement.split()
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
        location = None
        if place:
            location = (int(place.group(2)) / design['units'], int(place.group(3)) / design['units'], place.group(4))
        components[tokens[1]] = (tokens[2], location)
    design['components'] = components

    pins = {}
    directions = {}
    for statement in statements(section('PINS')):
        tokens = statement.split()
        layer = re.search(r'\+ LAYER (\w+)', statement)
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)', statement)
        net = re.search(r'\+ NET (\S+)', statement)
        direction = re.search(r'\+ DIRECTION (\w+)', statement)
        location = None
        if place:
            location = (int(place.group(2)) / design['units'], int(place.group(3)) / design['units'])
        pins[tokens[1]] = (net.group(1) if net else None, layer.group(1) if layer else None, location)
        directions[tokens[1]] = direction.group(1) if direction else 'INOUT'
    design['pins'] = pins
    design['directions'] = directions

    nets = {}
    layers = {}
    for statement in statements(section('NETS')):
        name = statement.split()[1]
        head = statement.split('+')[0]
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', head)
        layers[name] = set(re.findall(r'(?:ROUTED|NEW) (\w+)', statement))
    design['nets'] = nets
    design['net_layers'] = layers
    return design


# The outline fixed at RTL freeze, where the floorplan met the starting
# utilization of 62%. A netlist with fewer cells keeps it, at a lower figure.
FROZEN_DIE = (332.046, 277.02)
FROZEN_UTILIZATION = 62.6


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(checker, config, floorplan, masters):
    print('check_layout: outline and utilization')
    die = [float(value) for value in config['DIE_AREA'].split()]
    core = [float(value) for value in config['CORE_AREA'].split()]
    checker.verdict('die matches config', all(abs(a - b) < 0.01 for a, b in zip(die, floorplan['die'])),
                    'DEF %s, config %s' % (floorplan['die'], die))
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    target = float(config['TARGET_ASPECT'])
    checker.verdict('aspect', width > height and abs(aspect - target) < 0.02,
                    'width %.2f by height %.2f um, %.3f:1 against %.1f:1' % (width, height, aspect, target))
    area = 0.0
    for master, location in floorplan['components'].values():
        size = masters[master]
        if master.startswith('TAPCELL'):
            continue
        area += size[0] * size[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    placed_width = floorplan['die'][2] - floorplan['die'][0]
    placed_height = floorplan['die'][3] - floorplan['die'][1]
    frozen = abs(placed_width - FROZEN_DIE[0]) < 0.001 and abs(placed_height - FROZEN_DIE[1]) < 0.001
    checker.verdict('outline frozen', frozen, 'die %.3f by %.3f um against the frozen %.3f by %.3f um' % (
        placed_width, placed_height, *FROZEN_DIE))
    print('check_layout: utilization at floorplan %.1f%% of %.0f um2, %.1f%% at the RTL freeze' % (
        utilization, core_area, FROZEN_UTILIZATION))


def check_macros(checker, config, design, masters):
    print('check_layout: macro columns and keep-outs')
    halo_x = float(config['MACRO_ROWS_HALO_X'])
    halo_y = float(config['MACRO_ROWS_HALO_Y'])
    boxes = []
    columns = {}
    wrong = []
    for name, (master, location) in design['components'].items():
        if masters[master][2] != 'BLOCK':
            continue
        x, y, orientation = location
        width, height = masters[master][:2]
        if orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes.append((name, (x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y)))
        wanted = 'FN' if master in WEST_MACROS else 'N' if master in EAST_MACROS else None
        if orientation != wanted:
            wrong.append('%s %s' % (name, orientation))
        engine = int(re.search(r'engine\D*(\d+)', name).group(1))
        side = 'west' if master in WEST_MACROS else 'east'
        columns.setdefault(engine, {}).setdefault(side, []).append((x, x + width))
    checker.verdict('macro count', len(boxes) == 42, '%d macros' % len(boxes))
    checker.verdict('macro orientations', not wrong,
                    'stores MY (FN), hit banks R0 (N)' + ('; wrong: ' + ', '.join(wrong[:4]) if wrong else ''))

    # Check the columns run west to east in engine order
    order = []
    for engine in sorted(columns):
        west = columns[engine].get('west', [])
        east = columns[engine].get('east', [])
        ok = west and east and len(set(west)) == 1 and len(set(east)) == 1 and west[0][1] < east[0][0]
        order.append((engine, west[0][0] if ok else None))
        checker.verdict('column of engine %d' % engine, bool(ok),
                        'stores at x %.2f, hit banks at x %.2f' % (west[0][0], east[0][0]) if ok else 'stacks broken')
    lefts = [x for engine, x in order if x is not None]
    checker.verdict('engine 0 to the west', lefts == sorted(lefts), 'columns in engine order')

    # Check no standard cell sits in a halo
    intruders = []
    buckets = {}
    for name, box in boxes:
        for column in range(int(box[0] // 10), int(box[2] // 10) + 1):
            buckets.setdefault(column, []).append((name, box))
    for name, (master, location) in design['components'].items():
        size = masters[master]
        if size[2] != 'CORE' or location is None:
            continue
        cell = (location[0], location[1], location[0] + size[0], location[1] + size[1])
        for macro, box in buckets.get(int(location[0] // 10), []):
            if overlaps(cell, box):
                intruders.append('%s in %s' % (name, macro))
    checker.verdict('macro keep-outs', not intruders,
                    '%d cells inside halos of %.1f by %.1f um' % (len(intruders), halo_x, halo_y)
                    + ('; first: ' + intruders[0] if intruders else ''))


def check_pins(checker, design):
    print('check_layout: pin sides')
    left, bottom, right, top = design['die']
    misplaced = []
    for name, (net, layer, location) in design['pins'].items():
        if net in ('VDD', 'VSS') or name in ('VDD', 'VSS') or name.startswith(('VDD', 'VSS')):
            continue
        if location is None:
            misplaced.append('%s unplaced' % name)
            continue
        base = name.split('[')[0]
        if any(fnmatch.fnmatch(base, pattern) for pattern in NORTH_PORTS):
            side, ok = 'north', abs(location[1] - top) < EDGE_TOLERANCE
        elif any(fnmatch.fnmatch(base, pattern) for pattern in SOUTH_PORTS):
            side, ok = 'south', abs(location[1] - bottom) < EDGE_TOLERANCE
        else:
            side, ok = 'west', abs(location[0] - left) < EDGE_TOLERANCE
        if not ok:
            misplaced.append('%s not %s' % (name, side))
    checker.verdict('pin sides', not misplaced,
                    '%d signal pins' % len(design['pins']) + ('; ' + ', '.join(misplaced[:4]) if misplaced else ''))
    clock = design['pins'].get('core_clk')
    middle = (bottom + top) / 2
    ok = clock and clock[2] and abs(clock[2][0] - left) < EDGE_TOLERANCE and abs(clock[2][1] - middle) < 0.1 * (top - bottom)
    checker.verdict('core_clk mid-west', bool(ok), 'at %s, middle %.1f' % (clock[2] if clock else None, middle))


class Netlist:
    """Connectivity of a DEF with pin directions from the LEFs."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, terminals in design['nets'].items():
            for component, pin in terminals:
                if component == 'PIN':
                    if design['directions'].get(pin) == 'INPUT':
                        self.driver[net] = ('PIN', pin)
                    else:
                        self.loads.setdefault(net, []).append(('PIN', pin))
                    continue
                self.pin_net[(component, pin)] = net
                master = design['components'][component][0]
                direction = masters[master][3].get(pin, 'INOUT')
                if direction == 'OUTPUT':
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.design['components'][component][0]

    def port_net(self, port):
        return self.design['pins'][port][0]

    def next_stops(self, net, seen=None):
        """Scan inputs and ports reached from a net through buffers."""
        stops = []
        seen = seen or set()
        for component, pin in self.loads.get(net, []):
            if component == 'PIN':
                if pin.startswith('scan_out'):
                    stops.append(('PIN', pin))
            elif pin == 'SI':
                stops.append((component, pin))
            elif self.master(component).startswith(BUFFER_PREFIXES) and component not in seen:
                seen.add(component)
                output = self.pin_net.get((component, 'Y'))
                if output:
                    stops += self.next_stops(output, seen)
        return stops

    def clock_root(self, component):
        net = self.pin_net.get((component, 'CLK'))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == 'PIN':
                return driver[1]
            master = self.master(driver[0])
            pin = 'CLK' if master.startswith('ICG') else 'A'
            net = self.pin_net.get((driver[0], pin))
        return None


def check_scan(checker, config, design, masters, spares):
    print('check_layout: scan chains')
    netlist = Netlist(design, masters)
    chains = int(config['SCAN_CHAINS'])
    apb_chain = int(config['SCAN_APB_CHAIN'])
    excluded = config['SCAN_EXCLUDE'].split()
    scan_flops = {name for name, (master, _) in design['components'].items() if master.startswith('SDF')}
    spare_flops = {name for name, spare in (spares or {}).items() if spare.kind == 'flop'}
    stitched = set()
    for chain in range(chains):
        port = 'scan_in[%d]' % chain
        if port not in design['pins'] or not netlist.port_net(port):
            checker.verdict('chain %d' % chain, False, '%s missing or unconnected' % port)
            continue
        net = netlist.port_net(port)
        flops = []
        end = None
        problem = None
        while True:
            stops = netlist.next_stops(net)
            if len(stops) != 1:
                problem = '%d next stops after %d flops' % (len(stops), len(flops))
                break
            component, pin = stops[0]
            if component == 'PIN':
                end = pin
                break
            if component in stitched or component in flops:
                problem = 'loops at %s' % component
                break
            flops.append(component)
            net = netlist.pin_net.get((component, 'QN'))
        stitched.update(flops)
        clocks = {netlist.clock_root(flop) for flop in flops}
        wanted = 'apb_pclk' if chain == apb_chain else 'core_clk'
        last = flops[-1].replace('\\', '') if flops else ''
        ends_on_sync = any(fnmatch.fnmatch(last, pattern) for pattern in excluded)
        ok = problem is None and end == 'scan_out[%d]' % chain and clocks == {wanted} and not ends_on_sync
        checker.verdict('chain %d' % chain, ok, '%s -> %d flops on %s -> %s%s' % (
            port, len(flops), '/'.join(sorted(str(clock) for clock in clocks)), end, ' (%s)' % problem if problem else ''))
    detail = '%d of %d scan flops on chains' % (len(stitched & scan_flops), len(scan_flops))
    if spares is not None:
        chained = sorted(stitched & spare_flops)
        detail += ', %d listed spare flops left off' % len(spare_flops & (scan_flops - stitched))
        if chained:
            detail += '; spare %s on a chain' % chained[0]
    checker.verdict('every scan flop stitched', stitched == scan_flops - spare_flops, detail)
    if spares is not None or any(name.startswith(spare_report.SPARE_PREFIX) for name in design['components']):
        check_spare_flops(checker, design, netlist, spares, spare_flops)

    # Check plain flops are only the synchronizers left out
    plain = [name for name, (master, _) in design['components'].items() if master.startswith('DFF')]
    stray = [name for name in plain if not any(fnmatch.fnmatch(name.replace('\\', ''), pattern) for pattern in excluded)]
    checker.verdict('flops left out', not stray, '%d plain flops, %d outside SCAN_EXCLUDE%s' % (
        len(plain), len(stray), '; first: ' + stray[0] if stray else ''))

    # Check scan_en is buffered
    net = netlist.port_net('scan_en')
    fanout = len(netlist.loads.get(net, []))
    checker.verdict('scan_en buffer tree', fanout <= SCAN_EN_FANOUT, 'port drives %d loads, at most %d' % (fanout, SCAN_EN_FANOUT))


def check_spare_flops(checker, design, netlist, spares, spare_flops):
    """Hold each listed spare flop's scan and data inputs on a tie of its own cluster."""
    if spares is None:
        count = sum(1 for name in design['components'] if name.startswith(spare_report.SPARE_PREFIX))
        checker.verdict('spare flops on ties', False, '%d spare_* cells and no spare list' % count)
        return
    ties = {}
    for name, spare in spares.items():
        if spare.kind in spare_report.TIE_OUTPUTS:
            pin, suffix = spare_report.TIE_OUTPUTS[spare.kind]
            ties['spare_%s_%s' % (spare.cluster, suffix)] = (name, pin)
    wrong = []
    bad_flops = set()
    for name in sorted(spare_flops):
        if name not in design['components']:
            wrong.append('%s missing' % name)
            bad_flops.add(name)
            continue
        for pin in ('SI', 'SE', 'D'):
            net = netlist.pin_net.get((name, pin))
            if net not in spare_report.tie_nets(spares[name].cluster) or netlist.driver.get(net) != ties.get(net):
                wrong.append('%s/%s on %s driven by %s' % (name, pin, net, netlist.driver.get(net)))
                bad_flops.add(name)
    checker.verdict('spare flops on ties', not wrong, '%d of %d listed spare flops with SI, SE and D on a tie of'
                    ' their cluster' % (len(spare_flops - bad_flops), len(spare_flops))
                    + ('; ' + ', '.join(wrong[:3]) if wrong else ''))


def check_output_region(checker, config, design, masters):
    print('check_layout: output registers')
    netlist = Netlist(design, masters)
    core = [float(value) for value in config['CORE_AREA'].split()]
    depth = float(config['OUTPUT_REGION_DEPTH'])
    pattern = config['OUTPUT_REGION_PORTS']
    outside = []
    farthest = (0.0, None)
    for port, (net, layer, location) in design['pins'].items():
        if not fnmatch.fnmatch(port, pattern) or design['directions'].get(port) != 'OUTPUT':
            continue

        # Walk back from the pin through buffers and inverters to the register
        driver = netlist.driver.get(net)
        for _ in range(32):
            if driver is None or netlist.master(driver[0]).startswith('SDF'):
                break
            inputs = [pin for pin, direction in masters[netlist.master(driver[0])][3].items() if direction == 'INPUT']
            driver = netlist.driver.get(netlist.pin_net.get((driver[0], inputs[0])))
        if driver is None:
            outside.append('%s has no register' % port)
            continue
        x, y, _ = design['components'][driver[0]][1]
        if y > core[1] + depth:
            outside.append('%s at y %.1f' % (driver[0].replace('\\', ''), y))
        distance = abs(x - location[0]) + abs(y - location[1])
        farthest = max(farthest, (distance, port))
    checker.verdict('output registers by pins', not outside,
                    'registers behind %s within %.2f um of the south edge, farthest %.1f um from its pin (%s)' % (
                        pattern, depth, farthest[0], farthest[1]) + ('; ' + ', '.join(outside[:3]) if outside else ''))


def check_layers(checker, config, design):
    print('check_layout: routing layers')
    checker.verdict('MAX_ROUTING_LAYER', config.get('MAX_ROUTING_LAYER') == 'M7', 'config gives %s' % config.get('MAX_ROUTING_LAYER'))
    high = sorted(net for net, layers in design['net_layers'].items() if layers & {'M8', 'M9'})
    high += sorted(name for name, (net, layer, _) in design['pins'].items() if layer in ('M8', 'M9') and net not in ('VDD', 'VSS'))
    checker.verdict('no signal on M8/M9', not high, '%d signal nets or pins there' % len(high) + ('; first: ' + high[0] if high else ''))


def main():
    parser = argparse.ArgumentParser(description='Hold a layout to the floorplan and scan targets.')
    parser.add_argument('--config', default='flow/config.mk')
    parser.add_argument('--floorplan', required=True, help='DEF of the floorplan stage, before taps')
    parser.add_argument('--placed', required=True, help='DEF after placement or later')
    parser.add_argument('--spares', required=True, help='spare cell list, or none for a layout without spares')
    args = parser.parse_args()

    checker = Checker()
    print('check_layout: reading %s, %s and %s' % (args.config, args.floorplan, args.placed))
    config = read_config(args.config)
    try:
        spares = spare_report.load_spares(args.spares)
    except spare_report.SpareError as error:
        checker.verdict('spare list', False, str(error))
        print('check_layout: %d misses' % checker.misses)
        return 1
    masters = read_lefs()
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check_outline(checker, config, floorplan, masters)
    check_macros(checker, config, placed, masters)
    check_pins(checker, placed)
    check_scan(checker, config, placed, masters, spares)
    check_output_region(checker, config, placed, masters)
    check_layers(checker, config, placed)
    print('check_layout: %d misses' % checker.misses)
    return 1 if checker.misses else 0


if __name__ == '__main__':
    sys.exit(main())
