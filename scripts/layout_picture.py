# ============================================================================
# layout_picture.py : PNG of a placed database, cells coloured by unit
# ============================================================================
# Run as: openroad -python -exit scripts/layout_picture.py DB PNG [WIDTH]
import struct
import sys
import zlib

import odb

database_file = sys.argv[1]
picture_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
UNIT_COLOURS = [
    ("u_demap", (230, 120, 40)),
    ("u_stream", (60, 150, 220)),
    ("u_fifo", (90, 180, 90)),
    ("u_bank", (200, 60, 160)),
    ("u_tile_", (120, 120, 200)),
    ("u_xbar", (60, 150, 220)),
    ("u_feeder", (200, 60, 160)),
    ("u_corner", (90, 180, 90)),
    ("u_sym_in", (230, 120, 40)),
    ("u_regs", (220, 200, 40)),
    ("u_segment", (40, 180, 180)),
    ("u_block_ctrl", (150, 90, 40)),
    ("u_scrambler", (140, 70, 200)),
]
OTHER_COLOUR = (150, 150, 150)
MACRO_COLOUR = (40, 40, 40)
OUTLINE_COLOUR = (0, 0, 0)
BACKGROUND = (255, 255, 255)

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = (width - 1) / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(BACKGROUND * width) for _ in range(height)]


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = height - 1 - int((box.yMax() - die.yMin()) * scale)
    y1 = height - 1 - int((box.yMin() - die.yMin()) * scale)
    for y in range(max(y0, 0), min(y1, height - 1) + 1):
        row = pixels[y]
        for x in range(max(x0, 0), min(x1, width - 1) + 1):
            if outline and y0 < y < y1 and x0 < x < x1:
                continue
            row[3 * x:3 * x + 3] = bytes(colour)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    name = inst.getName()
    colour = OTHER_COLOUR
    for prefix, unit_colour in UNIT_COLOURS:
        if name.startswith(prefix):
            colour = unit_colour
            break
    bbox = inst.getBBox()
    fill(odb.Rect(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), colour)

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        bbox = inst.getBBox()
        fill(odb.Rect(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), MACRO_COLOUR)

fill(die, OUTLINE_COLOUR, outline=True)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"wrote {picture_file}, {width} x {height} pixels")
