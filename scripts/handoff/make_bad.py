# Bad copies of the hand-off views

import re
import sys

import klayout.db as db

handoff, bad = sys.argv[1:3]
design = "tisdale_trk"
missing = "m_axis_tready"


def read(path):
    with open(path) as file:
        return file.read()


def write(path, text):
    with open(path, "w") as file:
        file.write(text)
    print(f"bad: wrote {path}")


# Drop one pin from the abstract
lef = read(f"{handoff}/{design}.lef")
lef, count = re.subn(rf"^  PIN {missing}\n.*?^  END {missing}\n", "", lef, flags=re.M | re.S)
if count != 1:
    sys.exit(f"bad: no pin {missing} in the LEF")
write(f"{bad}/{design}.lef", lef)

# Drop the same port from the slow model, braces and all
liberty = read(f"{handoff}/{design}_slow_1p08V_125C.lib")
start = liberty.index(f'pin("{missing}") {{')
depth = 0
for end in range(liberty.index("{", start), len(liberty)):
    depth += {"{": 1, "}": -1}.get(liberty[end], 0)
    if depth == 0:
        break
write(f"{bad}/{design}_slow_1p08V_125C.lib", liberty[:start] + liberty[end + 1:].lstrip(" \n"))

# Name a port that the netlist lacks in the functional constraints
sdc = read(f"{handoff}/{design}_func.sdc")
sdc, count = re.subn(rf"\[get_ports {missing}\]", f"[get_ports {missing}_spare]", sdc, count=1)
if count != 1:
    sys.exit(f"bad: the SDC never names {missing} alone")
write(f"{bad}/{design}_func.sdc", sdc)

# Widen the layout by 10 um past its east edge
layout = db.Layout()
layout.read(f"{handoff}/{design}.gds")
top = layout.top_cell()
outline = top.bbox()
boundary = layout.layer(189, 4)
top.shapes(boundary).insert(db.Box(outline.left, outline.bottom, outline.right + int(10 / layout.dbu), outline.top))
layout.write(f"{bad}/{design}.gds")
print(f"bad: wrote {bad}/{design}.gds, 10 um wider than the LEF outline")
