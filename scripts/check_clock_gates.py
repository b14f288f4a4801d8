# Clock gate structure

import argparse
import collections
import os
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
ZERO = "constant 0"


def stop(message):
    print(f"FAIL clock gates: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"\d*'[bh]0+", text):
        return ZERO
    return text.replace("\\", "").replace(" ", "")


class Instance:
    def __init__(self, cell, name, attributes):
        self.cell = cell
        self.name = name
        self.attributes = attributes
        self.pins = {}
        self.module = None


def read_netlist(path):
    # Read yosys's flat netlist line by line, with attributes kept for the next instance
    modules = collections.OrderedDict()
    aliases = []
    instance = None
    attributes = {}
    module = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("module "):
                match = re.match(r"module\s+(\S+?)\s*\((.*?)\)?;?$", text)
                module = match.group(1).lstrip("\\")
                modules[module] = ([net_name(port) for port in match.group(2).split(",")], [])
            elif text.startswith("endmodule"):
                module = None
            elif module is None:
                continue
            elif text.startswith("(*"):
                match = re.match(r"\(\*\s*(\w+)\s*=\s*(.*?)\s*\*\)", text)
                if match:
                    attributes[match.group(1)] = match.group(2).strip('"')
            elif instance is not None:
                match = re.match(r"\.(\w+)\((.*)\),?$", text)
                if match:
                    instance.pins[match.group(1)] = net_name(match.group(2))
                elif text == ");":
                    modules[module][1].append(instance)
                    instance = None
            elif text.startswith("assign "):
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+?);$", text)
                if match and not any(c in match.group(0) for c in ":{"):
                    aliases.append((net_name(match.group(1)), net_name(match.group(2))))
                attributes = {}
            else:
                match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", text)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "reg"):
                    instance = Instance(match.group(1), match.group(2).lstrip("\\"), attributes)
                attributes = {}
    return modules, aliases


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="nurbs_chip")
parser.add_argument("--scan-pad", default="u_pad_scan_en")
parser.add_argument("--test-clock", default="tck")
parser.add_argument("--rtl", default="rtl")
args = parser.parse_args()

# Read the netlist
if not os.path.isfile(args.netlist):
    stop(f"no netlist at {args.netlist}")
print(f"Reading {args.netlist}")
modules, aliases = read_netlist(args.netlist)
if args.top not in modules:
    stop(f"no module {args.top} in {args.netlist}")
instances = modules[args.top][1]
print(f"Read {len(instances)} instances in module {args.top}, {len(modules)} modules in all")

# Bring the gates of submodules that the top instantiates up to the top, through their ports
placed = {item.cell for item in instances}
for module, (ports, contents) in modules.items():
    if module != args.top and module not in placed and any(item.cell == GATE_CELL for item in contents):
        stop(f"module {module} holds {GATE_CELL} cells below the top's own instances, which the check does not trace")
for item in list(instances):
    if item.cell in modules:
        ports, contents = modules[item.cell]
        for inner in contents:
            if inner.cell == GATE_CELL:
                gate = Instance(GATE_CELL, f"{item.name}.{inner.name}", inner.attributes)
                gate.module = item.cell
                for pin, net in inner.pins.items():
                    gate.pins[pin] = item.pins.get(net, "") if net in ports else f"{item.name}.{net}"
                instances.append(gate)

# Join nets that an assign makes equal
parent = {}


