# Antenna fault layout

import argparse
import os
import re
import sys

import klayout.db as kdb

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
LAYER_NAMES = ["metal1_drw", "via1_drw", "metal2_drw", "via2_drw", "metal3_drw"]
VIA_SIZE = 0.19
PLATE_SIZE = 60.0
CASE_PITCH = 100.0


def fail(message):
    print(f"FAIL antenna layout: {message}")
    sys.exit(1)


def kit_layers(path):
    if not os.path.isfile(path):
        fail(f"no layer definitions at {path}")
    text = open(path).read()
    layers = {}
    for name in LAYER_NAMES:
        found = re.search(rf"^{name} = get_polygons\((\d+), (\d+)\)", text, re.M)
        if not found:
            fail(f"{name} not found in {path}")
        layers[name] = (int(found.group(1)), int(found.group(2)))
    return layers


def pin_box(cell, layout, layer, name):
    for shape in cell.shapes(layout.layer(layer[0], 25)).each():
        if shape.is_text() and shape.text_string == name:
            point = kdb.DPoint(shape.dtext.x, shape.dtext.y)
            for pin in cell.shapes(layout.layer(layer[0], 2)).each():
                if pin.dpolygon.inside(point):
                    return pin.dpolygon.bbox()
    fail(f"no Metal1 pin {name} in {cell.name}")


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(kdb.DBox(left, bottom, right, top))


def via(cell, layer, center):
    half = VIA_SIZE / 2
    box(cell, layer, center.x - half, center.y - half, center.x + half, center.y + half)


parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--top", default="antenna_fault")
parser.add_argument("--gate", default="sg13g2_inv_1")
parser.add_argument("--diode", default="sg13g2_antennanp")
parser.add_argument("--cells", default=os.path.join(KIT, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
parser.add_argument("--layers", default=os.path.join(KIT, "libs.tech/klayout/tech/drc/rule_decks/layers_def.drc"))
args = parser.parse_args()

# Read the kit's layers and cells
numbers = kit_layers(args.layers)
print("Layers: " + ", ".join(f"{name} {layer}/{datatype}" for name, (layer, datatype) in numbers.items()))
if not os.path.isfile(args.cells):
    fail(f"no cell library at {args.cells}")
layout = kdb.Layout()
layout.read(args.cells)
gate = layout.cell(args.gate)
diode = layout.cell(args.diode)
if gate is None or diode is None:
    fail(f"no cell {args.gate} or {args.diode} in {args.cells}")
layers = {name: layout.layer(*pair) for name, pair in numbers.items()}
gate_pin = pin_box(gate, layout, numbers["metal1_drw"], "A")
diode_pin = pin_box(diode, layout, numbers["metal1_drw"], "A")
width = gate.dbbox().width()
top = layout.create_cell(args.top)

# Build the three cases side by side: the gate's input alone on the plate,
# with a diode on Metal1, and with a diode that only Metal3 joins
cases = ["bare", "diode_metal1", "diode_metal3"]
for index, case in enumerate(cases):
    origin = kdb.DVector(index * CASE_PITCH, 0.0)
    top.insert(kdb.DCellInstArray(gate.cell_index(), kdb.DTrans(origin)))
    gate_via = gate_pin.center() + origin
    via(top, layers["via1_drw"], gate_via)
    plate_left = gate_via.x - VIA_SIZE
    plate_bottom = gate_via.y - VIA_SIZE
    box(top, layers["metal2_drw"], plate_left, plate_bottom, plate_left + PLATE_SIZE, plate_bottom + PLATE_SIZE)
    report = f"Case {case}: {args.gate} at ({origin.x:.1f}, {origin.y:.1f}) um, " \
             f"{PLATE_SIZE:.0f} x {PLATE_SIZE:.0f} um Metal2 on its input through Via1"

    if case != "bare":
        diode_origin = origin - kdb.DVector(width, 0.0)
        top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(diode_origin)))
        diode_center = diode_pin.center() + diode_origin

    # Join the diode pin to the gate pin on Metal1
    if case == "diode_metal1":
        box(top, layers["metal1_drw"], diode_pin.left + diode_origin.x, gate_pin.bottom,
            gate_pin.right + origin.x, gate_pin.top)
        report += f", {args.diode} joined on Metal1"

    # Join the diode pin to the plate through a Metal3 bridge only
    if case == "diode_metal3":
        landing = 0.2
        via(top, layers["via1_drw"], diode_center)
        box(top, layers["metal2_drw"], diode_center.x - landing, diode_center.y - landing,
            diode_center.x + landing, diode_center.y + landing)
        plate_via = kdb.DPoint(plate_left + 5.0, diode_center.y)
        via(top, layers["via2_drw"], diode_center)
        via(top, layers["via2_drw"], plate_via)
        box(top, layers["metal3_drw"], diode_center.x - landing, diode_center.y - landing,
            plate_via.x + landing, plate_via.y + landing)
        report += f", {args.diode} joined through Metal3 only"
    print(report)

# Write the top cell and the kit cells that it places
keep = {top.cell_index()} | set(top.called_cells())
for cell_index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
    layout.delete_cell(cell_index)
layout.write(args.output)
print(f"Wrote {args.output} (top cell {args.top})")
