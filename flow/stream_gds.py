# GDS of a DEF, with the kit's cell layouts merged in and the platform's layer map
#
# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=D -rd gds_file=G -rd lyt_file=T
#   -rd lef_files="L..." -rd cell_gds="C..." -rd allow_empty=REGEX

import re
import sys

import klayout.db as db

# Via layers of the platform's layer map (V1 to V8), which every routed block has
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]
PIN_DATATYPE = 251


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
# The .lyt names its LEFs relative to the DEF's folder. The full paths are given here instead, so
# the DEF can stand anywhere and keeps its vias.
config.lef_files = lef_files.split()
config.read_lef_with_def = False
# Cells come from their GDS and never from LEF abstracts, whose obstructions would be drawn as metal.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{def_file} gives {len(tops)} top cells")
top = tops[0]

for path in cell_gds.split():
    layout.read(path)

# Cells still without a layout may only be the macros that the kit ships as abstracts
empty_allowed = re.compile(allow_empty)
allowed = []
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if empty_allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            allowed.append(cell.name)
        else:
            missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Keep the design alone: the cell libraries' unused cells go
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())

vias = 0
for layer, datatype in VIA_LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        vias += db.Region(top.begin_shapes_rec(index)).count()
pins = 0
for info in layout.layer_infos():
    if info.datatype == PIN_DATATYPE:
        pins += top.shapes(layout.layer(info)).size()
if vias == 0:
    fail("the layout has no vias; the LEFs were not found")
if pins == 0:
    fail(f"the top cell has no pin shapes on datatype {PIN_DATATYPE}")

layout.write(gds_file)
print(f"stream_gds: {gds_file}: top {top.name}, {len(keep) - 1} cells, {vias} vias, "
      f"{pins} pin shapes, empty cells allowed: {' '.join(sorted(set(allowed))) or 'none'}")
