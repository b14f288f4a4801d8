# Density fill of the chip

import sys
import time

import pya

# Metal fill on datatype 22: layer, square sides (one pass each), space
# between fill squares and space to drawn shapes in um. Each pass fills what
# the earlier passes left, on new grids. Metal2 to Metal5 end with the
# smallest squares at the kit's least spacing, because the routing leaves
# them only narrow gaps. Metal2 starts with 2 um squares in the open areas,
# since 1 um squares alone left the logic between the memory rows at 24.9% in
# an 800 um window against 25%. 2 um squares alone gave 26% of the die
# against 35%.
METAL_FILL = [
    ("Metal1", 8, (2.0,), 0.8, 0.5),
    ("Metal2", 10, (2.0, 1.0, 1.0), 0.42, 0.42),
    ("Metal3", 30, (1.0, 1.0, 1.0), 0.42, 0.42),
    ("Metal4", 50, (1.0, 1.0, 1.0), 0.42, 0.42),
    ("Metal5", 67, (1.0, 1.0, 1.0), 0.42, 0.42),
    ("TopMetal1", 126, (10.0,), 3.0, 3.0),
    ("TopMetal2", 134, (10.0,), 3.0, 3.0),
]
FILL_DATATYPE = 22
PIN_DATATYPE = 2
NO_FILL_DATATYPE = 23

# Compute the fill on the 5 nm drawing grid, in a scratch layout whose
# database unit is that grid, and copy it into the chip at the end. KLayout
# starts each polygon's squares from that polygon's own edges, which in 1 nm
# units put about 120,000 squares off the grid.
GRID = 0.005

# Work out the metal keep-outs in square tiles of the die, on several
# threads. Each tile reads the drawn shapes a little beyond its edge.
METAL_TILE = 400.0
TILE_BORDER = 10.0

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
threads = int(globals().get("threads", "4"))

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


def square_millimetres(area, unit=dbu):
    return area * unit * unit * 1e-6


seal_ring = drawn_shapes(EDGE_SEAL_LAYER)
seal_ring.merge()
inside = seal_ring.holes().sized(-microns(SEAL_CLEARANCE))
if inside.is_empty():
    print(f"density fill: no seal ring in {input}")
    sys.exit(1)
report(f"filling inside the seal ring, {square_millimetres(inside.area()):.3f} mm2")

# Scratch layout on the drawing grid
grid_layout = pya.Layout()
grid_layout.dbu = GRID
grid_top = grid_layout.create_cell(top)
to_grid = pya.ICplxTrans(dbu / GRID)


def grid_units(value):
    return int(round(value / GRID))


# Move a region onto the grid. Keep-outs grow and free areas shrink by one
# grid step first, so that rounding never brings fill closer to a shape.
def on_grid(region, margin):
    return region.sized(microns(margin)).transformed(to_grid)


inside_grid = on_grid(inside, -GRID)


# Fill a region with one pass of a fill cell, placed in arrays, and return
# what is left. With no origin each polygon gets its own grid, which lets a
# row of squares fit between two rails. The leftover holds the polygons that
# took no fill too, since a smaller square may still fit there.
def place_fill(region, fill_cell, pitch_x, pitch_y, origin=None):
    filled_rest = pya.Region()
    unfilled = pya.Region()
    grid_top.fill_region(region, fill_cell.cell_index(), pya.Box(0, 0, pitch_x, pitch_y), origin,
                         filled_rest, pya.Vector(), unfilled)
    rest = filled_rest + unfilled
    rest.merged_semantics = False
    return rest


def count_fill(fill_cell):
    return sum(parent.child_inst().cell_inst.size() for parent in fill_cell.each_parent_inst())


# Fill Activ and GatPoly between the cells
activ_cell = grid_layout.create_cell("FILL_Activ")
pitch_x = grid_units(ACTIV_WIDTH + ACTIV_SPACE_X)
pitch_y = grid_units(ACTIV_HEIGHT + ACTIV_SPACE_Y)
tile = pya.Box(0, 0, grid_units(ACTIV_WIDTH), grid_units(ACTIV_HEIGHT)).moved(
    grid_units(ACTIV_SPACE_X / 2), grid_units(ACTIV_SPACE_Y / 2))
