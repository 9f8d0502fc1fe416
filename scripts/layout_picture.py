# Placement picture with the flip-flops coloured by unit
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [MARKED]
# MARKED lists cells, one name first on each line, drawn last in MARK_COLOUR.

import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 4

# unit colours, by the instance name's prefix (first match wins)
UNITS = [
    ("u_front_end.u_window", (230, 159, 0)),
    ("u_front_end.u_resampler", (240, 228, 66)),
    ("u_front_end.u_ctle", (0, 158, 115)),
    ("u_back_end.u_ffe", (86, 180, 233)),
    ("u_back_end.u_dfe", (213, 94, 0)),
    ("u_back_end.u_lms", (204, 121, 167)),
    ("u_back_end.u_timing", (0, 114, 178)),
    ("u_back_end.u_output", (120, 60, 160)),
    ("u_averager", (150, 40, 40)),
    ("", (40, 40, 40)),
]
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
LOGIC = (190, 190, 190)
MACRO = (90, 90, 90)
MARK_COLOUR = (0, 200, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron() / PIXELS_PER_UM
die = block.getDieArea()
width = int(die.dx() / scale) + 1
height = int(die.dy() / scale) + 1
pixels = bytearray(BACKGROUND * (width * height))


def paint(box, colour, outline=False):
    left = int((box.xMin() - die.xMin()) / scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) / scale))
    bottom = int((box.yMin() - die.yMin()) / scale)
    top = max(bottom + 1, int((box.yMax() - die.yMin()) / scale))
    for y in range(bottom, min(top, height)):
        row = (height - 1 - y) * width
        for x in range(left, min(right, width)):
            edge = x in (left, right - 1) or y in (bottom, top - 1)
            if outline and not edge:
                continue
            pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)


paint(block.getCoreArea(), CORE)

# logic first, then flip-flops on top, then the macros
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.isEndCap() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    if master.isSequential():
        flops.append(inst)
        continue
    paint(inst.getBBox(), LOGIC)

for inst in flops:
    name = inst.getName()
    colour = next(colour for prefix, colour in UNITS if name.startswith(prefix))
    paint(inst.getBBox(), colour)

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), MACRO)
        paint(inst.getBBox(), (0, 0, 0), outline=True)

marked = 0
if len(sys.argv) > 3:
    with open(sys.argv[3]) as listing:
        names = [line.split()[0] for line in listing if line.strip() and not line.startswith("#")]
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"layout_picture: marked cell {name} is not in {sys.argv[1]}")
        paint(inst.getBBox(), MARK_COLOUR)
        marked += 1

write_png(sys.argv[2], width, height, pixels)
print(f"{sys.argv[2]}: {width} x {height} pixels, {len(flops)} flip-flops, {marked} cells marked")
