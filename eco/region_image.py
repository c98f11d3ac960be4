import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import picture

PIXELS_PER_UM = 8
MARGIN_UM = 25
NEW = "#d62728"
CONNECTION = "#1f4fbf"
CELL = "#c8c8c8"
FILL = "#f2f2f2"


def read(path):
    if not os.path.isfile(path):
        print(f"FAIL: {path} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


block = read(os.environ["ECO_ODB"])
start_names = {inst.getName() for inst in read(os.environ["ECO_START"]).getInsts()}
output = os.environ["PICTURE"]
units = block.getDbUnitsPerMicron()


def is_fill(inst):
    return inst.getMaster().getName().startswith("sg13g2_fill")


added = [inst for inst in block.getInsts() if inst.getName() not in start_names and not is_fill(inst)]
if not added:
    print("FAIL: no cell was added")
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


# new cells within 40 um of each other share a picture
clusters = []
for inst in added:
    x, y = centre(inst)
    for cluster in clusters:
        if any(abs(x - cx) + abs(y - cy) < 40 for cx, cy in (centre(other) for other in cluster)):
            cluster.append(inst)
            break
    else:
        clusters.append([inst])

# nets with a new pin, drawn as lines between a new cell and each pin that it joins
links = set()
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            links.add(net.getName())


def pins(net):
    driver = None
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
        else:
            loads.append(iterm.getInst())
    return driver, loads


added_names = {inst.getName() for inst in added}
stem = os.path.splitext(output)[0]
for index, cluster in enumerate(clusters):
    xs = [centre(inst)[0] for inst in cluster]
    ys = [centre(inst)[1] for inst in cluster]
    left, right = min(xs) - MARGIN_UM, max(xs) + MARGIN_UM
    bottom, top = min(ys) - MARGIN_UM, max(ys) + MARGIN_UM
    right = max(right, left + 80)
    width = (right - left) * PIXELS_PER_UM
    height = (top - bottom) * PIXELS_PER_UM + 30

    def to_pixel(x, y):
        return ((x - left) * PIXELS_PER_UM, 30 + (top - y) * PIXELS_PER_UM)

    drawing = picture.Picture(width, height, "white")
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() / units < left or box.xMin() / units > right or box.yMax() / units < bottom or box.yMin() / units > top:
            continue
        x0, y1 = to_pixel(box.xMin() / units, box.yMin() / units)
        x1, y0 = to_pixel(box.xMax() / units, box.yMax() / units)
        if inst.getName() in added_names:
            drawing.box(x0, y0, x1, y1, fill=NEW, outline="black")
        else:
            drawing.box(x0, y0, x1, y1, fill=FILL if is_fill(inst) else CELL, outline="#808080")
    for name in sorted(links):
        driver, loads = pins(block.findNet(name))
        if driver is None:
            continue
        for load in loads:
            if driver.getName() not in added_names and load.getName() not in added_names:
                continue
            sx, sy = to_pixel(*centre(driver))
            ex, ey = to_pixel(*centre(load))
            drawing.line(sx, sy, ex, ey, CONNECTION, width=2)
    for inst in cluster:
        x, y = to_pixel(*centre(inst))
        label = inst.getMaster().getName().replace("sg13g2_", "")
        drawing.text(x, y - 14, label, size=11, colour="black", anchor="middle", under="white")
    drawing.text(8, 20, f"new cells in red, their connections in blue; x {left:.0f} to {right:.0f} um, y {bottom:.0f} to {top:.0f} um",
                 size=13, colour="black")
    path = f"{stem}_{index}.png"
    tool = drawing.save(path)
    if tool is None:
        print("FAIL: no ImageMagick to draw with")
        sys.exit(1)
    print(f"region picture {path}: {len(cluster)} new cells, {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")