bar = pya.Box(tile.left - grid_units(GATPOLY_OVERHANG), tile.center().y - grid_units(GATPOLY_HEIGHT / 2),
              tile.right + grid_units(GATPOLY_OVERHANG), tile.center().y + grid_units(GATPOLY_HEIGHT / 2))
activ_cell.shapes(grid_layout.layer(ACTIV_LAYER, FILL_DATATYPE)).insert(tile)
activ_cell.shapes(grid_layout.layer(GATPOLY_LAYER, FILL_DATATYPE)).insert(bar)
allowed = inside_grid - on_grid(cell_outlines.sized(microns(CELL_KEEP)), GRID)
place_fill(allowed, activ_cell, pitch_x, pitch_y, to_grid * die.p1)
tiles = count_fill(activ_cell)
report(f"Activ and GatPoly: {tiles} tiles, {square_millimetres(tiles * tile.area(), GRID):.3f} mm2 of Activ "
       f"and {square_millimetres(tiles * bar.area(), GRID):.3f} mm2 of GatPoly")


# Fill one metal layer around its drawn shapes, outside macros and pads. The
# fill cell holds its square in the middle, so half the fill space is added
# to the keep-out by the cell itself.
macros_grid = on_grid(hard_outlines.sized(microns(2.0)), GRID)


def fill_metal(name, layer_number, sides, fill_space, keep_space):
    processor = pya.TilingProcessor()
    processor.dbu = GRID
    processor.threads = threads
    processor.tile_size(METAL_TILE, METAL_TILE)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(TILE_BORDER, TILE_BORDER)
    processor.input("inside", inside_grid)
    processor.input("macros", macros_grid)
    for input_name, layer_pair in (("drawn", (layer_number, 0)), ("pins", (layer_number, PIN_DATATYPE)),
                                   ("no_fill", (layer_number, NO_FILL_DATATYPE)), ("trans", (TRANS_LAYER, 0)),
                                   ("no_metal_fill", (NO_METAL_FILL_LAYER, 0))):
        processor.input(input_name, layout, top_cell.cell_index(), layout.layer(*layer_pair))

    # Work out the free area of each tile
    trans_space = 4.9 if name.startswith("TopMetal") else 1.0
    drawn_keep = grid_units(keep_space - fill_space / 2 + GRID)
    trans_keep = grid_units(trans_space - fill_space / 2 + GRID)
    allowed = pya.Region()
    processor.output("allowed", allowed)
    processor.queue(f"_output(allowed, (_tile & inside) - macros - (drawn + pins).sized({drawn_keep}) "
                    f"- trans.sized({trans_keep}) - (no_fill + no_metal_fill).sized(1))")
    processor.execute(f"{name} keep-out")
    allowed.merged_semantics = False

    # Fill it in passes, largest squares first
    placed = 0
    area = 0
    for side in sides:
        fill_cell = grid_layout.cell(f"FILL_{name}_{side:g}um")
        if fill_cell is None:
            fill_cell = grid_layout.create_cell(f"FILL_{name}_{side:g}um")
            square = pya.Box(0, 0, grid_units(side), grid_units(side)).moved(
                grid_units(fill_space / 2), grid_units(fill_space / 2))
            fill_cell.shapes(grid_layout.layer(layer_number, FILL_DATATYPE)).insert(square)
        pitch = grid_units(side + fill_space)
        before = count_fill(fill_cell)
        allowed = place_fill(allowed, fill_cell, pitch, pitch)
        squares = count_fill(fill_cell) - before
        placed += squares
        area += squares * grid_units(side) ** 2
    report(f"{name}: {placed} squares, {square_millimetres(area, GRID):.3f} mm2")


for entry in METAL_FILL:
    fill_metal(*entry)

# Copy the fill into the chip
top_cell.copy_tree(grid_top)
layout.write(output)
report(f"wrote {output}")
