# Density fill of the chip

import sys
import time

import pya

# Metal fill on datatype 22: layer, square side, space between fill squares
# and space to drawn shapes in um, and the number of passes, each on new
# grids in what the earlier passes left. Metal2 to Metal5 take the smallest
# squares at the kit's least spacing, because the routing leaves them only
# narrow gaps. With 2 um squares Metal2 reached 26% of the die against 35%,
# and Metal4 23.6% in the 800 um windows across the memory rows against 25%.
METAL_FILL = [
    ("Metal1", 8, 2.0, 0.8, 0.5, 1),
    ("Metal2", 10, 1.0, 0.42, 0.42, 3),
    ("Metal3", 30, 1.0, 0.42, 0.42, 3),
    ("Metal4", 50, 1.0, 0.42, 0.42, 3),
    ("Metal5", 67, 1.0, 0.42, 0.42, 3),
    ("TopMetal1", 126, 10.0, 3.0, 3.0, 1),
    ("TopMetal2", 134, 10.0, 3.0, 3.0, 1),
]
FILL_DATATYPE = 22

# Metal fill works in square tiles of the die, so that the shape operations
# stay small. Each tile reads the drawn shapes a little beyond its edge.
METAL_TILE = 400.0
PIN_DATATYPE = 2
NO_FILL_DATATYPE = 23

# Metal fill keeps 1 um from the TRANS marker (4.9 um on the top metals) and
# stays out of the NoMetFiller layer
TRANS_LAYER = 26
NO_METAL_FILL_LAYER = 160

# Activ tiles with a GatPoly bar across each, since GatPoly must reach 15%
# of the die and has no room of its own between the cells. The bar overhangs
# the tile by 0.3 um (end cap 0.18 um at least), and the tiles stand 1.4 um
# apart in x so that neighbouring bars keep the 0.8 um GatPoly fill space.
ACTIV_LAYER = 1
GATPOLY_LAYER = 5
ACTIV_WIDTH = 3.8
ACTIV_HEIGHT = 4.0
ACTIV_SPACE_X = 1.4
ACTIV_SPACE_Y = 0.8
GATPOLY_OVERHANG = 0.3
GATPOLY_HEIGHT = 2.0

# Keep the fill cells 0.7 um from every cell outline. Their own margin adds
# 0.4 um around the bar, which makes the 1.1 um that GatPoly fill must keep
# from drawn Activ, GatPoly, Cont, implants and NWell.
CELL_KEEP = 0.7

# Fill only inside the seal ring (EdgeSeal), clear of its inner edge
EDGE_SEAL_LAYER = 39
SEAL_CLEARANCE = 5.0

# Metal fill stays off the memories and bond pads, but not off the I/O cells.
# These leave Metal2 almost empty (8 to 11%, none in the fillers and
# corners), and the pad ring is a fifth of the die, so without fill there
# Metal2 can't reach its global density.
IO_PREFIX = "sg13g2_"

started = time.time()


def report(message):
    print(f"density fill: {message} ({time.time() - started:.0f} s)", flush=True)


for name in ("input", "output", "top"):
    if name not in globals():
        print(f"density fill: missing -rd {name}=...")
        sys.exit(1)

layout = pya.Layout()
report(f"reading {input}")
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"density fill: no cell {top} in {input}")
    sys.exit(1)
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


die = top_cell.bbox()

# Collect the outlines of cells that hold front-end layers, so that via
# cells don't count, and the outlines of memories and bond pads. Look inside
# any instance that spans a quarter of the die or more, because the seal
# ring (two levels, each as large as the die) or a wrapper around the layout
# would otherwise make the die one keep-out.
FRONT_END_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
front_end_indexes = [layout.find_layer(*pair) for pair in FRONT_END_LAYERS]
front_end_indexes = [index for index in front_end_indexes if index is not None]
front_end_cells = {}
cell_outlines = pya.Region()
hard_outlines = pya.Region()
containers = []


def has_front_end(cell):
    if cell.cell_index() not in front_end_cells:
        front_end_cells[cell.cell_index()] = any(not cell.bbox(index).empty() for index in front_end_indexes)
    return front_end_cells[cell.cell_index()]


def add_outlines(cell, transformation):
    for instance in cell.each_inst():
        box = instance.bbox().transformed(transformation)
        if box.area() * 4 >= die.area():
            containers.append(instance.cell.name)
            for element in instance.cell_inst.each_cplx_trans():
                add_outlines(instance.cell, transformation * element)
            continue
        if (box.width() > microns(30.0) or box.height() > microns(30.0)) and not instance.cell.name.startswith(IO_PREFIX):
            hard_outlines.insert(box)
        if has_front_end(instance.cell):
            cell_outlines.insert(box)


add_outlines(top_cell, pya.ICplxTrans())
cell_outlines.merge()
hard_outlines.merge()
report(f"{cell_outlines.count()} cell outline polygons, {hard_outlines.count()} macro and pad outlines, "
       f"looked inside {', '.join(containers) if containers else 'no container'}")


