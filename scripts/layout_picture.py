import struct
import sys
import zlib

import odb

database_path, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]

# a colour for each unit, from the first level of the instance name
palette = [(52, 101, 164), (204, 0, 0), (78, 154, 6), (196, 160, 0), (117, 80, 123), (206, 92, 0),
           (6, 152, 154), (143, 89, 2), (92, 53, 102), (32, 74, 135), (164, 0, 0), (78, 78, 78)]
units = {}


def fill(box, colour, frame_only=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            if not frame_only or y in (y0, y1) or x in (x0, x1):
                row[x] = colour


for blockage in block.getBlockages():
    fill(blockage.getBBox(), (230, 230, 230))

for instance in block.getInsts():
    master = instance.getMaster()
    if master.isFiller() or master.getType() == "CORE_WELLTAP":
        continue
    box = instance.getBBox()
    if master.isBlock():
        fill(box, (40, 40, 40))
        continue
    name = instance.getName().lstrip("\\")
    unit = name.split(".")[0].split("/")[0] if ("." in name or "/" in name) else "(top)"
    colour = units.setdefault(unit, palette[len(units) % len(palette)])
    fill(box, colour)

fill(die, (0, 0, 0), frame_only=True)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print("units:", ", ".join(sorted(units)))
