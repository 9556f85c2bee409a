#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

import spare_report

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
OUTPUTS = ("Y", "GCLK", "H", "L")


def read_netlist(path):
    """Return each cell's type and pins, and the loads of every net."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    loads = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell_type, name, body = match.groups()
        if cell_type in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))
            if pin in OUTPUTS:
                drivers[net] = name
    return cells, loads, drivers


def source_port(net, cells, drivers):
    """Follow a net back through buffers and inverters to the port that drives it."""
    while net in drivers:
        cell_type, pins = cells[drivers[net]]
        if not (BUFFER.match(cell_type) or INVERTER.match(cell_type)):
            return None
        net = pins["A"]
    return net


def ungated_in_shift(chain_flops, cells, drivers):
    """Count the flops whose clock passes a clock gate that scan_en does not open."""
    memo = {}

    def blocked(net):
        path = []
        result = False
        while net in drivers and net not in memo:
            path.append(net)
            cell_type, pins = cells[drivers[net]]
            if CLOCK_GATE.match(cell_type):
                if source_port(pins["SE"], cells, drivers) != "scan_en":
                    result = True
                    break
                net = pins["CLK"]
            elif BUFFER.match(cell_type) or INVERTER.match(cell_type):
                net = pins["A"]
            else:
                break
        else:
            result = memo.get(net, False)
        for step in path:
            memo[step] = result
        return result

    return sum(1 for flop in chain_flops if blocked(cells[flop][1]["CLK"]))


def next_stops(net, cells, loads):
    """Follow a net through buffers and inverters to scan inputs and outputs."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = SCAN_OUT.match(current)
        if port:
            stops.append(("port", int(port.group(1)), parity))
        for name, pin in loads.get(current, []):
            cell_type, pins = cells[name]
            if pin == "SI" and SCAN_FLOP.match(cell_type):
                stops.append(("flop", name, parity))
            elif pin == "A" and BUFFER.match(cell_type):
                pending.append((pins["Y"], parity))
            elif pin == "A" and INVERTER.match(cell_type):
                pending.append((pins["Y"], parity ^ 1))
    return stops


def trace(chain, cells, loads):
    """Walk one chain from its input port to its output port."""
    net = f"scan_in[{chain}]"
    parity = 0
    flops = []
    visited = set()
    while True:
        stops = next_stops(net, cells, loads)
        if len(stops) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            raise ValueError(f"chain {chain}: {len(stops)} next stops after {where}")
        kind, target, step = stops[0]
        parity ^= step
        if kind == "port":
            if target != chain:
                raise ValueError(f"chain {chain}: ends at scan_out[{target}]")
            return flops, parity
        if target in visited:
            raise ValueError(f"chain {chain}: loops back to {target}")
        visited.add(target)
        flops.append(target)
        parity ^= 1
        net = cells[target][1].get("QN")
        if net is None:
            raise ValueError(f"chain {chain}: {target} has no QN net")


