# Abstract LEF obstructions

import re
import sys

import klayout.db as db

raw_lef, settings, out_lef = sys.argv[1:4]
units = 1000


def to_dbu(value):
    return int(round(float(value) * units))


def microns(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def stop(message):
    print(f"abstract: {message}")
    sys.exit(1)


# Read the keep-out and the layers that the block obstructs
keep_out = None
layers = []
with open(settings) as file:
    for line in file:
        words = line.split()
        if words and words[0] == "keep_out":
            keep_out = db.Box(*[to_dbu(value) for value in words[1:5]])
        elif words and words[0] == "layers":
            layers = words[1:]
if keep_out is None or not layers:
    stop(f"{settings} gives no keep-out or no layers")

# Split the abstract into its head with the pins and its obstructions
with open(raw_lef) as file:
    text = file.read()
start = text.find("\n  OBS\n")
end = text.find("\n  END\n", start + 1)
if start < 0 or end < 0:
    stop(f"{raw_lef} has no OBS section")
head = text[:start + 1]
tail = text[end + len("\n  END\n"):]
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", head, re.M)
if size is None or not re.search(r"^\s*END\s+\S+\s*$", tail, re.M):
    stop(f"{raw_lef} has no SIZE or no end of its macro")
die = db.Box(0, 0, to_dbu(size.group(1)), to_dbu(size.group(2)))

# Collect the pin shapes by layer
pin_shapes = {}
pins_in_keep_out = []
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", head, re.M | re.S):
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            box = db.Box(*[to_dbu(value) for value in words[1:5]])
            pin_shapes.setdefault(layer, db.Region()).insert(box)
            if box.overlaps(keep_out):
                pins_in_keep_out.append(pin.group(1))
if not pin_shapes:
    stop(f"{raw_lef} has no pin shapes")
if pins_in_keep_out:
    stop(f"pins inside the keep-out: {' '.join(sorted(set(pins_in_keep_out)))}")

# Stop on a pin on a layer outside the block's own
unknown = set(pin_shapes) - set(layers)
if unknown:
    stop(f"pins on layers that the block does not obstruct: {' '.join(sorted(unknown))}")

# Obstruct each layer over the block, except the keep-out and the pin shapes
# The obstruction abuts each pin, because the block's own wire joins the pin there.
lines = ["  OBS"]
for layer in layers:
    free = db.Region(keep_out)
    if layer in pin_shapes:
        free += pin_shapes[layer]
    blocked = db.Region(die) - free
    rectangles = []
    for polygon in blocked.each_merged():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not part.is_box():
                stop(f"{layer}: a piece of the obstruction is not a rectangle")
            rectangles.append(part.bbox())
    lines.append(f"    LAYER {layer} ;")
    for box in sorted(rectangles, key=lambda box: (box.bottom, box.left)):
        lines.append(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
    print(f"abstract: {layer} obstructed in {len(rectangles)} rectangles")
lines.append("  END")

# Write the abstract with the new obstructions
with open(out_lef, "w") as file:
    file.write(head + "\n".join(lines) + "\n" + tail)
print(f"abstract: wrote {out_lef}, keep-out {keep_out.left / units} {keep_out.bottom / units} "
      f"{keep_out.right / units} {keep_out.top / units} left open")
