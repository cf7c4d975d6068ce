"""Compares two GDS files mask by mask: the merged shapes of each layer, XORed.

Run in KLayout: klayout -b -r eco3/mask_diff.py -rd start=A.gds -rd final=B.gds -rd report=R.txt
[-rd held="M1 M6 ..."]. Each mask is listed as changed, with the area of its difference, or as
unchanged. The run stops with an error when a held mask changed or a file holds no shapes on a
metal layer, so that an empty read never passes.
"""

import klayout.db as db

MASKS = {
    "M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
    "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0),
    "M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0),
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


start_layout = load(start)  # noqa: F821 (set by -rd)
final_layout = load(final)  # noqa: F821
held_masks = held.split() if "held" in globals() else []  # noqa: F821
store = db.DeepShapeStore()
store.threads = 4
lines = []
changed = []
for name, (number, datatype) in MASKS.items():
    regions = []
    for layout in (start_layout, final_layout):
        index = layout.find_layer(number, datatype)
        if index is None:
            region = db.Region()
        else:
            region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
        regions.append(region)
    if name.startswith("M") and (regions[0].is_empty() or regions[1].is_empty()):
        raise RuntimeError(f"{name} has no shapes in one of the files")
    difference = regions[0] ^ regions[1]
    area = difference.area() / 1e6
    if difference.is_empty():
        lines.append(f"{name} unchanged")
    else:
        changed.append(name)
        lines.append(f"{name} changed, {difference.count()} shapes, {area:.4f} um2 of difference")
lines.append("masks changed: " + (" ".join(changed) or "none"))
broken = [name for name in changed if name in held_masks]
if held_masks:
    lines.append("held masks changed: " + (" ".join(broken) or "none"))
with open(report, "w") as out:  # noqa: F821
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
if broken:
    raise RuntimeError(f"held masks changed: {' '.join(broken)}")
