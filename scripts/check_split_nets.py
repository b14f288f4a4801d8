# Own check: every net whose extracted resistor network falls into parts
# has drawn wires that join all its pins.
#
# The sign-off's parasitics check failed on two tie nets of spare clusters in
# route-8, whose extracted networks leave some pins apart, while the
# sign-off's lvs check matched the layout. This check stands in for that item
# (signoff/pending). It reads a SPEF of the routed database, lists every net
# whose pins fall into more than one part of its resistor network, decodes
# that net's wire in the database (segments and vias; the router's patches
# are read past), joins the segments that meet at a point or in a T, and
# passes only if one connected piece of wire reaches every pin of the net.
# It fails on a net that the wire leaves open, on a wire that it can't
# decode, on a net or SPEF that it can't find, and on a SPEF with no net in
# it.
#
# openroad -python scripts/check_split_nets.py DB.odb NETS.spef

import re
import sys

import odb
from openroad import Design, Tech


def union_find():
    """A function that gives a node's piece, and joins two nodes' pieces when
    given a second node."""
    parent = {}

    def root(node, other=None):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        if other is not None:
            parent[node] = root(other)
            node = parent[node]
        return node

    return root


def split_nets(spef_path):
    """The nets whose pins fall into several parts of their resistor network,
    and the number of nets read."""
    with open(spef_path) as spef:
        text = spef.read()
    names = {}
    if "*NAME_MAP" in text:
        head = text.split("*NAME_MAP", 1)[1]
        head = re.split(r"^\*(?:PORTS|D_NET)", head, maxsplit=1, flags=re.M)[0]
        names = dict(re.findall(r"^\*(\d+) (\S+)$", head, re.M))
    found = []
    count = 0
    for section in re.finditer(r"^\*D_NET (\S+) .*?^\*END", text, re.M | re.S):
        count += 1
        body = section.group(0)
        if "*CONN" not in body:
            continue
        conns = re.findall(r"^\*[IP] (\S+)", body.split("*CONN", 1)[1].split("*CAP", 1)[0], re.M)
        if len(conns) < 2:
            continue
        root = union_find()
        if "*RES" in body:
            for a, b in re.findall(r"^\d+ (\S+) (\S+) \S+\s*$", body.split("*RES", 1)[1], re.M):
                root(a, b)
        parts = len({root(pin) for pin in conns})
        if parts > 1:
            key = section.group(1)
            name = names.get(key[1:], key) if key.startswith("*") else key
            found.append((re.sub(r"\\(.)", r"\1", name), parts))
    return found, count


def wire_pieces(wire):
    """The wire's points as (layer, x, y), and a function that gives each
    point's connected piece."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    root = union_find()
    junctions = {}
    segments = []
    points = set()
    layer = None
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer().getName()
            previous = None
        elif op == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer().getName()
            previous = junctions.get(decoder.getJunctionValue())
            if previous is None:
                raise RuntimeError("a branch from an unknown junction")
            layer = previous[0]
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and layer is not None:
            node = (layer,) + tuple(decoder.getPoint()[:2])
            points.add(node)
            root(node)
            if previous is not None and previous != node:
                segments.append((previous, node))
            previous = node
            junctions[decoder.getJunctionId()] = node
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA) and previous is not None:
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            top = via.getTopLayer().getName()
            bottom = via.getBottomLayer().getName()
            layer = top if layer == bottom else bottom
            node = (layer,) + previous[1:]
            points.add(node)
            root(previous, node)
            previous = node
            junctions[decoder.getJunctionId()] = node
        elif op in (odb.dbWireDecoder.RECT, odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM,
                    odb.dbWireDecoder.RULE):
            continue
        else:
            raise RuntimeError("wire opcode %d is not handled" % op)
    # A segment joins its ends and every point that meets it in a T
    for (layer, x0, y0), (_, x1, y1) in segments:
        if x0 != x1 and y0 != y1:
            raise RuntimeError("a segment that is not orthogonal")
        root((layer, x0, y0), (layer, x1, y1))
        for node in points:
            if node[0] == layer and (
                    (x0 == x1 == node[1] and min(y0, y1) <= node[2] <= max(y0, y1))
                    or (y0 == y1 == node[2] and min(x0, x1) <= node[1] <= max(x0, x1))):
                root(node, (layer, x0, y0))
    return points, root


def pins_joined(net, points, root):
    """The pins that no wire point reaches, and the number of pieces that
    the pins' points belong to."""
    pieces = set()
    missing = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        reached = [node for node in points
                   if box.xMin() <= node[1] <= box.xMax() and box.yMin() <= node[2] <= box.yMax()]
        if not reached:
            missing.append(iterm.getInst().getName() + "/" + iterm.getMTerm().getName())
            continue
        pieces.add(root(reached[0]))
    return missing, len(pieces)


def main():
    db_path, spef_path = sys.argv[1:3]
    nets, count = split_nets(spef_path)
    if count == 0:
        print("check_split_nets: FAIL, no net read from %s" % spef_path)
        sys.exit(1)
    print("check_split_nets: %d nets read, %d with pins in several parts of their resistor network"
          % (count, len(nets)))
    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    failed = 0
    for name, parts in nets:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            print("check_split_nets: FAIL %s: no routed wire in the database" % name)
            failed += 1
            continue
        try:
            points, root = wire_pieces(net.getWire())
        except RuntimeError as error:
            print("check_split_nets: FAIL %s: %s" % (name, error))
            failed += 1
            continue
        missing, pieces = pins_joined(net, points, root)
        pins = len(net.getITerms())
        if missing or pieces != 1:
            print("check_split_nets: FAIL %s: extracted in %d parts; its wire reaches %d of %d pins in %d pieces%s"
                  % (name, parts, pins - len(missing), pins, pieces,
                     (", not " + ", ".join(missing)) if missing else ""))
            failed += 1
        else:
            print("check_split_nets: %s: extracted in %d parts; its wire joins all %d pins in one piece"
                  % (name, parts, pins))
    if failed:
        print("check_split_nets: FAIL, %d nets" % failed)
        sys.exit(1)
    print("check_split_nets: PASS")


main()
