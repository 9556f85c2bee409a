#!/usr/bin/env python3
# Summary and checks of a metal change

import argparse
import collections
import json
import os
import sys


def say(text):
    print(f"eco_summary: {text}", flush=True)


class SummaryError(Exception):
    pass


def read_number(path):
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    with open(path) as stream:
        text = stream.read().strip()
    try:
        return int(text)
    except ValueError:
        raise SummaryError(f"{path} holds no count: {text[:40]!r}") from None


def count_markers(path):
    if not os.path.isfile(path):
        raise SummaryError(f"missing rule report {path}")
    with open(path) as stream:
        return sum(1 for line in stream if line.startswith("violation type:"))


# Count the via cells placed in the top cell of a GDS
def gds_vias(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise SummaryError(f"KLayout's Python module is missing: {error}") from None
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            counts[name[4:]] += instance.size() if instance.is_regular_array() else 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Summarize and check a metal change")
    parser.add_argument("--work", required=True, help="working folder of the change")
    parser.add_argument("--release-gds", required=True, help="GDS of the release")
    parser.add_argument("--gds", required=True, help="GDS of the change")
    parser.add_argument("--unloaded", required=True, help="list of the cells left without a load")
    arguments = parser.parse_args()
    try:
        failures = run(arguments)
    except KeyError as error:
        say(f"error: figures.json has no {error}")
        print(f"METAL ECO FAIL: figures.json has no {error}")
        sys.exit(1)
    except (SummaryError, OSError, ValueError) as error:
        say(f"error: {error}")
        print(f"METAL ECO FAIL: {error}")
        sys.exit(1)
    if failures:
        print(f"METAL ECO FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print("METAL ECO PASS: changed nets routed clean, all other wiring as released, GDS vias complete")


def run(arguments):
    work = arguments.work
    failures = []
    with open(os.path.join(work, "figures.json")) as stream:
        figures = json.load(stream)
    with open(os.path.join(work, "changed_nets.txt")) as stream:
        changed = [line.strip() for line in stream if line.strip()]

    # Wire of the changed nets
    say(f"nets changed: {len(changed)}")
    say(f"  {'net':46s} {'before um':>10s} {'after um':>10s}")
    for name in changed:
        before, after = figures["net_wire_um"][name]
        say(f"  {name:46s} {before:10.3f} {after:10.3f}")
    layers = sorted(set(figures["wire_before_um"]) | set(figures["wire_after_um"]), key=lambda layer: (len(layer), layer))
    say(f"{'layer':8s} {'before um':>10s} {'after um':>10s}")
    for layer in layers:
        say(f"{layer:8s} {figures['wire_before_um'].get(layer, 0.0):10.3f} {figures['wire_after_um'].get(layer, 0.0):10.3f}")
    say(f"other nets compared {figures['other_nets_compared']}, differing {figures['other_nets_differ']}")
    say(f"cells added {figures['cells_added']}, removed {figures['cells_removed']}, "
        f"moved {figures['cells_moved']}, resized {figures['cells_resized']}")
    if figures["other_nets_differ"]:
        failures.append(f"{figures['other_nets_differ']} other nets differ")

    # Violations of the router, of the rule check and of the antenna check
    routed = read_number(os.path.join(work, "route_violations.txt"))
    final = count_markers(os.path.join(work, "final_drc.rpt"))
    release = count_markers(os.path.join(work, "release_drc.rpt"))
    antennas = read_number(os.path.join(work, "antenna_violations.txt"))
    spacing = read_number(os.path.join(work, "rule_spacing_violations.txt"))
    say(f"router violations {routed}")
    say(f"rule check of the whole layout: {final} violations, {release} in the release")
    say(f"antenna violations on the changed nets {antennas}")
    say(f"non-default spacing violations of the changed nets {spacing}")
    if routed:
        failures.append(f"{routed} router violations")
    if final > release:
        failures.append(f"{final - release} more rule violations than in the release")
    if antennas:
        failures.append(f"{antennas} antenna violations")
    if spacing:
        failures.append(f"{spacing} non-default spacing violations")

    # Vias of the GDS against the release and the changed wiring
    say(f"reading {arguments.release_gds}")
    old = gds_vias(arguments.release_gds)
    say(f"reading {arguments.gds}")
    new = gds_vias(arguments.gds)
    if not old:
        raise SummaryError(f"{arguments.release_gds} places no via cells")
    say(f"{'via':36s} {'release':>9s} {'change':>9s} {'expected':>9s}")
    for name in sorted(set(old) | set(new)):
        expected = old[name] - figures["vias_before"].get(name, 0) + figures["vias_after"].get(name, 0)
        say(f"{name:36s} {old[name]:9d} {new[name]:9d} {expected:9d}")
        if new[name] != expected:
            failures.append(f"GDS has {new[name]} {name} vias, {expected} expected")

    # Cells left without a load, and the times
    with open(arguments.unloaded) as stream:
        unloaded = [line.strip() for line in stream if line.strip()]
    say(f"cells left without a load: {len(unloaded)} in {arguments.unloaded}")
    for name in unloaded:
        say(f"  {name}")
    say("times")
    with open(os.path.join(work, "times.txt")) as stream:
        for line in stream:
            step, _, seconds = line.rstrip().rpartition(" ")
            say(f"  {step:32s} {float(seconds):8.1f} s")
    return failures


if __name__ == "__main__":
    main()
