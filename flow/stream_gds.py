# klayout -b -r flow/stream_gds.py -rd def_file=... -rd gds_out=... -rd top=... -rd layer_map=... -rd lefs="..." -rd gds_in="..." -rd allow_empty=REGEX
import re
import sys

import pya

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
# the layer map file names its LEF relative to the DEF, so the LEFs are given by absolute path instead
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell views from the kit's GDS, keeping the vias that the DEF brought
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_in.split():
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty)
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"cell {cell.name} has no layout, as allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

stream.write(gds_out)
print(f"wrote {gds_out}: {sum(1 for _ in stream.each_cell())} cells")
sys.exit(1 if errors else 0)
