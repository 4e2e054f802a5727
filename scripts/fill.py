# ============================================================================
# fill.py  Activ, GatPoly and metal fill inside the seal ring
# ============================================================================

import sys
import time

import pya

UM = 1000
START = time.time()


def log(message):
    print(f"[INFO] fill: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"[ERROR] fill: {message}")
    sys.exit(1)


def um(value):
    return int(round(value * UM))


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
ACTIV, GATPOLY, CONT, NWELL, NBULAY = (1, 0), (5, 0), (6, 0), (31, 0), (32, 0)
PSD, NSD_BLOCK, SALBLOCK, PWELL_BLOCK = (14, 0), (7, 21), (28, 0), (46, 21)
TRANS, PASSIV, EDGESEAL, SEAL_BOUNDARY, NO_METAL_FILL = (26, 0), (9, 0), (39, 0), (39, 4), (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLER, NOFILL, SLIT = 22, 23, 24

# ----------------------------------------------------------------------------
# Fill patterns, um
# ----------------------------------------------------------------------------
# Metal fill: squares on a fixed grid, then smaller squares in what is left,
# as (size, space) pairs, then the channels between routed wires. The
# space to drawn metal is the 0.42 um minimum with 10 nm in hand: with 1.0 um
# the routed core reached only 12.8% on Metal2 in an 800 um window (25% is
# the minimum) and 27.8% over the die (35%). Metal1 takes the dense grid,
# 69% where nothing else is drawn; Metal4 and Metal5, which also carry the
# pads, the SRAMs and the grid, take 51%, below the 60% global and 75% local
# maxima.
#
# Metal2 and Metal3 carry most of the routing, and between their wires and
# via pads the square grids left the 800 um windows over the logic at 22.7%
# (Metal2) and 24.7% (Metal3) on the routed layout of R09, where 46% and 35%
# of the window was free. These two layers take no squares: the free area
# is cut by the grid's own tiles and gaps, and every part that is at least
# the minimum fill width across stays (34% and 31% in those windows). Where
# nothing is drawn this is the same grid as the squares.
METAL_SPACE = 0.43
DENSE_PASSES = [(3.0, 0.6), (1.2, 0.45), (1.0, 0.45)]
SPARSE_PASSES = [(3.0, 1.2), (1.2, 0.45), (1.0, 0.45)]
METAL_PASSES = {"Metal1": DENSE_PASSES, "Metal2": [], "Metal3": [],
                "Metal4": SPARSE_PASSES, "Metal5": SPARSE_PASSES}

# Channel fill, as (tile, space) a layer: pieces at least the 1.0 um minimum
# fill width across, cut into tiles below the 5.0 um maximum fill width with
# more than the 0.42 um fill space between them.
CHANNEL_MIN_WIDTH = 1.0
CHANNEL_GRID = {"Metal1": (4.5, 0.5), "Metal2": (3.0, 0.6), "Metal3": (3.0, 0.9),
                "Metal4": (4.5, 0.5), "Metal5": (4.5, 0.5)}
FILL_WIDTH = 1.0
FILL_SPACE = 0.42

# Activ fill: 3.4 um squares on a 5 um grid, each crossed by two GatPoly
# stripes that overhang the square by 0.2 to 0.35 um, as in a dummy device.
ACTIV_SIZE = 3.4
ACTIV_PITCH = 5.0
STRIPE_LENGTH = 4.1
STRIPE_WIDTH = 1.4
STRIPE_BOTTOMS = (-0.2, 2.2)
FRONT_SPACE = 1.5


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(input)
if not layout.has_cell(top):
    fail(f"{input} has no cell {top}")
top_cell = layout.cell(top)
die_box = pya.Box(*[um(float(value)) for value in die.split()])
log(f"read {input}")


def layer(spec):
    return layout.layer(*spec)


# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------
# Cells from the database are instances whose master is not a via and not
# the seal ring. Their insides are never flattened: each one blocks fill by
# its outline, on every layer that it draws.
placed = {}
for instance in top_cell.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.name.startswith("sealring"):
        continue
    transforms = placed.setdefault(cell.cell_index(), [])
    for transform in instance.cell_inst.each_cplx_trans():
        transforms.append(transform)
log(f"{sum(len(places) for places in placed.values())} placed cells of {len(placed)} masters")


def loose(spec):
    """Shapes of one layer outside the placed cells: routing, vias, seal ring."""
    region = pya.Region()
    shapes = top_cell.begin_shapes_rec(layer(spec))
    shapes.unselect_cells(list(placed))
    region.insert(shapes)
    return region


def everywhere(spec):
    return pya.Region(top_cell.begin_shapes_rec(layer(spec)))


def cell_outlines(specs=None):
    """Outlines of the placed cells that draw any of the layers, or of all of them."""
    region = pya.Region()
    for index, transforms in placed.items():
        cell = layout.cell(index)
        if specs is None:
            box = cell.bbox()
        else:
            box = pya.Box()
            for spec in specs:
                box += cell.bbox(layer(spec))
        if box.empty():
            continue
        for transform in transforms:
            region.insert(box.transformed(transform))
    return region


# ----------------------------------------------------------------------------
# Area inside the seal ring
# ----------------------------------------------------------------------------
seal_boundary = everywhere(SEAL_BOUNDARY)
if seal_boundary.is_empty() or seal_boundary.bbox() != die_box:
    fail(f"the seal ring boundary {seal_boundary.bbox()} is not the die {die_box}")
seal = everywhere(EDGESEAL).merged()
inside = seal.holes()
if inside.is_empty():
    fail("the seal ring encloses no area")
log(f"inside the seal ring: {inside.bbox()}")


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for spec, box in shapes:
        cell.shapes(layer(spec)).insert(pya.DBox(*box))
    return cell


def place_fill(region, cell, box, pitch, margin, remaining):
    """Fill region on a grid tied to the die origin; returns what is left."""
    left = pya.Region()
    top_cell.fill_region(region, cell.cell_index(), box, pya.Vector(pitch, 0), pya.Vector(0, pitch),
                         die_box.p1, left if remaining else None, pya.Vector(margin, margin), None)
    return left


def count_placed(cell):
    return sum(instance.size() for instance in top_cell.each_inst() if instance.cell_index == cell.cell_index())


# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
trans_keepout = everywhere(TRANS).sized(um(1.0))
no_metal_fill = everywhere(NO_METAL_FILL)

for name, number in METALS.items():
    drawn = (number, 0)
    blocked = loose(drawn) + cell_outlines([drawn, PASSIV])
    blocked = blocked.sized(um(METAL_SPACE))
    blocked += trans_keepout + no_metal_fill + everywhere((number, NOFILL)) + everywhere((number, SLIT))
    free = inside - blocked
    log(f"{name}: free area {free.area() / UM ** 2 / 1e6:.3f} mm2")

    passes = METAL_PASSES[name]
    for size, space in passes:
        cell = fill_cell(f"fill_{name}_{size:g}", [((number, FILLER), (0, 0, size, size))])
        box = pya.Box(0, 0, um(size), um(size))
        free = place_fill(free, cell, box, um(size + space), um(space), True)
        log(f"{name}: {count_placed(cell)} squares of {size:g} um")

    # Channels between routed wires, too narrow for the square grid, or on
    # Metal2 and Metal3 the whole free area: what is left at least the
    # minimum fill width across, cut into the layer's tiles.
    # A piece that then breaks the fill width or space rule (a notch, or an
    # edge of a cut corner) is split into rectangles, each shrunk by half
    # the fill space, so that its parts stand apart; parts under the
    # minimum width are dropped.
    half = um(CHANNEL_MIN_WIDTH / 2)
    channels = free.sized(-half, -half, 4).sized(half, half, 4)
    tile, tile_space = CHANNEL_GRID[name]
    tiles = pya.Region()
    pitch = um(tile + tile_space)
    area = inside.bbox()
    for x in range(area.left - area.left % pitch, area.right, pitch):
        tiles.insert(pya.Box(x, area.bottom, x + um(tile), area.top))
    columns = channels & tiles
    tiles = pya.Region()
    for y in range(area.bottom - area.bottom % pitch, area.top, pitch):
        tiles.insert(pya.Box(area.left, y, area.right, y + um(tile)))
    pieces = (columns & tiles).sized(-half, -half, 4).sized(half, half, 4)
    pieces.merged_semantics = True
    errors = pya.Region()
    errors.insert(pieces.width_check(um(FILL_WIDTH)).polygons(1))
    errors.insert(pieces.space_check(um(FILL_SPACE)).polygons(1))
    broken = pieces.interacting(errors)
    pieces -= broken
    parts = pya.Region()
    shrink = um(FILL_SPACE / 2) + 10
    for polygon in broken.each():
        for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            box = part.bbox().enlarged(-shrink, -shrink)
            if part.is_box() and min(box.width(), box.height()) >= um(FILL_WIDTH):
                parts.insert(box)
    pieces += parts
    # Parts of a split piece that still meet another piece too closely are
    # dropped, and so are pieces whose corner comes within the fill space of
    # a square's corner: the squares' margin keeps edges apart but not
    # corners (two markers of 0.19 um on Metal5 in R15).
    squares = pya.Region(top_cell.begin_shapes_rec(layer((number, FILLER))))
    errors = pya.Region()
    errors.insert(pieces.width_check(um(FILL_WIDTH)).polygons(1))
    errors.insert(pieces.space_check(um(FILL_SPACE)).polygons(1))
    errors.insert(pieces.separation_check(squares, um(FILL_SPACE)).polygons(1))
    dropped = pieces.interacting(errors)
    pieces -= dropped
    left = (pieces.width_check(um(FILL_WIDTH)).count() + pieces.space_check(um(FILL_SPACE)).count()
            + pieces.separation_check(squares, um(FILL_SPACE)).count())
    if left:
        fail(f"{name}: {left} fill width or space errors left in the channel pieces")
    top_cell.shapes(layer((number, FILLER))).insert(pieces)
    log(f"{name}: {pieces.count()} channel pieces ({broken.count()} split into {parts.count()} rectangles, "
        f"{dropped.count()} dropped), "
        f"{pieces.area() / UM ** 2 / 1e6:.3f} mm2")

# ----------------------------------------------------------------------------
# Activ and GatPoly fill
# ----------------------------------------------------------------------------
# Front-end fill stays out of every placed cell, since a device layer over a
# cell would change it, and away from all drawn front-end shapes.
front_drawn = pya.Region()
for spec in (ACTIV, GATPOLY, CONT, NWELL, NBULAY, PSD, NSD_BLOCK, SALBLOCK, PWELL_BLOCK, TRANS):
    front_drawn += loose(spec)
blocked = (front_drawn + cell_outlines()).sized(um(FRONT_SPACE))
blocked += everywhere((ACTIV[0], NOFILL)) + everywhere((GATPOLY[0], NOFILL))
free = inside - blocked
log(f"Activ: free area {free.area() / UM ** 2 / 1e6:.3f} mm2")

offset = (ACTIV_PITCH - ACTIV_SIZE) / 2
device = [((ACTIV[0], FILLER), (offset, offset, offset + ACTIV_SIZE, offset + ACTIV_SIZE))]
overhang = (STRIPE_LENGTH - ACTIV_SIZE) / 2
for bottom in STRIPE_BOTTOMS:
    device.append(((GATPOLY[0], FILLER),
                   (offset - overhang, offset + bottom, offset + ACTIV_SIZE + overhang, offset + bottom + STRIPE_WIDTH)))
cell = fill_cell("fill_Activ_GatPoly", device)
extent = pya.Box()
for shape_layer in (layer((ACTIV[0], FILLER)), layer((GATPOLY[0], FILLER))):
    extent += cell.bbox(shape_layer)
place_fill(free, cell, extent, um(ACTIV_PITCH), 0, False)
log(f"Activ: {count_placed(cell)} squares of {ACTIV_SIZE:g} um with two GatPoly stripes")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(output, save)
log(f"{output} written")
