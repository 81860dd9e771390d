# openroad -python -exit eco/layout_image.py RELEASED_DB ECO_DB NEW_CELLS PICTURE
# the released block beside its ECO, cells faded by unit, the ECO's new cells as large green marks
import struct
import sys
import zlib

import odb

released_path, eco_path, cells_path, picture_path = sys.argv[1:5]
with open(cells_path) as handle:
    new_cells = {line.strip().replace("\\", "") for line in handle if line.strip()}
panel_px = 1200
gap_px = 24
mark_px = 9

colours = [
    ("u_capture_", (230, 120, 20)),
    ("u_lag_array_", (200, 40, 40)),
    ("u_post_filter_", (240, 190, 40)),
    ("u_decim_poly_", (40, 150, 60)),
    ("u_halfband_d2_", (40, 110, 200)),
    ("u_halfband_d4_", (120, 60, 190)),
    ("u_ntf_accum_", (200, 60, 160)),
    ("u_retune", (20, 170, 170)),
    ("u_reg_port", (110, 110, 40)),
    ("u_clock_reset", (0, 0, 0)),
]
other = (150, 150, 150)
macro_fill = (150, 150, 150)
mark_fill = (0, 200, 0)
mark_edge = (0, 0, 0)


def faded(colour):
    return tuple(int(255 - 0.3 * (255 - value)) for value in colour)


def unit_colour(name):
    for prefix, colour in colours:
        if name.startswith(prefix):
            return faded(colour)
    return faded(other)


blocks = []
for path in (released_path, eco_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    blocks.append(db.getChip().getBlock())
die = blocks[0].getDieArea()
scale = panel_px / die.dx()
height_px = int(die.dy() * scale) + 1
width_px = 2 * panel_px + gap_px
pixels = bytearray(b"\xff" * (width_px * height_px * 3))


def paint(offset, x0, y0, x1, y1, colour):
    for y in range(max(0, y0), min(height_px, y1)):
        row = y * width_px * 3
        for x in range(max(offset, x0), min(offset + panel_px, x1)):
            pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)


def box_px(offset, box):
    x0 = offset + int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, offset + int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return x0, y0, x1, y1


marked = 0
for panel, block in enumerate(blocks):
    offset = panel * (panel_px + gap_px)
    marks = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getName().startswith("FILLER"):
            continue
        name = inst.getName().replace("\\", "")
        paint(offset, *box_px(offset, inst.getBBox()), unit_colour(name))
        if panel == 1 and name in new_cells:
            marks.append(inst)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            paint(offset, *box_px(offset, inst.getBBox()), macro_fill)
    for inst in marks:
        x0, y0, x1, y1 = box_px(offset, inst.getBBox())
        x = (x0 + x1) // 2
        y = (y0 + y1) // 2
        half = mark_px // 2
        paint(offset, x - half - 1, y - half - 1, x + half + 2, y + half + 2, mark_edge)
        paint(offset, x - half, y - half, x + half + 1, y + half + 1, mark_fill)
        marked += 1
    paint(offset, offset, 0, offset + panel_px, 1, (0, 0, 0))
    paint(offset, offset, height_px - 1, offset + panel_px, height_px, (0, 0, 0))
    paint(offset, offset, 0, offset + 1, height_px, (0, 0, 0))
    paint(offset, offset + panel_px - 1, 0, offset + panel_px, height_px, (0, 0, 0))
print(f"layout_image: {marked} new cells marked of {len(new_cells)} listed")

rows = b"".join(b"\x00" + bytes(pixels[y * width_px * 3:(y + 1) * width_px * 3]) for y in range(height_px))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
