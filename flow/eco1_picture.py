import re
import sys

import klayout.db as db
import pya

# klayout -zz -r flow/eco1_picture.py -rd def_file=... -rd cells=...
#   -rd lef_files="A B ..." -rd picture=... -rd width=N
names = globals()
lef_files = names["lef_files"].split()
width = int(names.get("width", "1200"))

# The reader gives the LEF's cells no outline, so each instance's box is
# made from its macro's size and its placement.
sizes = {}
for path in lef_files:
    with open(path) as handle:
        for macro, width_um, height_um in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                     handle.read(), re.M | re.S):
            sizes[macro] = (float(width_um), float(height_um))

# cells alone, without wires, pins or a layer map
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
for part in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
             "blockages", "placement_blockages", "regions", "labels", "lef_labels"):
    setattr(config, "produce_" + part, False)
layout = db.Layout()
layout.read(names["def_file"], options)
top = layout.top_cell()
name_key = config.instance_property_name

# the DEF reader drops the escapes of the layout tool's names
with open(names["cells"]) as handle:
    eco_cells = {line.strip().replace("\\", "") for line in handle if line.strip()}

# one box a cell, on layers of their own: released cells, memories, the
# ECO's cells, and the outline
marks = pya.Layout()
marks.dbu = layout.dbu
canvas = marks.create_cell("eco")
released = marks.layer(1, 0)
memories = marks.layer(2, 0)
added = marks.layer(3, 0)
outline = marks.layer(4, 0)
bounds = top.bbox()
canvas.shapes(outline).insert(pya.Box(bounds.left, bounds.bottom, bounds.right, bounds.top))
found = 0
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    name = instance.property(name_key)
    if name is None:
        continue
    name = str(name).replace("\\", "")
    size_x, size_y = sizes[cell.name]
    bounds = db.DBox(0, 0, size_x, size_y).transformed(instance.dcplx_trans)
    box = pya.DBox(bounds.left, bounds.bottom, bounds.right, bounds.top).to_itype(marks.dbu)
    if name in eco_cells:
        canvas.shapes(added).insert(box)
        found += 1
    elif cell.name.startswith("fakeram"):
        canvas.shapes(memories).insert(box)
    else:
        canvas.shapes(released).insert(box)
if found != len(eco_cells):
    print(f"error: {len(eco_cells) - found} of the ECO's {len(eco_cells)} cells are not in {names['def_file']}")
    sys.exit(1)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(marks, False)
view.clear_layers()
for source, colour, pattern in (("4/0", 0xa0a0a0, 1), ("2/0", 0x4060c0, 0), ("1/0", 0x707070, 0), ("3/0", 0xff3030, 0)):
    node = pya.LayerPropertiesNode()
    node.source = f"{source}@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(names["picture"], width, int(width * box.height() / box.width()))
print(f"picture: {found} ECO cells of {canvas.shapes(added).size() + canvas.shapes(released).size()} cells marked")
