import os

import klayout.db as db

# the kit's fill rules (least width 1.0 um, least space 0.42 um on Metal1 to Metal5) also hold for
# the pieces that the release's fill clipped into notched shapes against slanted edges, so those
# pieces are dropped
path = os.environ["GDS"]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
fill = layout.cell(top.name + "_metal_fill")
if fill is None:
    raise SystemExit(f"fill rules: {path} has no cell {top.name}_metal_fill")

least_width = int(round(1.0 / layout.dbu))
least_space = int(round(0.42 / layout.dbu))
fill_datatype = 22
for name, number in {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}.items():
    layer = layout.layer(number, fill_datatype)
    shapes = fill.shapes(layer)
    pieces = db.Region(shapes)
    pieces.merged_semantics = False
    faults = pieces.width_check(least_width).polygons(1)
    faults += pieces.notch_check(least_space).polygons(1)
    faults += pieces.space_check(least_space).polygons(1)
    kept = pieces.not_interacting(faults)
    shapes.clear()
    shapes.insert(kept)
    print(f"fill rules: {name} {pieces.count() - kept.count()} of {pieces.count()} pieces dropped")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(path, options)
print(f"fill rules: wrote {path}")
