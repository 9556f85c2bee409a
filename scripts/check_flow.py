#!/usr/bin/env python3
# Flow results against the open items

import argparse
import re
import sys


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def last_number(pattern, text, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise SystemExit(f"check_flow: FAIL, no line for {what}")
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="timing report of the routed stage")
    parser.add_argument("--route-log", required=True, help="log of detailed routing")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    # Read the figures of the routed stage
    report = open(args.report).read()
    route_log = open(args.route_log).read()
    figures = {
        "flow_setup": last_number(r"^wns max (\S+)", report, "setup slack"),
        "flow_hold": last_number(r"^worst slack min (\S+)", report, "hold slack"),
        "flow_drc": last_number(r"Number of violations = (\d+)", route_log, "router violations"),
    }
    misses = {
        "flow_setup": figures["flow_setup"] < 0,
        "flow_hold": figures["flow_hold"] < 0,
        "flow_drc": figures["flow_drc"] > 0,
    }

    # Hold each figure to the pending list
    pending = read_pending(args.pending)
    failures = 0
    for key, figure in figures.items():
        listed = key in pending
        if misses[key] and not listed:
            print(f"check_flow: {key} = {figure:g} misses its target and signoff/pending lists no row")
            failures += 1
        elif listed and not misses[key]:
            print(f"check_flow: {key} = {figure:g} is met, so its row in signoff/pending must go")
            failures += 1
        elif listed:
            print(f"check_flow: {key} = {figure:g}, listed: {pending[key]}")
        else:
            print(f"check_flow: {key} = {figure:g}, met")

    print(f"check_flow: {len(figures) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
