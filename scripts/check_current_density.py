import collections
import csv
import glob
import math
import os
import re
import sys

import odb

import picture

SCALE = 1.25
SHARE = 0.70
BUCKET_UM = 20.0
PICTURE_UM_PER_PIXEL = 5.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")


ir_folder = os.environ.get("DENSITY_IR", "build/signoff/full/ir")
odb_path = os.environ["DENSITY_ODB"]
lef_path = os.environ["DENSITY_LEF"]
picture_folder = os.environ.get("DENSITY_PICTURES", "")
supply_volts = float(os.environ.get("DENSITY_SUPPLY_VOLTS", "1.2"))
need_file(odb_path)
need_file(lef_path)

# limits of the technology LEF, in mA per um of width or per cut
limits = {}
kinds = {}
order = []
with open(lef_path) as stream:
    layer = None
    for line in stream:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
            order.append(layer)
        elif layer and words[:1] == ["TYPE"]:
            kinds[layer] = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
        elif layer and words[:2] == ["END", layer]:
            layer = None
if not limits:
    fail(f"no DCCURRENTDENSITY in {lef_path}")
metals = [name for name in order if kinds.get(name) == "ROUTING"]
cut_between = {}
for index, name in enumerate(order):
    if kinds.get(name) == "CUT" and 0 < index < len(order) - 1:
        below = [layer for layer in order[:index] if kinds.get(layer) == "ROUTING"]
        above = [layer for layer in order[index + 1:] if kinds.get(layer) == "ROUTING"]
        if below and above:
            cut_between[frozenset((below[-1], above[0]))] = name

current_files = sorted(glob.glob(os.path.join(ir_folder, "*.current.csv")))
if not current_files:
    fail(f"no NET.current.csv in {ir_folder}")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
pads = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType().startswith("PAD")]


def on_pad(box):
    return any(box[0] < pad.xMax() and pad.xMin() < box[2] and box[1] < pad.yMax() and pad.yMin() < box[3] for pad in pads)


