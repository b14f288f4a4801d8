#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

CHAIN_COUNT = 6
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP = re.compile(r"^sg13g2_dll")
MUX = re.compile(r"^sg13g2_mux2")
AND2 = re.compile(r"^sg13g2_and2_")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


def read_netlist(path):
    instances = {}
    loads = {}
    drivers = {}
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        master, name, connections = match.groups()
        pins = {pin: net for pin, net in PIN.findall(connections) if net}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if output_pin(master, pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads, drivers


def output_pin(master, pin):
    if master.startswith("sg13g2_IOPadIn"):
        return pin == "p2c"
    return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


def source_net(net, instances, drivers):
    while net in drivers:
        name, _ = drivers[net]
        master, pins = instances[name]
        if not BUFFER.match(master):
            break
        net = pins["A"]
    return net


def selects_scan(net, instances, drivers, test_mode):
    # The scan-out mux's select: test_mode itself, or an AND of test_mode
    # with a further term (flow/scan_out_select.tcl: instruction != EXTEST)
    source = source_net(net, instances, drivers)
    if source == test_mode:
        return True
    if source not in drivers:
        return False
    name, _ = drivers[source]
    master, pins = instances[name]
    return AND2.match(master) is not None and any(
        source_net(pins.get(pin), instances, drivers) == test_mode for pin in ("A", "B"))


def scan_loads(net, instances, loads, drivers, test_mode):
    found = []
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if BUFFER.match(master):
            if "X" in pins:
                found += scan_loads(pins["X"], instances, loads, drivers, test_mode)
        elif SCAN_FLOP.match(master) and pin == "SCD":
            found.append(("flop", name))
        elif LOCKUP.match(master) and pin == "D":
            found.append(("lockup", name))
        elif MUX.match(master) and pin == "A1" and selects_scan(pins.get("S"), instances, drivers, test_mode):
            found.append(("mux", name))
    return found


def output_pad(net, instances, loads):
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if BUFFER.match(master) and "X" in pins:
            pad = output_pad(pins["X"], instances, loads)
            if pad:
                return pad
        elif pin == "c2p":
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--probes", required=True)
    arguments = parser.parse_args()

    # Read the netlist
    print(f"scan_chains: reading {arguments.netlist}", flush=True)
    instances, loads, drivers = read_netlist(arguments.netlist)
    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    print(f"scan_chains: {len(instances)} instances, {len(scan_flops)} scan flops", flush=True)
    test_mode = instances["u_pad_test_mode"][1]["p2c"]

    # Walk each chain from its host_data pad to the pad it leaves on
    errors = []
    chains = []
    on_chain = {}
    for chain in range(CHAIN_COUNT):
        net = instances[f"u_pad_host_data_{chain}"][1]["p2c"]
        flops = []
        lockups = 0
        exit_pad = None
        while True:
            found = scan_loads(net, instances, loads, drivers, test_mode)
            if len(found) != 1:
                errors.append(f"chain {chain} forks or stops after {len(flops)} flops at {net} ({len(found)} scan loads)")
                break
            kind, name = found[0]
            pins = instances[name][1]
            if kind == "mux":
                exit_pad = output_pad(pins["X"], instances, loads)
                break
            if kind == "lockup":
                lockups += 1
                net = pins.get("Q")
                continue
            if name in on_chain:
                errors.append(f"chain {chain} meets {name} again (chain {on_chain[name]})")
                break
            on_chain[name] = chain
            flops.append(name)
            net = pins.get("Q")
            if net is None:
                errors.append(f"chain {chain} stops at {name}, whose Q is open")
                break
        if exit_pad != f"u_pad_sp_data_{chain}":
            errors.append(f"chain {chain} leaves on {exit_pad}")
        chains.append((flops, lockups))
        print(f"scan_chains: chain {chain}: {len(flops)} flops, {lockups} lockup latches, out on {exit_pad}", flush=True)

    # Every scan flop must sit on exactly one chain
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain (first: {missing[0]})")

    # Write the table and the order of the flops
    with open(arguments.table, "w") as table:
        table.write(f"# Generated by scripts/scan_chains.py from {arguments.netlist}\n")
        for chain, (flops, lockups) in enumerate(chains):
            table.write(f"chain {chain} flops {len(flops)} lockups {lockups}\n")
    with open(arguments.order, "w") as order:
        order.write(f"# Generated by scripts/scan_chains.py from {arguments.netlist}\n")
        for chain, (flops, _) in enumerate(chains):
            for position, name in enumerate(flops, 1):
                order.write(f"{chain} {position} {name}\n")

    # Write the testbench include that reads every chain flop by name
    longest = max(len(flops) for flops, _ in chains)
    with open(arguments.probes, "w") as probes:
        probes.write(f"// Generated by scripts/scan_chains.py from {arguments.netlist}\n\n")
        probes.write(f"localparam int PROBE_LENGTH = {longest};\n")
        probes.write(f"logic probe_q [{CHAIN_COUNT}][PROBE_LENGTH + 1];\n")
        probes.write(f"string probe_name [{CHAIN_COUNT}][PROBE_LENGTH + 1];\n\n")
        probes.write("task automatic read_probes();\n")
        for chain, (flops, _) in enumerate(chains):
            for position, name in enumerate(flops, 1):
                reference = f"{name} " if name.startswith("\\") else name
                quoted = name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')
                probes.write(f"  probe_q[{chain}][{position}] = dut.{reference}.Q;\n")
                probes.write(f"  probe_name[{chain}][{position}] = \"{quoted}\";\n")
        probes.write("endtask\n")

    if errors:
        for error in errors:
            print(f"scan_chains: FAIL {error}")
        sys.exit(1)
    lengths = [len(flops) for flops, _ in chains]
    print(f"scan_chains: PASS {sum(lengths)} flops on {CHAIN_COUNT} chains, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