def check_spares(spares, cells, drivers):
    """Problems of the listed spare flops, which stay off the chains with their inputs tied."""
    if spares is None:
        unlisted = sorted(name for name in cells if name.startswith(spare_report.SPARE_PREFIX))
        return [f"{len(unlisted)} spare_* cells such as {unlisted[0]}, and no spare list"] if unlisted else []
    ties = {}
    for name, spare in spares.items():
        if spare.kind in spare_report.TIE_OUTPUTS:
            ties[f"spare_{spare.cluster}_{spare_report.TIE_OUTPUTS[spare.kind][1]}"] = name
    problems = []
    for name, spare in sorted(spares.items()):
        if spare.kind != "flop":
            continue
        if name not in cells:
            problems.append(f"listed spare flop {name} is not in the netlist")
            continue
        cell_type, pins = cells[name]
        if not SCAN_FLOP.match(cell_type):
            problems.append(f"listed spare flop {name} is a {cell_type}")
        for pin in ("SI", "SE", "D"):
            net = pins.get(pin)
            if net not in spare_report.tie_nets(spare.cluster) or drivers.get(net) != ties.get(net):
                problems.append(f"{name}/{pin} on {net or 'no net'} driven by {drivers.get(net)},"
                                f" not a tie of cluster {spare.cluster}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--spares", required=True, help="spare cell list, or none for a netlist without spares")
    args = parser.parse_args()

    try:
        spares = spare_report.load_spares(args.spares)
    except spare_report.SpareError as error:
        with open(args.report, "w") as report:
            report.write(f"Scan chains of {args.netlist}\n\nNo chain traced: {error}\n")
        print(f"scan chains: {error}")
        print("scan chains: FAIL")
        return 1
    spare_flops = {name for name, spare in (spares or {}).items() if spare.kind == "flop"}
    print(f"scan chains: reading {args.netlist}")
    cells, loads, drivers = read_netlist(args.netlist)
    scan_flops = sum(1 for name, (cell_type, _) in cells.items()
                     if SCAN_FLOP.match(cell_type) and name not in spare_flops)
    print(f"scan chains: {len(cells)} cells, {scan_flops} scan flops"
          + (f" and {len(spare_flops)} listed spare flops" if spares is not None else ""))

    rows = []
    on_chains = set()
    failed = False
    for chain in range(args.chains):
        try:
            flops, parity = trace(chain, cells, loads)
        except ValueError as error:
            print(f"scan chains: {error}")
            failed = True
            continue
        on_chains.update(flops)
        gated = ungated_in_shift(flops, cells, drivers)
        rows.append((chain, len(flops), parity, gated, flops[0], flops[-1]))
        print(f"scan chains: chain {chain}, {len(flops)} flops, inverted {parity}, {gated} behind gates shut in shift")

    stitched = sum(row[1] for row in rows)
    chained_spares = sorted(on_chains & spare_flops)
    for name in chained_spares[:5]:
        print(f"scan chains: listed spare flop {name} is on a chain")
    if chained_spares:
        failed = True
    if not failed and stitched != scan_flops:
        print(f"scan chains: {stitched} flops on chains, {scan_flops} in the netlist")
        missing = [name for name, (cell_type, _) in cells.items()
                   if SCAN_FLOP.match(cell_type) and name not in on_chains and name not in spare_flops]
        for name in missing[:5]:
            print(f"scan chains: {name.lstrip(chr(92))} is on no chain")
        failed = True

    # Check the spare flops
    problems = check_spares(spares, cells, drivers)
    for problem in problems[:10]:
        print(f"scan chains: {problem}")
    if problems:
        failed = True
    elif spares is not None:
        print(f"scan chains: {len(spare_flops)} listed spare flops off the chains,"
              " SI, SE and D on ties of their cluster")

    # Write the report and the bench's plusargs
    with open(args.report, "w") as report:
        report.write(f"Scan chains of {args.netlist}\n\n")
        report.write(f"{'chain':>5}  {'flops':>6}  {'inverted':>8}  {'gated':>6}  first and last flop\n")
        for chain, length, parity, gated, first, last in rows:
            report.write(f"{chain:>5}  {length:>6}  {parity:>8}  {gated:>6}  {first.lstrip(chr(92))} ... {last.lstrip(chr(92))}\n")
        report.write(f"\n{stitched} flops on {len(rows)} chains, {scan_flops} scan flops in the netlist\n")
        if spares is not None:
            report.write(f"{len(spare_flops)} listed spare flops left off the chains, {len(problems)} problems with"
                         " them\n")
        report.write("Gated counts the flops whose clock passes a clock gate with a test enable\n")
        report.write("that scan_en does not drive, so that they need not shift.\n")
    with open(args.plusargs, "w") as plusargs:
        for chain, length, parity, _, _, _ in rows:
            plusargs.write(f"+length{chain}={length} +inverted{chain}={parity}\n")

    if failed:
        print("scan chains: FAIL")
        return 1
    print(f"scan chains: {stitched} flops on {len(rows)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
