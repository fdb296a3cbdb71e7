import re
import sys

import klayout.db as db

# klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... -rd tech_file=...
#   -rd lef_files="A B ..." -rd cell_gds="A B ..." -rd black_boxes=REGEX
names = globals()
def_file = names["def_file"]
gds_file = names["gds_file"]
tech_file = names["tech_file"]
lef_files = names["lef_files"].split()
cell_gds = names["cell_gds"].split()
black_boxes = names.get("black_boxes", "")

# DEF with the reduced technology
# The LEF paths are given in full, because those of the .lyt count from the
# folder of the DEF and are lost without an error when it lies elsewhere.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# The placement blockages and regions of the DEF are left out. They are no
# mask layers, and the kit's layer map has no number for them.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts replace the LEF views
library = db.Layout()
for path in cell_gds:
    library.read(path)
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if black_boxes and re.fullmatch(black_boxes, cell.name):
            continue
        if cell.name.startswith("VIA") or cell.is_proxy():
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    print("error: no layout for " + ", ".join(sorted(missing)[:20]))
    sys.exit(1)

# nothing may lie on V7, M8, V8 or M9 (75, 80, 85, 90)
above = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (75, 80, 85, 90):
        for cell in layout.each_cell():
            above += cell.shapes(index).size()
print(f"cells from their layouts: {replaced}, shapes above M7: {above}")
if above:
    print("error: shapes above the top routing layer")
    sys.exit(1)

# without time stamps a GDS rebuilt from the same DEF is the same byte for byte
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"wrote {gds_file}")