def buckets(box):
    size = BUCKET_UM * units
    for i in range(int(box[0] // size), int(box[2] // size) + 1):
        for j in range(int(box[1] // size), int(box[3] // size) + 1):
            yield i, j


def bucket_of(x, y):
    size = BUCKET_UM * units
    return int(x // size), int(y // size)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# master coordinates to the die, by hand because the Python binding of dbTransform.apply takes no Rect
ORIENTATIONS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
                "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}


def place(transform, x, y):
    a, b, c, d = ORIENTATIONS[transform.getOrient()]
    offset = transform.getOffset()
    return a * x + b * y + offset[0], c * x + d * y + offset[1]


# supply shapes of one net: wires, vias, and the supply pins of macros and pads
def survey(net):
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = collections.defaultdict(lambda: collections.defaultdict(list))
    cells = collections.defaultdict(lambda: collections.defaultdict(list))
    for swire in net.getSWires():
        for shape in swire.getWires():
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getBlockVia() or shape.getTechVia()
                if shape.getBlockVia() and via.hasParams():
                    params = via.getViaParams()
                    cut = params.getCutLayer().getName()
                    cuts = params.getNumCutRows() * params.getNumCutCols()
                else:
                    cut_boxes = [item for item in via.getBoxes() if item.getTechLayer().getType() == "CUT"]
                    cut = cut_boxes[0].getTechLayer().getName() if cut_boxes else None
                    cuts = len(cut_boxes)
                if cut is None or cuts == 0:
                    fail(f"via {via.getName()} on {net.getName()} has no cuts")
                pad = on_pad(box)
                entry = (box, cut, cuts, pad)
                landing = (box, "pad connection" if pad else "via stack")
                for key in buckets(box):
                    vias[cut][key].append(entry)
                    wires[via.getBottomLayer().getName()][key].append(landing)
                    wires[via.getTopLayer().getName()][key].append(landing)
            else:
                entry = (box, "pad connection" if on_pad(box) else "strap")
                for key in buckets(box):
                    wires[shape.getTechLayer().getName()][key].append(entry)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        kind = inst.getMaster().getType()
        own = inst.getMaster().isBlock() or kind.startswith("PAD")
        transform = inst.getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                corners = [place(transform, geometry.xMin(), geometry.yMin()), place(transform, geometry.xMax(), geometry.yMax())]
                box = (min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners))
                entry = (box, "pad connection" if kind.startswith("PAD") else "macro pin")
                for key in buckets(box):
                    (wires if own else cells)[layer.getName()][key].append(entry)
    return wires, vias, cells


def read_rows(path, columns):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:len(columns)]] != columns:
            fail(f"{path} does not start with the header {','.join(columns)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(columns):
                fail(f"{path} line {number} has {len(row)} fields: {','.join(row)}")
            rows.append((number, row))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path} line {line}: '{text}' is not a finite number")
    return value


MAP_BACKGROUND = (40, 40, 40)
MARK = "#ff40ff"


# blue through green and yellow to red at full scale, white above it
def colour(value):
    stops = [(0.0, (20, 20, 140)), (0.25, (0, 150, 255)), (0.5, (0, 200, 80)), (0.75, (250, 220, 0)), (1.0, (220, 0, 0))]
    if value > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (max(value, 0.0) - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_map(path, title, pixels, full_scale, scale_title, ticks, over_label, worst):
    width = int(math.ceil(die.xMax() / units / PICTURE_UM_PER_PIXEL))
    height = int(math.ceil(die.yMax() / units / PICTURE_UM_PER_PIXEL))
    left, top = 12, 36
    panel = left + width + 24
    drawing = picture.Picture(panel + 170, top + height + 12, "white")
    drawing.text(left, 22, title, size=15, bold=True)

    rows = [[MAP_BACKGROUND] * width for _ in range(height)]
    for (i, j), value in pixels.items():
        if 0 <= i < width and 0 <= j < height:
            rows[height - 1 - j][i] = colour(value / full_scale)
    drawing.raster(left, top, rows)

    # worst point, labelled to the right where the label fits inside the map
    x_um, y_um, lines = worst
    x = left + x_um / PICTURE_UM_PER_PIXEL
    y = top + height - y_um / PICTURE_UM_PER_PIXEL
    room = left + width - (x + 21)
    needed = max(picture.text_width(words) for words in lines)
    side = 1 if room >= needed or room > x - 21 - left else -1
    label_y = min(max(y + 4, top + 16), top + height - 22)
    drawing.circle(x, y, 8, MARK, 2)
    drawing.line(x + side * 8, y, x + side * 18, label_y - 4, MARK, 2)
    for index, words in enumerate(lines):
        drawing.text(x + side * 21, label_y + 15 * index, words, colour="white", anchor="start" if side > 0 else "end",
                     under="#000000")

    colour_bar_height = round(0.6 * height)
    picture.colour_bar(drawing, panel, top, colour_bar_height, colour, ticks, scale_title,
                       over_colour=colour(2.0), over_label=over_label)
    return drawing.save(path)


# widest shape that holds every point, across the segment's direction
# A slanted segment (the solver joins the nodes of neighbouring pad ring cells that way) is taken along its longer
# side: a bus that runs along the pad ring through a 1 um filler is as wide there as in the pads on either side.
def widest(shapes, points, x0, y0, x1, y1):
    best = None
    for box, label in shapes.get(bucket_of(*points[0]), []):
        if all(inside(box, x, y) for x, y in points):
            if abs(x1 - x0) > abs(y1 - y0):
                width = box[3] - box[1]
            elif abs(y1 - y0) > abs(x1 - x0):
                width = box[2] - box[0]
            else:
                width = min(box[2] - box[0], box[3] - box[1])
            if best is None or width > best[0]:
                best = (width, label)
    return best


SEGMENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

failures = 0
nets_done = 0
for current_path in current_files:
    net_name = os.path.basename(current_path)[:-len(".current.csv")]
    net = block.findNet(net_name)
    if net is None:
        fail(f"{net_name} of {current_path} is not a net of {odb_path}")
    wires, vias, cells = survey(net)
    rows = read_rows(current_path, SEGMENT_COLUMNS)


    # each segment against its layer's limit
    # Segments that share one via array run in parallel, so their currents are added before the array is judged.
    items = []
    via_current = collections.defaultdict(float)
    via_entry = {}
    unsized = []
    cell_taps = 0
    for line, row in rows:
        layer0, layer1 = row[0].strip(), row[3].strip()
        x0, y0, x1, y1 = (round(number(current_path, line, row[index]) * units) for index in (1, 2, 4, 5))
        amperes = abs(number(current_path, line, row[6])) * SCALE
        if layer0 == layer1:
            if layer0 not in limits:
                fail(f"{current_path} line {line}: no current limit for {layer0}")
            best = widest(wires[layer0], [(x0, y0), (x1, y1)], x0, y0, x1, y1)
            if best is None:
                # Where the two nodes lie on abutting shapes (pad ring cells, a strap ending on the ring), the narrower
                # of the two is taken.
                ends = [widest(wires[layer0], [point], x0, y0, x1, y1) for point in ((x0, y0), (x1, y1))]
                if None not in ends:
                    best = min(ends)
            if best is None:
                # Taps from a rail into a standard cell's own pin shape belong to the cell and are not judged.
                on_cell = [any(inside(box, x, y) for box, _ in cells[layer0].get(bucket_of(x, y), [])) for x, y in ((x0, y0), (x1, y1))]
                on_wire = [any(inside(box, x, y) for box, _ in wires[layer0].get(bucket_of(x, y), [])) for x, y in ((x0, y0), (x1, y1))]
                if any(on_cell) and all(cell or wire for cell, wire in zip(on_cell, on_wire)):
                    cell_taps += 1
                else:
                    unsized.append((line, row))
                continue
            width_um = best[0] / units
            limit = limits[layer0] * 1e-3 * width_um
            kind = best[1]
            where = f"{x0 / units:.2f},{y0 / units:.2f} to {x1 / units:.2f},{y1 / units:.2f}, {width_um:g} um wide"
            middle = ((x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
            items.append((amperes / (SHARE * limit), layer0, kind, amperes, limit, where, middle))
        else:
            cut = cut_between.get(frozenset((layer0, layer1)))
            if cut is None or cut not in limits:
                fail(f"{current_path} line {line}: no cut layer with a limit between {layer0} and {layer1}")
            # The two nodes of a via need not both lie on its array, so any array that the segment touches is taken.
            low_x, low_y, high_x, high_y = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
            # The segment's box may cross a bucket edge that neither node lies beyond, so every bucket of the box is read.
            found = [entry for key in buckets((low_x, low_y, high_x, high_y)) for entry in vias[cut].get(key, [])
                     if entry[0][0] <= high_x and low_x <= entry[0][2] and entry[0][1] <= high_y and low_y <= entry[0][3]]
            if not found:
                unsized.append((line, row))
                continue
            entry = max(found, key=lambda item: item[2])
            via_current[(cut, entry[0])] += amperes
            via_entry[(cut, entry[0])] = entry
    for key, amperes in via_current.items():
        cut, (box, _, cuts, pad) = key[0], via_entry[key]
        limit = limits[cut] * 1e-3 * cuts
        kind = "pad connection" if pad else "via stack"
        where = f"{(box[0] + box[2]) / 2 / units:.2f},{(box[1] + box[3]) / 2 / units:.2f}, {cuts} cuts"
        middle = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
        items.append((amperes / (SHARE * limit), cut, kind, amperes, limit, where, middle))

    if unsized:
        line, row = unsized[0]
        print(f"FAIL: {net_name} has {len(unsized)} segments on no supply shape of the database, first at line {line}: {','.join(row)}")
        failures += 1
    if not items:
        fail(f"{net_name}: no segment was judged")

    # worst items per layer
    print(f"{net_name}: {len(rows)} segments, {cell_taps} of them taps to cell pins, at {SCALE} times the current, "
          f"bar {100 * SHARE:.0f}% of the DC limit")
    print(f"{'layer':<10} {'items':>7} {'limit mA':>9} {'worst mA':>9} {'of bar':>7}  kind, place")
    by_layer = collections.defaultdict(list)
    for item in items:
        by_layer[item[1]].append(item)
    over = [item for item in items if item[0] > 1.0]
    for layer in [name for name in order if name in by_layer]:
        ranked = sorted(by_layer[layer], reverse=True)
        for rank, (use, _, kind, amperes, limit, where, _) in enumerate(ranked[:3]):
            label = layer if rank == 0 else ""
            count = str(len(ranked)) if rank == 0 else ""
            print(f"{label:<10} {count:>7} {1e3 * limit:9.3f} {1e3 * amperes:9.4f} {100 * use:6.1f}%  {kind}, {where}")
    for kind in ("strap", "via stack", "pad connection", "macro pin"):
        ranked = sorted(item for item in items if item[2] == kind)
        if ranked:
            use, layer, _, amperes, _, where, _ = ranked[-1]
            print(f"worst {kind}: {100 * use:.1f}% of the bar on {layer} at {where}")
    for use, layer, kind, amperes, limit, where, _ in sorted(over, reverse=True)[:10]:
        print(f"FAIL: {net_name} {kind} on {layer} carries {1e3 * amperes:.4f} mA, {100 * use:.1f}% of {100 * SHARE:.0f}% "
              f"of its {1e3 * limit:.3f} mA limit, at {where}")
    if over:
        print(f"FAIL: {net_name} has {len(over)} items over the bar")
        failures += 1
    nets_done += 1

    # pictures
    if not picture_folder:
        continue
    voltage_path = os.path.join(ir_folder, f"{net_name}.voltage.csv")
    need_file(voltage_path)
    ground = net.getSigType() == "GROUND"
    drops = []
    for line, row in read_rows(voltage_path, VOLTAGE_COLUMNS):
        volts = number(voltage_path, line, row[5])
        drop = volts if ground else supply_volts - volts
        drops.append((number(voltage_path, line, row[3]), number(voltage_path, line, row[4]), SCALE * drop))
    worst_drop = max(drop for _, _, drop in drops)
    print(f"{net_name} drop at {SCALE} times the current: {1e3 * worst_drop:.2f} mV ({100 * worst_drop / supply_volts:.2f}%)")
    drop_pixels = {}
    for x, y, drop in drops:
        key = (int(x / PICTURE_UM_PER_PIXEL), int(y / PICTURE_UM_PER_PIXEL))
        drop_pixels[key] = max(drop_pixels.get(key, 0.0), drop)
    use_pixels = {}
    for use, _, _, _, _, _, (x, y) in items:
        key = (int(x / PICTURE_UM_PER_PIXEL), int(y / PICTURE_UM_PER_PIXEL))
        use_pixels[key] = max(use_pixels.get(key, 0.0), use)
    # drop is drawn against 2% of the supply, current against the bar
    full_mv = 1e3 * 0.02 * supply_volts
    x, y, drop = max(drops, key=lambda node: node[2])
    worst_node = (x, y, [f"worst {1e3 * drop:.2f} mV", f"at ({x:.1f}, {y:.1f}) um"])
    use, layer, _, _, _, _, (x, y) = max(items)
    worst_item = (x, y, [f"worst {100 * use:.1f}% on {layer}", f"at ({x:.1f}, {y:.1f}) um"])
    pictures = [(f"meilen_bd_ir_{net_name}.png", f"{net_name} IR drop, currents scaled by {SCALE:g}", drop_pixels,
                 0.02 * supply_volts, ["IR drop, mV", f"full scale 2% of {supply_volts:g} V"],
                 [(k / 4, f"{full_mv * k / 4:g}") for k in range(5)], f"> {full_mv:g}", worst_node),
                (f"meilen_bd_current_{net_name}.png", f"{net_name} current density, currents scaled by {SCALE:g}",
                 use_pixels, 1.0, ["current, % of bar", f"100% is the bar, {100 * SHARE:.0f}% of", "the DC current limit"],
                 [(k / 4, f"{25 * k}") for k in range(5)], "> 100", worst_item)]
    for name, *drawn in pictures:
        path = os.path.join(picture_folder, name)
        os.makedirs(picture_folder, exist_ok=True)
        tool = write_map(path, *drawn)
        if tool:
            print(f"picture {path} ({PICTURE_UM_PER_PIXEL:g} um a pixel, by {tool})")
        else:
            print("no picture: ImageMagick is not on this machine")

if nets_done == 0:
    fail("no net was judged")
if failures:
    print(f"CURRENT DENSITY FAILED ({failures})")
    sys.exit(1)
print("CURRENT DENSITY PASSED")
