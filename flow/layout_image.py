# openroad -python -exit flow/layout_image.py DATABASE [DATABASE...] PICTURE
# cells coloured by unit, clock buffers in black, macros in grey, on a white die; fill is left out
import struct
import sys
import zlib

import odb

# several databases give panels side by side, each at the same scale
database_paths = [argument for argument in sys.argv[1:] if argument.endswith(".odb")]
picture_path = sys.argv[-1]
panel_px = 1200
gap_px = 24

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
macro_fill = (90, 90, 90)
tap_fill = (215, 215, 215)
clock_fill = (0, 0, 0)
clock_prefixes = ("clkbuf_", "delaybuf_", "clk_fs_")


def unit_colour(name):
    for prefix, colour in colours:
        if name.startswith(prefix):
            return colour
    return other


blocks = []
for database_path in database_paths:
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    blocks.append(db.getChip().getBlock())
die = blocks[0].getDieArea()
scale = panel_px / die.dx()
height_px = int(die.dy() * scale) + 1
width_px = len(blocks) * panel_px + (len(blocks) - 1) * gap_px
pixels = bytearray(b"\xff" * (width_px * height_px * 3))


def fill(offset, box, colour):
    x0 = offset + int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, offset + int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height_px, y1)):
        row = y * width_px * 3
        for x in range(max(offset, x0), min(offset + panel_px, x1)):
            pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)


for panel, block in enumerate(blocks):
    offset = panel * (panel_px + gap_px)

    # cells first, macros on top
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getName().startswith("FILLER"):
            continue
        if master.getName().startswith("TAPCELL"):
            colour = tap_fill
        elif inst.getName().startswith(clock_prefixes):
            colour = clock_fill
        else:
            colour = unit_colour(inst.getName())
        fill(offset, inst.getBBox(), colour)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(offset, inst.getBBox(), macro_fill)

    # die outline
    for x in range(offset, offset + panel_px):
        for y in (0, height_px - 1):
            pixels[(y * width_px + x) * 3:(y * width_px + x) * 3 + 3] = b"\x00\x00\x00"
    for y in range(height_px):
        for x in (offset, offset + panel_px - 1):
            pixels[(y * width_px + x) * 3:(y * width_px + x) * 3 + 3] = b"\x00\x00\x00"

rows = b"".join(b"\x00" + bytes(pixels[y * width_px * 3:(y + 1) * width_px * 3]) for y in range(height_px))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
