#!/usr/bin/env python3
# Netlist copy with one scan chain cut

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--order", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=1000)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Find the flop in the traced order
name = None
with open(arguments.order) as order:
    for line in order:
        fields = line.split()
        if len(fields) == 3 and int(fields[0]) == arguments.chain and int(fields[1]) == arguments.position:
            name = fields[2]
if name is None:
    raise SystemExit(f"cut_scan_chain: chain {arguments.chain} has no flop {arguments.position}")

# Leave its scan input open, so that the chain breaks there
with open(arguments.netlist) as handle:
    text = handle.read()
start = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M).start()
end = text.index(";", start)
statement, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD()", text[start:end])
if count != 1:
    raise SystemExit(f"cut_scan_chain: {name} has {count} scan inputs")
with open(arguments.out, "w") as handle:
    handle.write(f"// Deliberately broken copy of {arguments.netlist}, written by tests/faults/cut_scan_chain.py\n")
    handle.write(text[:start] + statement + text[end:])
print(f"cut_scan_chain: scan input of {name} (chain {arguments.chain}, flop {arguments.position}) left open")