def root(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


for left, right in aliases:
    parent[root(left)] = root(right)

# Map each net to its driver and its loads
drivers = {}
loads = collections.defaultdict(list)
for item in instances:
    for pin, net in item.pins.items():
        if pin in OUTPUT_PINS:
            drivers[root(net)] = (item, pin)
        else:
            loads[root(net)].append(item)


def source(net, through_inverters):
    # Follow buffers (and inverters for clocks) back to a pad, a tie cell or a constant
    for _ in range(64):
        net = root(net)
        if net == ZERO:
            return ZERO
        if net not in drivers:
            return f"undriven net {net}"
        item, pin = drivers[net]
        if item.cell.startswith("sg13g2_IOPad"):
            return item.name
        if item.cell.startswith("sg13g2_tielo"):
            return ZERO
        if item.cell.startswith("sg13g2_buf") or (through_inverters and item.cell.startswith("sg13g2_inv")):
            net = item.pins.get("A", "")
        elif through_inverters and item.cell == GATE_CELL:
            net = item.pins.get("CLK", "")
        else:
            return f"{item.cell} {item.name}"
    return "a chain of over 64 cells"


# Map RTL instance names to their modules, for registers that carry no source
unit_modules = {}
for name in sorted(os.listdir(args.rtl)) if os.path.isdir(args.rtl) else []:
    if name.endswith(".sv"):
        for line in open(os.path.join(args.rtl, name)):
            match = re.match(r"\s*(\w+)\s*(?:#\s*\(.*\))?\s*(u_\w+)\s*\(", line)
            if match:
                unit_modules[match.group(2)] = match.group(1)


def module_of(item):
    # Name the RTL module of the first register that the gate clocks, by its
    # source file or else by its innermost instance
    clocked = loads.get(root(item.pins.get("GCLK", "")), [])
    for load in clocked:
        if "src" in load.attributes:
            return os.path.basename(load.attributes["src"].split(":")[0]).replace(".sv", "")
    for load in clocked:
        units = [part for part in load.name.split(".")[:-1] if part.startswith("u_")]
        if units:
            return unit_modules.get(units[-1], units[-1])
    return "unknown"


# Find the scan enable pad
scan_pads = [item for item in instances if item.name == args.scan_pad]
if len(scan_pads) != 1 or "p2c" not in scan_pads[0].pins:
    stop(f"no pad instance {args.scan_pad} with a p2c pin")
clock_pad = f"u_pad_{args.test_clock}"
print(f"Scan enable: net {scan_pads[0].pins['p2c']} from {args.scan_pad}; {clock_pad} marks the test clock")

# Check every gate
gates = [item for item in instances if item.cell == GATE_CELL]
if not gates:
    stop(f"no {GATE_CELL} in the netlist, although the design gates its clocks")
print(f"Checking {len(gates)} {GATE_CELL} cells")
counts = collections.OrderedDict()
failures = 0
for item in gates:
    problems = []
    path = item.name.split(".")
    if item.module is not None and "clock_gate" not in item.module:
        problems.append(f"inside an instance of {item.module}, not of clock_gate")
    elif len(path) < 2 or path[-1] != "u_cell":
        problems.append("not inside a clock_gate instance")
    elif "src" in item.attributes and "clock_gate.sv" not in item.attributes["src"]:
        problems.append(f"named like a clock_gate cell but made from {item.attributes['src']}")
    clock = source(item.pins.get("CLK", ""), True)
    enable = source(item.pins.get("SCE", ""), False)
    if not clock.startswith("u_pad_"):
        problems.append(f"CLK from {clock}, not from a clock pad")
    elif clock == clock_pad and enable != ZERO:
        problems.append(f"clocked from {args.test_clock} with SCE from {enable}, not tied low")
    elif clock != clock_pad and enable != args.scan_pad:
        problems.append(f"SCE from {enable}, not from {args.scan_pad}")
    module = module_of(item)
    count = counts.setdefault(module, [0, 0])
    count[0] += 1
    if problems:
        count[1] += 1
        failures += 1
        print(f"FAIL {item.name} ({module}, clock {clock.replace('u_pad_', '')}): {'; '.join(problems)}")

# Report by module
print(f"{'module':<16} {'gates':>6} {'failed':>7}")
for module, (total, failed) in sorted(counts.items()):
    print(f"{module:<16} {total:>6} {failed:>7}")
if failures:
    print(f"FAIL clock gates: {failures} of {len(gates)} gates break the rule")
    sys.exit(1)
print(f"PASS clock gates: all {len(gates)} gates sit in clock_gate instances with their test enables as required")
