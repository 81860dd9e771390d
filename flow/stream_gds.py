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

# the DEF reader applies a point's extension to the whole path, while the database extends each segment
# by half the width at inner points, so a route ending in a short zero-extension tail came out up to
# 6 nm short (run G1); each such path gets the boxes of its segments as the database has them
def segment_boxes(path):
    points = list(path.each_point())
    half = path.width // 2
    boxes = []
    for index in range(len(points) - 1):
        start, end = points[index], points[index + 1]
        start_extension = path.bgn_ext if index == 0 else half
        end_extension = path.end_ext if index == len(points) - 2 else half
        if start.y == end.y:
            low, high = sorted([(start.x, start_extension), (end.x, end_extension)])
            boxes.append(pya.Box(low[0] - low[1], start.y - half, high[0] + high[1], start.y + half))
        elif start.x == end.x:
            low, high = sorted([(start.y, start_extension), (end.y, end_extension)])
            boxes.append(pya.Box(start.x - half, low[0] - low[1], start.x + half, high[0] + high[1]))
        else:
            return []
    return boxes


patched = 0
top_cell = stream.cell(top)
for layer_index in stream.layer_indexes():
    shapes = top_cell.shapes(layer_index)
    additions = []
    for shape in shapes.each(pya.Shapes.SPaths):
        path = shape.path
        half = path.width // 2
        if path.num_points() > 2 and (path.bgn_ext < half or path.end_ext < half):
            additions.extend(segment_boxes(path))
            patched += 1
    for box in additions:
        shapes.insert(box)
print(f"paths given their segments' boxes: {patched}")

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
