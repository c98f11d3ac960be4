import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
UPRIGHT = {"Metal2", "Metal4"}
FILL = 22
NO_FILL_DATATYPE = 23
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_FILL = (160, 0)

# The kit's metal fill places squares of 1 and 3.5 um only, and few of them fit between the wires of the standard cell
# rows. The gaps are filled again with rectangles 0.42 um clear of all metal and outside the outlines of macros and
# pads. Each rectangle is placed with a footprint grown by half the fill space on every side, and footprints do not
# overlap. Free area kept as whole polygons broke the fill's width and space rules at its corners.
SPACE = 0.42
CLEARANCE = 0.42
OUTLINE_CLEARANCE = 1.0
TRANS_CLEARANCE = 1.0
SEAL_CLEARANCE = 10.0

# Sides of 4.5, 3, 2 and 1 um keep every rectangle between the fill's minimum width of 1 um and its maximum of 5 um.
# The rectangles go in by falling area, the longer side along the layer's routing direction first, so that the smaller
# ones reach the narrow gaps between wires that the larger ones left.
SIDES = (4.5, 3.0, 2.0, 1.0)

# Each 100 um tile is filled up to 35% of its area only. Filled to the last gap, Metal4 and Metal5 went over the deck's
# 60% for the whole layer.
TILE = 100.0
TARGET = 0.35

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


half = um(SPACE / 2)

# keep-out
seal = flat(*EDGE_SEAL).merged()
inside = seal.holes().sized(-um(SEAL_CLEARANCE))
blocks = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("RM_", "bondpad", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        blocks.insert(instance.bbox())
blocks = blocks.merged().sized(um(OUTLINE_CLEARANCE))
keep_out = blocks + flat(*TRANS).sized(um(TRANS_CLEARANCE)) + flat(*NO_FILL)

# fill rectangles
work = db.Layout()
work.dbu = dbu
work_layer = work.layer(1, 0)
free_layer = work.layer(2, 0)
metal_layer = work.layer(3, 0)
board = work.create_cell("board")
batch = work.create_cell("batch")
sizes = sorted(((across, along) for across in SIDES for along in SIDES),
               key=lambda size: (-size[0] * size[1], -size[1]))
patterns = {}
for across, along in sizes:
    for upright in (True, False):
        width, height = (across, along) if upright else (along, across)
        cell = work.create_cell(f"fill_{width}x{height}")
        cell.shapes(work_layer).insert(db.Box(0, 0, um(width), um(height)))
        footprint = db.Box(-half, -half, um(width) + half, um(height) + half)
        patterns.setdefault(upright, []).append((cell.cell_index(), footprint))


def tile_region(layer, tile):
    return db.Region(board.begin_shapes_rec_overlapping(layer, tile)) & db.Region(tile)


# per layer, in tiles
area = inside.bbox()
for name, layer in METALS.items():
    metal = flat(layer, 0) + flat(layer, FILL) + flat(layer, 2)
    free = inside.sized(-half) - keep_out.sized(half) - flat(layer, NO_FILL_DATATYPE).sized(half)
    free -= metal.sized(um(CLEARANCE) - half)
    board.clear()
    board.shapes(free_layer).insert(free)
    board.shapes(metal_layer).insert(metal)
    pieces = db.Region()
    for x in range(area.left, area.right, um(TILE)):
        for y in range(area.bottom, area.top, um(TILE)):
            tile = db.Box(x, y, x + um(TILE), y + um(TILE)) & area
            need = TARGET * tile.area() - tile_region(metal_layer, tile).area()
            if need <= 0:
                continue
            left = tile_region(free_layer, tile)
            for pattern, footprint in patterns[name in UPRIGHT]:
                if need <= 0 or left.is_empty():
                    break
                batch.clear()
                batch.fill_region_multi(left, pattern, footprint, db.Vector(footprint.width(), 0),
                                        db.Vector(0, footprint.height()), db.Vector(0, 0), None, db.Box())
                placed = db.Region()
                for shape in db.Region(batch.begin_shapes_rec(work_layer)).each():
                    if need <= 0:
                        break
                    placed.insert(shape)
                    need -= shape.area()
                pieces += placed
                left -= placed.sized(half)
    top.shapes(layout.layer(layer, FILL)).insert(pieces)
    print(f"fine fill {name}: {pieces.count()} pieces, {pieces.area() * dbu * dbu / 1e6:.3f} mm2")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
