#!/usr/bin/env python3
# Layout picture from a DEF
# Usage: layout_picture.py DEF OUT.png LEF...

import re
import struct
import sys
import zlib

import numpy as np

definition, picture, *lef_files = sys.argv[1:]
width_px = 1000

# Read the macro sizes from the LEF files
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
print(f"read {len(sizes)} cell sizes")

# Read the die, the placed instances and the placement blockages from the DEF
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components)
blockages = re.search(r"BLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
keep_out = []
if blockages:
    for block in re.findall(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(1), re.S):
        keep_out.append([float(v) / units for v in block])
print(f"read {len(placed)} instances")

# Draw the cell density in bins of a few rows, the SRAMs and the keep-out
scale = width_px / (die[2] - die[0])
height_px = int(round((die[3] - die[1]) * scale))
bin_px = 6
density = np.zeros((height_px // bin_px + 1, width_px // bin_px + 1))
image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)
macros = []
for name, master, x, y, orient in placed:
    w, h = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = float(x) / units, float(y) / units
    if master.startswith("RM_"):
        macros.append((x0, y0, x0 + w, y0 + h))
        continue
    # Leave the fill cells out, so that a routed design shows its logic
    if master.startswith("sg13g2_fill"):
        continue
    density[int((die[3] - y0) * scale) // bin_px, int(x0 * scale) // bin_px] += w * h
density /= (bin_px / scale) ** 2
shade = np.kron(np.clip(density, 0.0, 1.0), np.ones((bin_px, bin_px)))[:height_px, :width_px]
for channel, full in enumerate((60, 110, 170)):
    image[:, :, channel] = (255 - shade * (255 - full)).astype(np.uint8)

def fill(box, colour):
    x0, y0, x1, y1 = box
    c0, c1 = int(x0 * scale), int(np.ceil(x1 * scale))
    r0, r1 = int((die[3] - y1) * scale), int(np.ceil((die[3] - y0) * scale))
    image[max(r0, 0):r1, max(c0, 0):c1] = colour

for box in keep_out:
    fill(box, (240, 190, 140))
for box in macros:
    fill(box, (40, 40, 70))
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + image[r].tobytes() for r in range(height_px))
header = struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"wrote {picture} ({width_px} x {height_px})")
