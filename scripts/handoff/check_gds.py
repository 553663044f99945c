# Read-back of the layout against the abstract and the floorplan

import re
import sys

import klayout.db as db

gds_path, lef_path, settings = sys.argv[1:4]
view = gds_path.split("/")[-1]

# IHP SG13G2 stream layers
METAL5 = (67, 0)
TOP_METAL1 = (126, 0)
TOP_METAL2 = 134
BOUNDARY = 189
DENSITY_FILL = 22
METALS = (8, 10, 30, 50, 67, 126, 134)

faults = []


def fail(reason):
    print(f"HANDOFF CHECK FAIL gds {view}: {reason}")
    sys.exit(1)


def report(name, problem, detail):
    if problem:
        faults.append(f"{name}: {problem}")
        print(f"gds: {name} fails, {problem}")
    else:
        print(f"gds: {name} passes, {detail}")


# Read the outline and supply pins of the abstract, and the keep-out and SRAM straps of the database
try:
    with open(lef_path) as file:
        lef = file.read()
    with open(settings) as file:
        floorplan = {line.split()[0]: line.split()[1:] for line in file if line.strip()}
except OSError as error:
    fail(f"cannot read an input: {error}")
macro = re.search(r"^MACRO\s+(\S+)", lef, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
if macro is None or size is None or "keep_out" not in floorplan or "sram_strap_width" not in floorplan:
    fail(f"no macro or SIZE in {lef_path}, or no keep-out or strap width in {settings}")
strap_width = float(floorplan["sram_strap_width"][0])
supply_rects = []
for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
        supply_rects += [[float(value) for value in rect] for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2))]

# Read the layout
print(f"gds: reading {gds_path}")
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read it: {error}")
units = 1.0 / layout.dbu


def box_of(values):
    return db.Box(*[int(round(float(value) * units)) for value in values])


outline = box_of([0, 0, size.group(1), size.group(2)])
keep_out = box_of(floorplan["keep_out"])
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != macro.group(1):
    fail(f"top cells {[cell.name for cell in tops]}, expected {macro.group(1)} alone")
top = tops[0]

# Compare the top cell's extent with the abstract's outline
extent = top.bbox()
problem = None
if extent != outline:
    problem = f"top cell spans {top.dbbox()}, the LEF outline is {outline.to_dtype(layout.dbu)}"
report("outline", problem, f"top cell {top.name} spans {extent.width() / units:g} x {extent.height() / units:g} um, as the LEF")

# Count the fill cells in the rows, and note density fill
fills = sum(1 for instance in top.each_inst() if "fill" in instance.cell.name)
density = sum(top.shapes(index).size() for index in layout.layer_indexes()
              if layout.get_info(index).datatype == DENSITY_FILL and layout.get_info(index).layer in METALS)
report("fill", None if fills else "no fill cells in the rows",
       f"{fills} fill cells in the rows, {density} density fill shapes on the metals")

# Check the grid: TopMetal1 under every supply pin, and Metal5 straps across every SRAM
index = layout.find_layer(*TOP_METAL1)
top_metal1 = db.Region(top.shapes(index)) if index is not None else db.Region()
uncovered = [rect for rect in supply_rects if not (db.Region(box_of(rect)) - top_metal1).is_empty()]
problem = None
if not supply_rects:
    problem = "the LEF has no supply pin shapes"
elif uncovered:
    problem = f"{len(uncovered)} of {len(supply_rects)} supply pin shapes have no TopMetal1 under them"
# Shrink Metal5 until only shapes of at least 90% of a strap's width remain, as no signal wire is that wide.
index = layout.find_layer(*METAL5)
metal5 = db.Region(top.shapes(index)) if index is not None else db.Region()
straps = metal5.merged().sized(-int(0.45 * strap_width * units))
srams = [instance for instance in top.each_inst() if instance.cell.name.startswith("RM_")]
bare = [instance.cell.name for instance in srams if (straps & db.Region(instance.bbox())).is_empty()]
if not srams:
    problem = problem or "no SRAM in the top cell"
elif bare:
    problem = problem or f"{len(bare)} SRAMs have no Metal5 strap across them"
report("grid", problem, f"{len(supply_rects)} TopMetal1 supply straps under the LEF pins, Metal5 straps across all {len(srams)} SRAMs")

# Check that TopMetal2 is empty in the whole hierarchy
shapes = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer == TOP_METAL2:
        shapes += sum(1 for _ in top.begin_shapes_rec(index).each())
report("TopMetal2", f"{shapes} shapes on TopMetal2" if shapes else None, "no shape on TopMetal2")

# Check that the keep-out holds no wire, and no cell or SRAM by its outline
# A cell draws its well and implant up to 0.24 um beyond its outline, so a cell that abuts the
# keep-out reaches into it with those layers alone. That is reported, not failed.
wires = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == BOUNDARY:
        continue
    region = db.Region()
    for shape in top.shapes(index).each_overlapping(keep_out):
        if shape.polygon is not None:
            region.insert(shape.polygon)
    region &= db.Region(keep_out)
    if not region.is_empty():
        wires[f"{info.layer}/{info.datatype}"] = region.count()
inside = []
edge = []
depth = 0
boundary = layout.find_layer(BOUNDARY, 4)
for instance in top.each_overlapping_inst(keep_out):
    cell = instance.cell
    own = cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
    placed = (own if not own.empty() else cell.bbox()).transformed(instance.cplx_trans)
    if placed.overlaps(keep_out):
        inside.append(cell.name)
    else:
        edge.append(cell.name)
        overlap = instance.bbox() & keep_out
        depth = max(depth, min(overlap.width(), overlap.height()))
problem = None
if wires or inside:
    problem = f"{len(inside)} cells or SRAMs and wires on layers {wires} inside {keep_out.to_dtype(layout.dbu)}"
spill = f", the wells and implants of {len(edge)} cells along its edge reach {depth / units:g} um in" if edge else ""
report("keep-out", problem, f"no cell, SRAM or wire inside {keep_out.to_dtype(layout.dbu)}{spill}")

if faults:
    print(f"HANDOFF CHECK FAIL gds {view}: {'; '.join(faults)}")
    sys.exit(1)
print(f"HANDOFF CHECK PASS gds {view}: outline {extent.width() / units:g} x {extent.height() / units:g} um as the LEF, "
      f"{fills} fill cells, grid on Metal5 and TopMetal1, TopMetal2 empty, keep-out free of cells and wires")
