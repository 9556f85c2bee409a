#!/usr/bin/env python3
# Splice of a metal change, compared with the release

import argparse
import collections
import json
import re
import sys
import time

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def say(text):
    print(f"eco_splice: {text}", flush=True)


class SpliceError(Exception):
    pass


# Read a DEF as its text before NETS, the nets in order, and the text after
def read_def(path):
    head, nets, tail = [], collections.OrderedDict(), []
    part = head
    name = None
    entry = []
    with open(path) as stream:
        for line in stream:
            if part is head:
                head.append(line)
                if line.startswith("NETS "):
                    part = nets
                continue
            if part is nets:
                if line.startswith("END NETS"):
                    if entry:
                        raise SpliceError(f"{path}: net {name} does not end before END NETS")
                    tail.append(line)
                    part = tail
                    continue
                if not entry:
                    if not line.startswith("    - "):
                        raise SpliceError(f"{path}: unexpected line in NETS: {line.strip()[:80]}")
                    name = line.split()[1]
                entry.append(line)
                if line.rstrip().endswith(";"):
                    if name in nets:
                        raise SpliceError(f"{path}: net {name} appears twice")
                    nets[name] = "".join(entry)
                    entry = []
                continue
            tail.append(line)
    if part is not tail:
        raise SpliceError(f"{path}: no complete NETS section")
    return head, nets, tail


# Cut a section of the text before NETS into entries, each from '-' to ';'
def section(head, keyword, path):
    entries = collections.OrderedDict()
    inside = False
    entry = []
    for line in head:
        if not inside:
            inside = line.startswith(keyword + " ")
            continue
        if line.startswith("END " + keyword):
            return entries
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(entry)
            entries[text.split()[1]] = text
            entry = []
    raise SpliceError(f"{path}: no complete {keyword} section")


def components(head, path):
    placed = {}
    for name, text in section(head, "COMPONENTS", path).items():
        match = COMPONENT.match(" ".join(text.split()))
        if not match:
            raise SpliceError(f"{path}: unread component {text.strip()[:80]}")
        place = PLACE.search(match.group(3))
        placed[name] = (match.group(2),) + (place.groups() if place else ("UNPLACED",))
    return placed


# Split a net's entry into its connections and its wiring statements
def split_entry(text):
    body = text.rstrip().rstrip(";")
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER)\s", body)
    if not match:
        return " ".join(body.split()), []
    connections = " ".join(body[:match.start()].split())
    wiring = body[match.start():].split()
    statements = []
    current = []
    index = 0
    while index < len(wiring):
        word = wiring[index]
        if word == "NEW" or (word == "+" and index + 1 < len(wiring) and wiring[index + 1] in ("ROUTED", "FIXED", "COVER")):
            if current:
                statements.append(current)
            current = []
            index += 2 if word == "+" else 1
            continue
        if word == "+" and not (index + 1 < len(wiring) and wiring[index + 1] == "SHAPE"):
            if current:
                statements.append(current)
            current = []
            connections += " " + " ".join(wiring[index:])
            break
        current.append(word)
        index += 1
    if current:
        statements.append(current)
    return connections, statements


# Turn wiring statements into a sorted list of shapes, paths cut into segments
def shapes_of(statements):
    shapes = []
    for words in statements:
        layer = words[0]
        text = " ".join(words[1:])
        rule = ""
        while text and not text.startswith("("):
            word, _, text = text.partition(" ")
            rule += word + " "
        front = text.split("RECT")[0]
        points = []
        last = None
        for x, y in POINT.findall(front):
            if last is not None:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
            last = (x, y)
            points.append((int(x), int(y)))
        if not points:
            raise SpliceError(f"unread wiring: {layer} {text[:80]}")
        rest = tuple(POINT.sub("", front).split())
        if "RECT" in text:
            numbers = tuple(int(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[1]))
            shapes.append(("rect", layer, rule, points[0], numbers))
        elif len(points) == 1:
            shapes.append(("via", layer, rule, points[0], rest))
        else:
            for first, second in zip(points, points[1:]):
                shapes.append(("wire", layer, rule, min(first, second), max(first, second)))
            if rest:
                shapes.append(("via", layer, rule, points[-1], rest))
    return sorted(shapes)


