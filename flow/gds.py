import os
import subprocess
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
macros = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]


# the flow platform's copy of a kit view where it has one, as the layout was made with
def kit_view(library, kind, name):
    copy = os.path.join(platform, kind, name)
    if os.path.exists(copy):
        return copy
    return os.path.join(kit, "libs.ref", library, kind, name)


lefs = [
    kit_view("sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    kit_view("sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    kit_view("sg13g2_io", "lef", "sg13g2_io.lef"),
    kit_view("sg13g2_io", "lef", "bondpad_70x70.lef"),
] + [kit_view("sg13g2_sram", "lef", macro + ".lef") for macro in macros]
cell_layouts = [
    kit_view("sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    kit_view("sg13g2_io", "gds", "sg13g2_io.gds"),
    kit_view("sg13g2_io", "gds", "bondpad_70x70.gds"),
] + [kit_view("sg13g2_sram", "gds", macro + ".gds") for macro in macros]
output = os.environ["GDS"]
work = os.path.dirname(output)

# design and wiring from the DEF, cells as their LEF abstracts for now
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
print(f"gds: read {os.environ['DEF']}, top cell {top.name}")

# the kit's layouts replace the abstracts
drawn = set()
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, replace)
    print(f"gds: cells from {path}")
# vias and the metal fill are cells that the DEF itself draws
own = {top.name + "_DEF_FILL"}
missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if layout.cell(index).name not in drawn | own and not layout.cell(index).name.startswith("VIA")})
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# seal ring over the whole die, from the kit's own generator, whose ring has its width along y
die = top.bbox()
seal = os.path.join(work, "sealring.gds")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r",
                os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "sealring.py"),
                "-rd", f"width={die.height() * layout.dbu}", "-rd", f"height={die.width() * layout.dbu}",
                "-rd", f"output={seal}"], check=True, env=environment)
ring = db.Layout()
ring.read(seal)
ring.top_cell().name = top.name + "_sealring"
seal_cell = layout.create_cell(top.name + "_sealring")
seal_cell.copy_tree(ring.top_cell())
top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans(die.left, die.bottom)))
print(f"gds: seal ring {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um")

# active and poly fill in the room that no cell takes, inside the seal ring
def um(value):
    return int(round(value / layout.dbu))


activ_filler = layout.layer(1, 22)
poly_filler = layout.layer(5, 22)
boxes = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if instance.cell_index != seal_cell.cell_index() and name not in own and not name.startswith("VIA"):
        boxes.append(db.Box(instance.bbox()))
cells = db.Region(boxes)
# the keep-out covers the kit's spacing from filler to the devices, wells and blocks inside the cells
keepout = cells.merged().sized(um(1.5))
# the seal ring's Activ ends 36.4 um inside the die edge and needs 4.9 um to the next Activ, so the
# fill starts 45 um in; the bond pads took 0.45 mm2 of the fill ring, and the global Activ density
# fell under its 35% minimum until the squares grew to 4.55 um (0.45 um apart at their corners,
# against 0.42) with the poly squares centred between them, 1 um from each
inside = db.Region(die.enlarged(-um(45), -um(45)))
room = inside - keepout
fill = layout.create_cell(top.name + "_fill")
pitch = um(5.0)
activ_size = um(4.55)
poly_size = um(3.0)
poly_offset = (pitch - poly_size) // 2
for x, y in ((0, 0), (pitch, pitch)):
    fill.shapes(activ_filler).insert(db.Box(x, y, x + activ_size, y + activ_size))
for x, y in ((pitch, 0), (0, pitch)):
    fill.shapes(poly_filler).insert(db.Box(x + poly_offset, y + poly_offset, x + poly_offset + poly_size, y + poly_offset + poly_size))
tile = db.Box(0, 0, 2 * pitch, 2 * pitch)
top.fill_region(room, fill.cell_index(), tile, db.Point(0, 0))
filled = sum(1 for _ in top.each_inst() if _.cell_index == fill.cell_index())
print(f"gds: {room.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of free room, fill tiles {filled}")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"gds: wrote {output}")
