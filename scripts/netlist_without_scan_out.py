#!/usr/bin/env python3
# Final netlist for the equivalence check

import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)\w*$")


def fail(text):
    print(f"netlist_without_scan_out: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: netlist_without_scan_out.py FINAL.v OUT.v")
    source, target = sys.argv[1:]
    text = Path(source).read_text()
    print(f"netlist_without_scan_out: reading {source}")

    # Find the top module's header
    header = re.search(r"module\s+ambiguity_solver\s*\((.*?)\);", text, re.S)
    if not header:
        fail("no module ambiguity_solver")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        fail("the top has no port scan_out")

    # Turn scan_out from a port into a wire
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        fail(f"expected one declaration 'output [15:0] scan_out', found {count}")

    # Drop the cells that carry no function
    statements = text.split(";")
    dropped = 0
    kept_statements = []
    for statement in statements:
        words = statement.split()
        if len(words) >= 2 and PHYSICAL.match(words[0]) and "(" not in words[0]:
            dropped += 1
            continue
        kept_statements.append(statement)
    Path(target).write_text(";".join(kept_statements))
    print(f"netlist_without_scan_out: scan_out made a wire, {dropped} tap, fill and decap cells dropped, wrote {target}")


main()
