#!/usr/bin/env python3
"""Merge an extracted SPEF with estimated parasitics of some nets.

Usage: merge_spef.py EXTRACTED ESTIMATED NETS SCALE OUTPUT MISSING

EXTRACTED is the extraction of the routed wires (OpenRCX, *C_UNIT 1 PF,
*R_UNIT 1 OHM, names through a *NAME_MAP). ESTIMATED is OpenROAD's
estimate_parasitics SPEF of one corner (names written out, *C_UNIT 1 PF,
*R_UNIT 1 KOHM). NETS lists one net name a line. OUTPUT gets the extraction
with every listed net's block replaced by the estimate's block of that net,
and its capacitance unit set to SCALE PF, as the repair stage scales the
extraction for the corner (flow/wire_rc.tcl). The estimate's values are
divided by SCALE, so that they are read as estimated.

A listed net without an estimate block is left out, and so is its extracted
block; MISSING gets the names of such nets, one a line, for the caller to
judge (a net of one pin has no route to estimate). The script fails if
either input lacks its unit lines.
"""
import sys


def unescape(name):
    return name.replace('\\', '')


def read_units(path):
    units = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                break
            for key in ('*C_UNIT', '*R_UNIT'):
                if line.startswith(key):
                    units[key] = line.split()[1:]
    return units


def main():
    extracted, estimated, nets_file, scale_text, output, missing_file = sys.argv[1:7]
    scale = float(scale_text)
    nets = set(unescape(n) for n in open(nets_file).read().split())
    ext_units = read_units(extracted)
    est_units = read_units(estimated)
    if ext_units.get('*C_UNIT') != ['1', 'PF'] or ext_units.get('*R_UNIT') != ['1', 'OHM']:
        sys.exit(f'FAIL: {extracted} units are {ext_units}, not 1 PF and 1 OHM')
    if est_units.get('*C_UNIT') != ['1', 'PF'] or est_units.get('*R_UNIT') != ['1', 'KOHM']:
        sys.exit(f'FAIL: {estimated} units are {est_units}, not 1 PF and 1 KOHM')

    # The estimate's blocks of the listed nets, values converted
    blocks = []
    found = set()
    with open(estimated) as spef:
        block = None
        section = None
        for line in spef:
            if line.startswith('*D_NET'):
                fields = line.split()
                name = unescape(fields[1])
                if name in nets:
                    found.add(name)
                    block = [f'*D_NET {fields[1]} {float(fields[2]) / scale:.6g}\n']
                    section = None
                continue
            if block is None:
                continue
            if line.startswith('*END'):
                block.append(line)
                block.append('\n')
                blocks.append(''.join(block))
                block = None
                continue
            if line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*'):
                section = None
            elif line.strip() and section == 'cap':
                fields = line.split()
                fields[-1] = f'{float(fields[-1]) / scale:.6g}'
                line = ' '.join(fields) + '\n'
            elif line.strip() and section == 'res':
                fields = line.split()
                fields[-1] = f'{float(fields[-1]) * 1000.0:.6g}'
                line = ' '.join(fields) + '\n'
            block.append(line)

    # The extraction without the listed nets' blocks, then the estimates
    index = {}
    replaced = 0
    with open(extracted) as source, open(output, 'w') as merged:
        skipping = False
        in_map = False
        unit_done = False
        for line in source:
            if line.startswith('*C_UNIT') and not unit_done:
                merged.write(f'*C_UNIT {scale_text} PF\n')
                unit_done = True
                continue
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*D_NET'):
                in_map = False
                key = line.split()[1]
                skipping = unescape(index.get(key, key)) in nets
                if skipping:
                    replaced += 1
            elif in_map and line.startswith('*') and line[1:2].isdigit():
                key, name = line.split(None, 1)
                index[key] = name.strip()
            if skipping:
                if line.startswith('*END'):
                    skipping = False
                continue
            merged.write(line)
        merged.write('\n')
        for block in blocks:
            merged.write(block)
    missing = sorted(nets - found)
    with open(missing_file, 'w') as out:
        out.write(''.join(name + '\n' for name in missing))
    print(f'merge_spef: {len(nets)} nets listed, {replaced} extracted blocks replaced, '
          f'{len(found)} estimated blocks written, {len(missing)} without an estimate, '
          f'scale {scale_text}')


if __name__ == '__main__':
    main()