def measure(statements):
    lengths = collections.Counter()
    vias = collections.Counter()
    for shape in shapes_of(statements):
        if shape[0] == "wire":
            (x1, y1), (x2, y2) = shape[3], shape[4]
            lengths[shape[1]] += abs(x2 - x1) + abs(y2 - y1)
        elif shape[0] == "via":
            vias[shape[4][-1]] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description="Splice the rerouted nets into the patched DEF and compare with the release")
    parser.add_argument("--release", required=True, help="release DEF")
    parser.add_argument("--patched", required=True, help="DEF after the edits, the changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session, other nets held as special")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True, help="new final DEF")
    parser.add_argument("--report", required=True, help="comparison report")
    parser.add_argument("--figures", required=True, help="JSON of the figures for the summary")
    parser.add_argument("--metal-only", action="store_true", help="fail if any cell is added, removed or moved")
    parser.add_argument("--drop-rule", default="", help="routing rule of the route alone, taken off the new wiring")
    arguments = parser.parse_args()
    try:
        failures = run(arguments)
    except (SpliceError, OSError, ValueError) as error:
        say(f"error: {error}")
        print(f"ECO SPLICE FAIL: {error}")
        sys.exit(1)
    if failures:
        print(f"ECO SPLICE FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print("ECO SPLICE PASS: only the changed nets differ from the release")


def run(arguments):
    started = time.time()
    with open(arguments.changed) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    if not changed:
        raise SpliceError(f"{arguments.changed} lists no net")
    changed_set = set(changed)

    # Read the three layouts
    say(f"reading {arguments.release}")
    release_head, release, _ = read_def(arguments.release)
    say(f"reading {arguments.patched}")
    head, patched, tail = read_def(arguments.patched)
    say(f"reading {arguments.routed}")
    _, routed, _ = read_def(arguments.routed)
    say(f"{len(release)} nets in the release, {len(patched)} after the change ({time.time() - started:.1f} s)")

    # Splice the new wiring of the changed nets
    failures = []
    missing = sorted(changed_set - set(patched))
    if missing:
        raise SpliceError(f"changed nets not in the patched DEF: {' '.join(missing[:10])}")
    spliced = collections.OrderedDict()
    for name, text in patched.items():
        if name not in changed_set:
            spliced[name] = text
            continue
        if name not in routed:
            raise SpliceError(f"changed net {name} is missing from {arguments.routed}")
        entry = routed[name]
        if arguments.drop_rule:
            entry = re.sub(r" TAPERRULE " + re.escape(arguments.drop_rule) + r" +", " ", entry)
            if re.search(r"\b" + re.escape(arguments.drop_rule) + r"\b", entry):
                raise SpliceError(f"changed net {name} still names the rule {arguments.drop_rule}")
        before, _ = split_entry(text)
        after, statements = split_entry(entry)
        if before != after:
            raise SpliceError(f"changed net {name} has other connections after routing")
        pins = before.count("(")
        if pins >= 2 and not statements:
            failures.append(f"changed net {name} has {pins} pins and no wiring")
        spliced[name] = entry
    with open(arguments.output, "w") as stream:
        stream.writelines(head)
        stream.writelines(spliced.values())
        stream.writelines(tail)
    say(f"wrote {arguments.output} with the new wiring of {len(changed)} nets")

    # Compare every other net with the release
    differ = []
    for name, text in spliced.items():
        if name in changed_set:
            continue
        old = release.get(name)
        if old is None:
            differ.append((name, "not in the release"))
            continue
        if old == text:
            continue
        old_connections, old_statements = split_entry(old)
        new_connections, new_statements = split_entry(text)
        if old_connections != new_connections:
            differ.append((name, "connections differ"))
        elif shapes_of(old_statements) != shapes_of(new_statements):
            differ.append((name, "wiring differs"))
    for name in release:
        if name not in spliced and name not in changed_set:
            differ.append((name, "removed"))
    compared = len(spliced) - len(changed_set & set(spliced))

    # Compare the supply wiring, whose pin lists may be written out in full
    old_special = section(release_head, "SPECIALNETS", arguments.release)
    new_special = section(head, "SPECIALNETS", arguments.patched)
    for name in sorted(set(old_special) | set(new_special)):
        if name not in old_special or name not in new_special:
            differ.append((name, "supply net only in one layout"))
        elif shapes_of(split_entry(old_special[name])[1]) != shapes_of(split_entry(new_special[name])[1]):
            differ.append((name, "supply wiring differs"))

    # Compare the cells
    old_cells = components(release_head, arguments.release)
    new_cells = components(head, arguments.patched)
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    moved = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][1:] != new_cells[name][1:])
    resized = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][0] != new_cells[name][0])

    # Measure the changed nets' wire before and after
    before_total = collections.Counter()
    after_total = collections.Counter()
    vias_before = collections.Counter()
    vias_after = collections.Counter()
    rows = []
    for name in changed:
        before, before_vias = measure(split_entry(release[name])[1]) if name in release else (collections.Counter(),) * 2
        after, after_vias = measure(split_entry(spliced[name])[1]) if name in spliced else (collections.Counter(),) * 2
        before_total.update(before)
        after_total.update(after)
        vias_before.update(before_vias)
        vias_after.update(after_vias)
        note = "new" if name not in release else ""
        rows.append((name, sum(before.values()) / 1000.0, sum(after.values()) / 1000.0, note))
    layers = sorted(set(before_total) | set(after_total), key=lambda layer: (len(layer), layer))

    lines = [f"Changed nets: {len(changed)}", "", f"{'net':48s} {'before um':>10s} {'after um':>10s}"]
    for name, before, after, note in rows:
        lines.append(f"{name:48s} {before:10.3f} {after:10.3f} {note}".rstrip())
    lines += ["", "Wire of the changed nets by layer", f"{'layer':8s} {'before um':>10s} {'after um':>10s}"]
    for layer in layers:
        lines.append(f"{layer:8s} {before_total[layer] / 1000.0:10.3f} {after_total[layer] / 1000.0:10.3f}")
    lines.append(f"{'total':8s} {sum(before_total.values()) / 1000.0:10.3f} {sum(after_total.values()) / 1000.0:10.3f}")
    lines += ["", f"Other nets compared with the release: {compared} and {len(new_special)} supply nets",
              f"Other nets that differ: {len(differ)}"]
    lines += [f"  {name}: {reason}" for name, reason in differ]
    lines += ["", f"Cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}"]
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        lines += [f"  {label} {name}" for name in names[:20]]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)

    figures = {
        "changed_nets": len(changed),
        "other_nets_compared": compared,
        "other_nets_differ": len(differ),
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_moved": len(moved),
        "cells_resized": len(resized),
        "net_wire_um": {name: [before, after] for name, before, after, _ in rows},
        "wire_before_um": {layer: before_total[layer] / 1000.0 for layer in layers},
        "wire_after_um": {layer: after_total[layer] / 1000.0 for layer in layers},
        "vias_before": dict(vias_before),
        "vias_after": dict(vias_after),
    }
    with open(arguments.figures, "w") as stream:
        json.dump(figures, stream, indent=1)
    say(f"done in {time.time() - started:.1f} s")

    if differ:
        failures.append(f"{len(differ)} other nets differ from the release")
    if arguments.metal_only and (added or removed or moved or resized):
        failures.append(f"cells changed in a metal-only change: {len(added)} added, {len(removed)} removed, "
                        f"{len(moved)} moved, {len(resized)} resized")
    return failures


if __name__ == "__main__":
    main()
