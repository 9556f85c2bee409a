#!/usr/bin/env python3
# Hand-off timing check

import argparse
import os
import re
import sys

import spare_report

CLOCKS = ("core_clk", "apb_pclk")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SIDES = ("max", "min")

# Paths between registers see no port delay, so the check's session must time
# them as the views session did. The two read the same wires and libraries in
# the same timer, one from the netlist and one from the database, and differ by
# rounding alone. A lost derate or uncertainty, or a library or wire file of
# another corner or layout, moves them by far more.
INTERNAL_TOLERANCE = 1.0

# Every port path must move from the views session's reference register to the
# plain numbers by the amount that the means and that register's arrivals
# give. A number taken from the wrong corner, with the wrong sign or from the
# wrong budget moves its ports by 50 ps or more.
PORT_TOLERANCE = 1.0


def say(text):
    print(f"check_handoff_timing: {text}", flush=True)


def number(text):
    return None if text == "none" else float(text)


# Read the mean clock arrivals of one corner
def read_arrivals(path):
    arrivals = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split("#", 1)[0].split()
            if fields:
                arrivals[fields[0]] = float(fields[1])
    return arrivals


# Read the figures of a views session or of a check session
def read_figures(path):
    figures = {"session": {}, "internal": {}, "reference": {}, "ports": {}, "open": set()}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind in ("session", "internal"):
                figures[kind][fields[1]] = number(fields[2])
            elif kind == "reference":
                figures["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "port":
                direction, side, name, group, slack = fields[1:6]
                figures["ports"].setdefault((direction, side, name), {})[group] = float(slack)
            elif kind == "open":
                # check_setup names a kind in the singular for one item and in
                # the plural for more, so compare the kinds in the plural
                figures["open"].add((re.sub(r"(endpoint|port|pin|clock|net)(?=_|$)", r"\1s", fields[1]), fields[2]))
            else:
                raise ValueError(f"{path}: unknown line: {line.strip()}")
    return figures


# Find the errors and warnings in a check session's log
# Lines from check_setup count as open items instead.
def read_log(path):
    problems = []
    finished = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("time_handoff: wrote") and "figures" in line:
                finished = True
            elif re.match(r"\[WARNING STA-9736\].*set_input_delay: a delay with no -clock", line):
                # apb_presetn's maximum has no clock in the source constraints
                # too, where the views sessions give the same warning: its
                # setup is bounded by a set_max_delay from the port alone
                continue
            elif re.match(r"\[(WARNING|ERROR)|Error|Warning(?!: There)", line):
                problems.append(line.strip())
    if not finished:
        problems.append("the session ended before it wrote its figures")
    return problems


# Shift of a port path from the reference register to the plain numbers
# The router takes the reference's late arrival for an input's setup and its
# early one for the hold, as a launch clock, and the early arrival for an
# output's setup and the late one for its hold, as a capture clock. The plain
# numbers of a corner's file all count from that corner's mean.
def port_shift(direction, side, late, early, mean):
    if direction == "input":
        return late - mean if side == "max" else mean - early
    return mean - early if side == "max" else late - mean


def shown(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off timing with the views sessions")
    parser.add_argument("--work", default="build/views/work")
    parser.add_argument("--spares", required=True, help="spare cell list (spare_cells.csv), or none")
    args = parser.parse_args()
    failures = []

    # Name the spare flops' clock pins
    # A spare flop's clock gate has its enables tied low, so the timer sees a
    # constant at the flop and lists its clock pin as unclocked in every mode.
    # That is intended until a change opens the gate, so exactly these pins
    # may stand open.
    try:
        spares = spare_report.load_spares(args.spares)
    except (OSError, ValueError, spare_report.SpareError) as error:
        say(f"error: {error}")
        print("HANDOFF TIMING FAIL")
        sys.exit(1)
    spare_clocks = {("unclocked_register/latch_pins", f"{spare.cell}/CLK")
                    for spare in (spares or {}).values() if spare.kind == "flop"}

    # Read the sessions' numbers and figures
    try:
        means = {corner: read_arrivals(os.path.join(args.work, f"{corner}.arrival")) for corner in CORNERS}
        views = {corner: read_figures(os.path.join(args.work, f"{corner}.figures")) for corner in CORNERS}
        checks = {}
        for mode in MODES:
            for corner in CORNERS:
                stem = os.path.join(args.work, f"check_{mode}_{corner}")
                for problem in read_log(stem + ".log"):
                    failures.append(f"{mode} {corner}: {problem}")
                checks[mode, corner] = read_figures(stem + ".figures")
    except (OSError, ValueError, IndexError) as error:
        say(str(error))
        print("HANDOFF TIMING FAIL")
        sys.exit(1)

    # Print the worst slack of each mode and corner
    say("worst slack in ps, the hand-off files in a fresh session against the views session")
    for mode in MODES:
        for corner in CORNERS:
            check = checks[mode, corner]
            for side, check_name in zip(SIDES, ("setup", "hold")):
                inputs = [min(groups.values()) for key, groups in check["ports"].items() if key[:2] == ("input", side)]
                outputs = [min(groups.values()) for key, groups in check["ports"].items() if key[:2] == ("output", side)]
                line = (f"{mode:5} {corner} {check_name:5} {shown(check['session'].get(side)):>8} all, "
                        f"{shown(check['internal'].get(side)):>8} between registers, "
                        f"{shown(min(inputs, default=None)):>8} from inputs, {shown(min(outputs, default=None)):>8} to outputs")
                if mode == "func":
                    view = views[corner]
                    line += (f"; views {shown(view['session'].get(side))} all,"
                             f" {shown(view['internal'].get(side))} between registers")
                say(line)

    # Compare the paths between registers with the views session's
    for corner in CORNERS:
        for side in SIDES:
            ours = checks["func", corner]["internal"].get(side)
            theirs = views[corner]["internal"].get(side)
            if ours is None or theirs is None:
                failures.append(f"func {corner}: no worst {side} path between registers")
            elif abs(ours - theirs) > INTERNAL_TOLERANCE:
                failures.append(f"func {corner}: worst {side} slack between registers {ours:.3f}, "
                                f"the views session's {theirs:.3f}, more than {INTERNAL_TOLERANCE} ps apart")

    # Compare every port path with the views session's after the known shift
    for corner in CORNERS:
        view = views[corner]
        ours = checks["func", corner]["ports"]
        classes = {}
        misses = []
        for (direction, side, name), groups in sorted(view["ports"].items()):
            clocks = [group for group in groups if group in CLOCKS]
            if len(clocks) != 1:
                continue
            clock = clocks[0]
            _, late, early = view["reference"][clock]
            shift = port_shift(direction, side, late, early, means[corner][clock])
            if (direction, side, name) not in ours or clock not in ours[direction, side, name]:
                misses.append(f"{direction} {name} has no {side} path on {clock} in the check")
                continue
            residual = ours[direction, side, name][clock] - groups[clock] - shift
            classes.setdefault((direction, side, clock, shift), []).append((residual, name))
        for direction, side, name in sorted(set(ours) - set(view["ports"])):
            misses.append(f"{direction} {name} has a {side} path in the check only")
        if not classes:
            failures.append(f"func {corner}: the views session timed no port")
        for (direction, side, clock, shift), residuals in sorted(classes.items()):
            widest, name = max(residuals, key=lambda entry: abs(entry[0]))
            say(f"func {corner}: {len(residuals):3} {direction} {side} paths on {clock}, "
                f"shift {shift:+.1f} expected, widest miss {widest:+.3f} at {name}")
            for residual, name in residuals:
                if abs(residual) > PORT_TOLERANCE:
                    misses.append(f"{direction} {name} {side} is {residual:+.1f} ps off the views session's path "
                                  "after the shift")
        failures += [f"func {corner}: {miss}" for miss in misses[:10]]
        if len(misses) > 10:
            failures.append(f"func {corner}: {len(misses) - 10} more port paths off")

    # Check that nothing is left open beyond what the views session leaves
    # The views sessions time the functional mode only, so the shift mode must
    # leave nothing open but the spare flops' clocks.
    for mode in MODES:
        for corner in CORNERS:
            allowed = (views[corner]["open"] if mode == "func" else set()) | spare_clocks
            extra = sorted(checks[mode, corner]["open"] - allowed)
            spare_open = len(checks[mode, corner]["open"] & spare_clocks)
            say(f"{mode} {corner}: {len(checks[mode, corner]['open'])} open items, {spare_open} of them spare flop"
                f" clocks, {len(extra)} beyond the views session's")
            for kind, item in extra[:10]:
                failures.append(f"{mode} {corner}: {kind.replace('_', ' ')}: {item}")
            if len(extra) > 10:
                failures.append(f"{mode} {corner}: {len(extra) - 10} more open items")

    # Judge
    for failure in failures:
        say(failure)
    if failures:
        print("HANDOFF TIMING FAIL")
        sys.exit(1)
    print("HANDOFF TIMING PASS")


if __name__ == "__main__":
    main()
