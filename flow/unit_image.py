import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import picture

UM_PER_PIXEL = 3.5

# units by the block instance under u_core, in legend order
UNITS = [
    ("correlator", (31, 119, 180), ["u_corr"]),
    ("energy", (255, 127, 14), ["u_energy"]),
    ("CFAR", (44, 160, 44), ["u_cfar"]),
    ("peak", (214, 39, 40), ["u_peak"]),
    ("estimator", (148, 103, 189), ["u_est"]),
    ("histories", (140, 86, 75), ["u_chist", "u_shist"]),
    ("report path", (227, 119, 194), ["u_drain", "u_rpt_fifo", "u_rpt_tx"]),
    ("SPI and registers", (188, 189, 34), ["u_spi", "u_regs"]),
    ("BIST", (23, 190, 207), ["u_mbist"]),
    ("sample FIFO", (240, 200, 0), ["u_smp_fifo"]),
    ("clock and reset", (0, 0, 0), ["u_clk_rst"]),
]
OTHER = ("clock tree, buffers, other logic", (150, 150, 150))
PHYSICAL = ("fill, decap and antenna cells", (215, 215, 215))
PADS = ("pad ring", (200, 208, 220))
MACRO = ("SRAM macro", (236, 240, 246))
BACKGROUND = (255, 255, 255)

odb_path = os.environ["ROUTED_ODB"]
output = os.environ["UNIT_PICTURE"]
if not os.path.isfile(odb_path):
    print(f"FAIL: {odb_path} is missing")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width = int(math.ceil(die.dx() / units / UM_PER_PIXEL))
height = int(math.ceil(die.dy() / units / UM_PER_PIXEL))

# classes, by index into the colour table
classes = [(name, rgb) for name, rgb, _ in UNITS] + [OTHER, PHYSICAL, PADS, MACRO]
unit_of = {block_name: index for index, (_, _, names) in enumerate(UNITS) for block_name in names}
other, physical, pads, macro = range(len(UNITS), len(classes))
counts = [0] * len(classes)


def classify(inst):
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock():
        return macro
    if kind.startswith("PAD") or kind == "COVER":
        return pads
    if kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP"):
        return physical
    parts = re.split(r"[/.]", inst.getName())
    if len(parts) > 2 and parts[0] == "u_core" and parts[1] in unit_of:
        return unit_of[parts[1]]
    return other


# area of each class in each pixel
cover = {}
macros = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    kind = classify(inst)
    counts[kind] += 1
    box = inst.getBBox()
    if kind == macro:
        macros.append((inst.getName(), box))
    x0 = (box.xMin() - die.xMin()) / units / UM_PER_PIXEL
    x1 = (box.xMax() - die.xMin()) / units / UM_PER_PIXEL
    y0 = (box.yMin() - die.yMin()) / units / UM_PER_PIXEL
    y1 = (box.yMax() - die.yMin()) / units / UM_PER_PIXEL
    for i in range(int(x0), min(int(math.ceil(x1)), width)):
        share_x = min(x1, i + 1) - max(x0, i)
        for j in range(int(y0), min(int(math.ceil(y1)), height)):
            share = share_x * (min(y1, j + 1) - max(y0, j))
            areas = cover.setdefault((i, j), {})
            areas[kind] = areas.get(kind, 0.0) + share

# each pixel takes the class with the most area, and stays empty where a quarter or less of it is covered
rows = []
for row in range(height):
    j = height - 1 - row
    line = []
    for i in range(width):
        areas = cover.get((i, j))
        if areas and sum(areas.values()) > 0.25:
            line.append(classes[max(areas, key=areas.get)][1])
        else:
            line.append(BACKGROUND)
    rows.append(line)

margin = 12
title_height = 34
panel = margin + width + 28
drawing = picture.Picture(panel + 290, title_height + height + margin, "white")
drawing.text(margin, 24, "meilen_bd units", size=16, bold=True)
drawing.raster(margin, title_height, rows)
drawing.box(margin, title_height, margin + width, title_height + height, outline="#404040")


def to_picture(x, y):
    return margin + (x - die.xMin()) / units / UM_PER_PIXEL, title_height + height - (y - die.yMin()) / units / UM_PER_PIXEL


left, bottom = to_picture(core.xMin(), core.yMin())
right, top = to_picture(core.xMax(), core.yMax())
drawing.box(left, top, right, bottom, outline="#a0a0a0")


# macros outlined and named by their wrapper
for name, box in sorted(macros):
    left, bottom = to_picture(box.xMin(), box.yMin())
    right, top = to_picture(box.xMax(), box.yMax())
    drawing.box(left, top, right, bottom, outline="#202020", width=1.5)
    parts = re.split(r"[/.]", name)
    label = parts[-2] if len(parts) > 2 else name
    drawing.text((left + right) / 2, (top + bottom) / 2 + 5, label, size=13, anchor="middle")

# global route overflow
# CONGESTION_REPORT names the router's congestion report, and each overflowing gcell is drawn in red.
congested = 0
if os.environ.get("CONGESTION_REPORT"):
    with open(os.environ["CONGESTION_REPORT"]) as report:
        for line in report:
            found = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)", line)
            if found:
                x0, y0, x1, y1 = (float(value) * units for value in found.groups())
                left, bottom = to_picture(x0, y0)
                right, top = to_picture(x1, y1)
                drawing.box(left - 1, top - 1, right + 1, bottom + 1, outline="#e00000", width=1.5)
                congested += 1

# legend
drawing.text(panel, title_height + 12, "standard cells", size=13, bold=True)
entries = [(rgb, f"{name} ({counts[index]})") for index, (name, rgb) in enumerate(classes[:physical + 1])]
bottom = picture.legend(drawing, panel, title_height + 24, entries)
drawing.text(panel, bottom + 22, "blocks", size=13, bold=True)
bottom = picture.legend(drawing, panel, bottom + 34, [(PADS[1], PADS[0]), (MACRO[1], f"{MACRO[0]} ({counts[macro]})")])
source = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(odb_path))), os.path.basename(odb_path))
drawing.text(panel, bottom + 22, f"from {source}", size=11, colour="#505050")
drawing.text(panel, bottom + 38, f"{UM_PER_PIXEL:g} um a pixel", size=11, colour="#505050")
drawing.text(panel, bottom + 54, "supplies and signal routing not drawn", size=11, colour="#505050")
if os.environ.get("CONGESTION_REPORT"):
    drawing.text(panel, bottom + 70, f"{congested} gcells over capacity in red", size=11, colour="#e00000")

tool = drawing.save(output)
if tool is None:
    print("FAIL: no picture, ImageMagick is not on this machine")
    sys.exit(1)
print(f"picture {output} ({width} x {height} pixels for the die, by {tool})")
