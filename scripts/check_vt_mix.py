#!/usr/bin/env python3
# SLVT share of the final layout

import argparse
import glob
import os
import re
import sys
from collections import Counter

LIMIT = 0.35
LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")


def say(text):
    print(f"check_vt_mix: {text}", flush=True)


# Read each master's class from the kit's cell views
def read_classes(lef_files):
    classes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 2 and fields[0] == "CLASS":
                    classes[master] = " ".join(field for field in fields[1:] if field != ";")
                    master = None
    return classes


# Count the placed instances of each master
def read_components(def_path):
    masters = Counter()
    declared = None
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                masters[fields[2]] += 1
    if declared is None:
        say(f"{def_path} has no COMPONENTS section")
        return None
    if sum(masters.values()) != declared:
        say(f"{def_path} declares {declared} components and lists {sum(masters.values())}")
        return None
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a layout")
    parser.add_argument("--def", dest="def_path", default="build/pnr/final.def")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(LEF_FOLDER, "asap7sc7p5t_*.lef")))
    lef_files += sorted(glob.glob(os.path.join(LEF_FOLDER, "fakeram*.lef")))
    say(f"reading the classes of {len(lef_files)} cell views")
    classes = read_classes(lef_files)

    say(f"reading the components of {args.def_path}")
    masters = read_components(args.def_path)
    if masters is None:
        print("VT MIX FAIL")
        sys.exit(1)
    unknown = sorted(master for master in masters if master not in classes)
    if unknown:
        say(f"masters without a cell view: {', '.join(unknown[:10])}")
        print("VT MIX FAIL")
        sys.exit(1)

    # Sort the instances into macros, physical cells and logic cells
    # Fill, decap and tap cells are CORE SPACER or CORE WELLTAP in the views
    # and carry no logic, so the limit applies to the logic cells. Both shares
    # are printed.
    counts = Counter()
    for master, count in masters.items():
        kind = classes[master]
        slvt = master.endswith("_SL")
        if kind.startswith("BLOCK"):
            counts["macro"] += count
        elif kind == "CORE":
            counts["logic"] += count
            counts["logic_slvt"] += count if slvt else 0
        else:
            counts["physical"] += count
            counts["physical_slvt"] += count if slvt else 0

    logic_share = counts["logic_slvt"] / counts["logic"]
    every_cell = counts["logic"] + counts["physical"]
    every_share = (counts["logic_slvt"] + counts["physical_slvt"]) / every_cell
    say(f"{counts['macro']} macros left out")
    say(f"logic cells {counts['logic']}, of them SLVT {counts['logic_slvt']} ({logic_share:.1%})")
    say(f"fill, decap and tap cells {counts['physical']}, of them SLVT {counts['physical_slvt']}")
    say(f"every standard cell {every_cell}, SLVT share {every_share:.1%}")
    print(f"FIGURE slvt_share_logic {logic_share:.4f}")
    print(f"FIGURE slvt_share_all_cells {every_share:.4f}")

    if logic_share > args.limit:
        say(f"SLVT share {logic_share:.1%} of the logic cells is over the {args.limit:.0%} limit")
        print("VT MIX FAIL")
        sys.exit(1)
    say(f"SLVT share {logic_share:.1%} of the logic cells is within the {args.limit:.0%} limit")
    print("VT MIX PASS")


if __name__ == "__main__":
    main()
