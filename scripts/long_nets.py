#!/usr/bin/env python3
"""List the nets of an extracted SPEF whose capacitance reaches a bound.

Usage: long_nets.py SPEF BOUND_PF OUTPUT

SPEF is an OpenRCX extraction with *C_UNIT 1 PF and its names through a
*NAME_MAP. OUTPUT gets one net name a line, without SPEF escapes, for every
*D_NET whose total capacitance is BOUND_PF or more. The script fails if the
SPEF lacks the unit line or names a net that its map does not hold.
"""
import sys


def main():
    spef, bound_text, output = sys.argv[1:4]
    bound = float(bound_text)
    index = {}
    names = []
    unit = None
    with open(spef) as source:
        for line in source:
            if line.startswith('*C_UNIT'):
                unit = line.split()[1:]
            elif line.startswith('*D_NET'):
                fields = line.split()
                if float(fields[2]) >= bound:
                    key = fields[1]
                    if key.startswith('*') and key not in index:
                        sys.exit(f'FAIL: {spef} names {key}, which its map does not hold')
                    names.append(index.get(key, key).replace('\\', ''))
            elif line.startswith('*') and line[1:2].isdigit():
                key, name = line.split(None, 1)
                index[key] = name.strip()
    if unit != ['1', 'PF']:
        sys.exit(f'FAIL: {spef} has *C_UNIT {unit}, not 1 PF')
    with open(output, 'w') as out:
        out.write(''.join(name + '\n' for name in names))
    print(f'long_nets: {len(names)} nets of {bound_text} pF or more')


if __name__ == '__main__':
    main()
