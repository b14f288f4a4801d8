# Clock gate with its test enable tied low in a netlist copy

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--scan-pad", default="u_pad_scan_en")
args = parser.parse_args()

# Find the scan enable net
text = open(args.source).read()
pad = re.search(r"sg13g2_IOPadIn\s+\\?" + re.escape(args.scan_pad) + r"\s*\((.*?)\);", text, re.S)
scan_net = re.search(r"\.p2c\(\s*(.*?)\s*\)", pad.group(1)).group(1) if pad else None
if scan_net is None:
    print(f"FAIL: no pad {args.scan_pad} in {args.source}")
    sys.exit(1)

# Tie low the test enable of the first gate on that net, a gate cell or a
# kept clock_gate instance
pattern = re.compile(r"((?:sg13g2_slgcp_1|clock_gate)\s+(\S+)\s*\([^;]*?\.(?:SCE|test_enable)\()"
                     + re.escape(scan_net) + r"(\s*\))", re.S)
match = pattern.search(text)
if match is None:
    print(f"FAIL: no clock gate with its test enable on {scan_net}")
    sys.exit(1)
text = text[:match.start()] + match.group(1) + "1'h0" + match.group(3) + text[match.end():]
open(args.output, "w").write(text)
print(f"Tied low the SCE of {match.group(2).lstrip(chr(92))}, which was on {scan_net}")
print(f"Wrote {args.output}")
