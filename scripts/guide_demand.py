# Global-routing guide demand picture
# Usage: openroad -python -exit scripts/guide_demand.py <odb> <png> "Metal2 0.55 Metal3 0.2 ..."

# Each 7.2 um gcell counts the nets whose guides cover it on each layer, over the tracks that the layer
# adjustments leave. Guides also cover pin access on the lower layers, so the figure ranks places against
# each other and is not the router's overflow. Horizontal layers are on the left, vertical on the right,
# and white marks a gcell at 90% or more.
import struct
import sys
import zlib

import odb

db_path, png_path, adjust_text = sys.argv[1], sys.argv[2], sys.argv[3]
words = adjust_text.split()
adjust = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()
g = int(7.2 * units)
die = block.getDieArea()
nx, ny = die.xMax() // g + 1, die.yMax() // g + 1
layers = {"Metal3": "h", "Metal5": "h", "Metal2": "v", "Metal4": "v"}
demand = {d: [[0] * nx for _ in range(ny)] for d in "hv"}
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if name not in layers:
            continue
        guides += 1
        box = guide.getBox()
        rows = demand[layers[name]]
        for y in range(box.yMin() // g, (box.yMax() - 1) // g + 1):
            row = rows[y]
            for x in range(box.xMin() // g, (box.xMax() - 1) // g + 1):
                row[x] += 1
if guides == 0:
    sys.exit("no route guides in " + db_path)
tracks = {"h": 0.0, "v": 0.0}
for name, direction in layers.items():
    pitch = tech.findLayer(name).getPitch() / units
    tracks[direction] += 7.2 / pitch * (1.0 - adjust.get(name, 0.0))


def colour(ratio):
    if ratio >= 0.9:
        return (255, 255, 255)
    a = ratio / 0.9
    return (int(255 * max(0.0, 2 * a - 1)), int(255 * min(1.0, 2 * a)), int(120 * (1 - a)))


scale = 2
gap = 6
width = (2 * nx + gap) * scale
pixels = []
for y in reversed(range(ny)):
    line = bytearray()
    for direction in "hv":
        for x in range(nx):
            line += bytes(colour(demand[direction][y][x] / tracks[direction])) * scale
        if direction == "h":
            line += bytes(3 * gap * scale)
    for _ in range(scale):
        pixels.append(b"\x00" + bytes(line))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, ny * scale, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(pixels), 9)))
    out.write(chunk(b"IEND", b""))
for direction in "hv":
    cells = sum(1 for row in demand[direction] for v in row if v / tracks[direction] >= 0.9)
    print(f"{'horizontal' if direction == 'h' else 'vertical'}: {cells} gcells at 90% or more of {tracks[direction]:.1f} tracks")
