import os
import sys

import klayout.db

path = os.path.join(os.environ["VIEWS_DIR"], "meilen_bd.gds")
top_name = "meilen_bd"
least_layers = int(os.environ["VIEWS_GDS_LAYERS"])

# layers of the kit's map that only the merged cells, the seal ring and the fill draw
required = {"GatPoly": (5, 0), "EdgeSeal": (39, 0), "Activ fill": (1, 22), "Metal1 fill": (8, 22)}

if not os.path.isfile(path) or os.path.getsize(path) == 0:
    print(f"FAIL: {path} is missing or empty")
    sys.exit(1)

layout = klayout.db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"FAIL: {path} does not read: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
print(f"figure top {'/'.join(tops)}")
if tops != [top_name]:
    print(f"FAIL: the top cells are {', '.join(tops) or 'none'}, not {top_name} alone")
    sys.exit(1)
top = layout.top_cell()

drawn = [layout.get_info(index) for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
print(f"figure layers {len(drawn)}")
if len(drawn) < least_layers:
    print(f"FAIL: {len(drawn)} layers hold shapes, fewer than {least_layers}")

pairs = {(info.layer, info.datatype) for info in drawn}
for name, pair in required.items():
    if pair not in pairs:
        print(f"FAIL: no {name} ({pair[0]}/{pair[1]})")

seal = [cell.name for cell in layout.each_cell() if "sealring" in cell.name.lower()]
print(f"figure seal_ring {'/'.join(seal) or 'none'}")
if not seal:
    print("FAIL: no seal ring cell")

box = top.dbbox()
print(f"figure width_um {box.width():.3f}")
print(f"figure height_um {box.height():.3f}")
print("read done")
