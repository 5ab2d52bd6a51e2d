import os
import time

import klayout.db as db

path = os.environ["GDS"]
start = time.time()
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
print(f"fill: read {path}, top cell {top.name}")


def um(value):
    return int(round(value / layout.dbu))


# metal1 to metal5 take pieces of 4 um at most, 1.2 um apart, which keeps open areas below the 60% maximum
pieces = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
piece, piece_space, clearance, least_width = 4.0, 1.2, 0.6, 1.0
# metal2 is short of its global minimum between the dense vertical wires, so it gets closer spacing
close_spacing = {"Metal2": (0.6, 0.5)}
squares = {"TopMetal1": 126, "TopMetal2": 134}
square, square_space, square_clearance = 10.0, 3.0, 3.0
fill_datatype = 22

# macros, the pad ring and its bond pads take no fill at all, and the seal ring with its keep-out takes the outer 60 um
die = top.bbox()
inside = db.Region(die.enlarged(-um(60), -um(60)))
blocked = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("RM_IHPSG13_"):
        blocked.append(db.Box(instance.bbox()).enlarged(um(2.0), um(2.0)))
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")):
        blocked.append(db.Box(instance.bbox()).enlarged(um(5.0), um(5.0)))
keepout = db.Region(blocked).merged()

# standard cells are kept clear on Metal1, which gets its fill inside them further down
rows = [db.Box(instance.bbox()) for instance in top.each_inst()
        if layout.cell(instance.cell_index).name.startswith("sg13g2_")
        and not layout.cell(instance.cell_index).name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler"))]
cell_area = db.Region(rows).merged().sized(um(1.0))
room = inside - keepout
print(f"fill: {len(blocked)} macro and pad cells kept clear")

# the router's fill left Metal2 below the global minimum, so it is replaced here by a denser one
kit_cells = ("sg13g2_", "RM_IHPSG13_")
fill = layout.create_cell(top.name + "_metal_fill")


def drawn_shapes(layer, skip_cells):
    drawn = db.Region()
    for datatype in (0, 2):
        shapes = top.begin_shapes_rec(layout.layer(layer, datatype))
        for pattern in skip_cells:
            shapes.unselect_cells(pattern)
        drawn.insert(shapes)
    return drawn


def grid(size, space):
    boxes = []
    area = room.bbox()
    pitch = um(size + space)
    for y in range(area.bottom, area.top - um(size), pitch):
        for x in range(area.left, area.right - um(size), pitch):
            boxes.append(db.Box(x, y, x + um(size), y + um(size)))
    return db.Region(boxes)


for layer in list(pieces.values()) + list(squares.values()):
    for cell in layout.each_cell():
        if not cell.name.startswith(kit_cells):
            cell.shapes(layout.layer(layer, fill_datatype)).clear()

for name, layer in pieces.items():
    space, wire_space = close_spacing.get(name, (piece_space, clearance))
    if name == "Metal1":
        forbidden = drawn_shapes(layer, ["sg13g2_*", "RM_IHPSG13_*"]).sized(um(wire_space)) + cell_area
    else:
        forbidden = drawn_shapes(layer, ["RM_IHPSG13_*"]).sized(um(wire_space))
    free = (room - forbidden) & grid(piece, space)
    placed = free.sized(-um(least_width / 2)).sized(um(least_width / 2)) & free
    fill.shapes(layout.layer(layer, fill_datatype)).insert(placed)
    print(f"fill: {name} {placed.count()} pieces, {placed.area() * layout.dbu ** 2 / 1e6:.3f} mm2"
          f" ({time.time() - start:.0f} s)")

blocks = grid(square, square_space)
for name, layer in squares.items():
    forbidden = drawn_shapes(layer, ["RM_IHPSG13_*"]).sized(um(square_clearance))
    placed = blocks.inside(room).not_interacting(forbidden)
    fill.shapes(layout.layer(layer, fill_datatype)).insert(placed)
    print(f"fill: {name} {placed.count()} squares, {placed.area() * layout.dbu ** 2 / 1e6:.3f} mm2"
          f" ({time.time() - start:.0f} s)")

# metal1 inside the standard cells, in each cell's own free room and clear of its outline, so no neighbour can come closer
boundary = layout.layer(189, 4)
metal1 = [layout.layer(8, 0), layout.layer(8, 2)]
cell_fill = {}
for cell in layout.each_cell():
    if not cell.name.startswith("sg13g2_") or cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        continue
    outline = db.Region(cell.begin_shapes_rec(boundary))
    if outline.is_empty():
        continue
    drawn = db.Region()
    for layer in metal1:
        drawn.insert(cell.begin_shapes_rec(layer))
    free = outline.sized(-um(clearance)) - drawn.sized(um(clearance))
    cuts = []
    area = outline.bbox()
    for y in range(area.bottom, area.top, um(piece + piece_space)):
        for x in range(area.left, area.right, um(piece + piece_space)):
            cuts.append(db.Box(x, y, x + um(piece), y + um(piece)))
    free &= db.Region(cuts)
    free = free.sized(-um(least_width / 2)).sized(um(least_width / 2)) & free
    if not free.is_empty():
        cell_fill[cell.cell_index()] = free
placed = db.Region()
for instance in top.each_inst():
    if instance.cell_index in cell_fill:
        placed.insert(cell_fill[instance.cell_index].transformed(instance.trans))
routed = db.Region()
for layer in metal1:
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_cells("sg13g2_*")
    shapes.unselect_cells("RM_IHPSG13_*")
    routed.insert(shapes)
placed = placed.not_interacting(routed.sized(um(clearance) - 1)).inside(room)
fill.shapes(layout.layer(8, fill_datatype)).insert(placed)
print(f"fill: Metal1 in cell rows {placed.count()} pieces, {placed.area() * layout.dbu ** 2 / 1e6:.3f} mm2"
      f" ({time.time() - start:.0f} s)")

# the kit's fill rules hold on every metal from Metal1 to Metal5: each piece at least 1.0 um wide and
# 0.42 um from the next, its notches included. A piece clipped against the slanted corners of the
# sized wires can come out notched or with a neck, so every piece that such a check marks is dropped,
# on the merged layer as the kit's deck reads it, until none is marked
least_space = 0.42
for name, layer in pieces.items():
    shapes = fill.shapes(layout.layer(layer, fill_datatype))
    before = shapes.size()
    for _ in range(5):
        merged = db.Region(shapes)
        faults = merged.width_check(um(least_width)).polygons(1)
        # pieces that touch at a corner stay apart for the space check, as in the kit's deck
        merged.min_coherence = True
        faults += merged.space_check(um(least_space)).polygons(1)
        if faults.is_empty():
            break
        each = db.Region(shapes)
        each.merged_semantics = False
        kept = each.not_interacting(faults)
        shapes.clear()
        shapes.insert(kept)
    else:
        raise SystemExit(f"fill: {name} still breaks the fill width or space rule after five rounds")
    print(f"fill: {name} {before - shapes.size()} of {before} pieces dropped by the fill width and space rules")

top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(path, options)
print(f"fill: wrote {path} ({time.time() - start:.0f} s)")
