# Fault for scripts/check_split_nets.py: a copy of a routed database in
# which one net's wire loses one segment, so that its pins are no longer
# joined. The net is the first, by name, that has at least four pins and is
# written as single segments and vias only; its longest segment goes.
#
# openroad -python tests/faults/cut_wire.py IN.odb OUT.odb

import sys

import odb
from openroad import Design, Tech


def paths_of(wire):
    """The wire as [layer, points, via] paths, or None if it has anything else."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return paths
        if op == odb.dbWireDecoder.PATH:
            paths.append([decoder.getLayer(), [], None])
        elif op == odb.dbWireDecoder.POINT and paths and paths[-1][2] is None:
            paths[-1][1].append(tuple(decoder.getPoint()[:2]))
        elif op == odb.dbWireDecoder.TECH_VIA and paths and paths[-1][1]:
            paths[-1][2] = decoder.getTechVia()
        else:
            return None


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        if net.isSpecial() or net.getWire() is None or len(net.getITerms()) < 4:
            continue
        paths = paths_of(net.getWire())
        if not paths:
            continue
        segments = [path for path in paths if len(path[1]) == 2 and path[2] is None]
        if len(segments) < 3:
            continue
        cut = max(segments, key=lambda p: abs(p[1][0][0] - p[1][1][0]) + abs(p[1][0][1] - p[1][1][1]))
        encoder = odb.dbWireEncoder()
        encoder.begin(net.getWire())
        for path in paths:
            if path is cut:
                continue
            layer, points, via = path
            encoder.newPath(layer, "ROUTED")
            for x, y in points:
                encoder.addPoint(x, y)
            if via is not None:
                encoder.addTechVia(via)
        encoder.end()
        print("cut_wire: net %s loses its segment %s-%s on %s" % (net.getName(), cut[1][0], cut[1][1],
                                                                   cut[0].getName()))
        design.writeDb(sys.argv[2])
        return
    print("cut_wire: no net to cut")
    sys.exit(1)


main()