def drawn_shapes(layer_number, datatypes=(0,)):
    shapes = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            shapes += pya.Region(top_cell.begin_shapes_rec(index))
    return shapes


def square_millimetres(area):
    return area * dbu * dbu * 1e-6


seal_ring = drawn_shapes(EDGE_SEAL_LAYER)
seal_ring.merge()
inside = seal_ring.holes().sized(-microns(SEAL_CLEARANCE))
if inside.is_empty():
    print(f"density fill: no seal ring in {input}")
    sys.exit(1)
report(f"filling inside the seal ring, {square_millimetres(inside.area()):.3f} mm2")


# Fill a region with a fill cell, which is placed in arrays. With no origin
# each polygon gets its own grid, which lets a row of squares fit between
# two rails. Later passes fill what the earlier grids left.
def place_fill(allowed, fill_cell, pitch_x, pitch_y, origin=None, passes=1):
    region = allowed
    for _ in range(passes):
        remaining = pya.Region()
        top_cell.fill_region(region, fill_cell.cell_index(), pya.Box(0, 0, pitch_x, pitch_y), origin, remaining)
        if remaining.is_empty():
            break
        region = remaining
        origin = None


def count_fill(fill_cell):
    return sum(parent.child_inst().cell_inst.size() for parent in fill_cell.each_parent_inst())


# Fill Activ and GatPoly between the cells
activ_cell = layout.create_cell("FILL_Activ")
pitch_x = microns(ACTIV_WIDTH + ACTIV_SPACE_X)
pitch_y = microns(ACTIV_HEIGHT + ACTIV_SPACE_Y)
tile = pya.Box(0, 0, microns(ACTIV_WIDTH), microns(ACTIV_HEIGHT)).moved(
    microns(ACTIV_SPACE_X / 2), microns(ACTIV_SPACE_Y / 2))
bar = pya.Box(tile.left - microns(GATPOLY_OVERHANG), tile.center().y - microns(GATPOLY_HEIGHT / 2),
              tile.right + microns(GATPOLY_OVERHANG), tile.center().y + microns(GATPOLY_HEIGHT / 2))
activ_cell.shapes(layout.layer(ACTIV_LAYER, FILL_DATATYPE)).insert(tile)
activ_cell.shapes(layout.layer(GATPOLY_LAYER, FILL_DATATYPE)).insert(bar)
allowed = inside - cell_outlines.sized(microns(CELL_KEEP))
place_fill(allowed, activ_cell, pitch_x, pitch_y, die.p1)
tiles = count_fill(activ_cell)
report(f"Activ and GatPoly: {tiles} tiles, {square_millimetres(tiles * tile.area()):.3f} mm2 of Activ "
       f"and {square_millimetres(tiles * bar.area()):.3f} mm2 of GatPoly")


# Fill one metal layer around its drawn shapes, outside macros and pads. The
# fill cell holds its square in the middle, so half the fill space is added
# to the keep-out by the cell itself.
trans_marker = drawn_shapes(TRANS_LAYER)
no_metal_fill = drawn_shapes(NO_METAL_FILL_LAYER)


def shapes_near(layer_number, datatypes, box):
    shapes = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            shapes += pya.Region(top_cell.begin_shapes_rec_overlapping(index, box))
    return shapes


def fill_metal(name, layer_number, side, fill_space, keep_space, passes):
    fill_cell = layout.create_cell(f"FILL_{name}")
    pitch = microns(side + fill_space)
    square = pya.Box(0, 0, microns(side), microns(side)).moved(microns(fill_space / 2), microns(fill_space / 2))
    fill_cell.shapes(layout.layer(layer_number, FILL_DATATYPE)).insert(square)
    trans_keep = 4.9 if name.startswith("TopMetal") else 1.0
    macros = hard_outlines.sized(microns(2.0))
    area = inside.bbox()
    step = microns(METAL_TILE)
    for x in range(area.left, area.right, step):
        for y in range(area.bottom, area.top, step):
            tile_box = pya.Box(x, y, min(x + step, area.right), min(y + step, area.top))
            near = tile_box.enlarged(microns(10.0), microns(10.0))
            drawn = shapes_near(layer_number, (0, PIN_DATATYPE), near)
            blocked = drawn.sized(microns(keep_space - fill_space / 2))
            blocked += shapes_near(layer_number, (NO_FILL_DATATYPE,), near) + no_metal_fill
            blocked += trans_marker.sized(microns(trans_keep - fill_space / 2))
            allowed = (inside & pya.Region(tile_box)) - blocked - macros
            place_fill(allowed, fill_cell, pitch, pitch, passes=passes)
    placed = count_fill(fill_cell)
    report(f"{name}: {placed} squares, {square_millimetres(placed * square.area()):.3f} mm2")


for entry in METAL_FILL:
    fill_metal(*entry)

layout.write(output)
report(f"wrote {output}")
