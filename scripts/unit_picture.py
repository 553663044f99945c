#!/usr/bin/env python3
# Layout pictures by unit

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from unit_map import from_design, gate_units, named_units, spread_units, units

definition, stage, units_picture, gates_picture, *lef_files = sys.argv[1:]

grey = 0xB4B4B4
pale = 0xE2E2E2
sram_colour = 0x28284A
keep_out_colour = 0xF0BE8C

# Read the cell sizes and output pins from the LEF files
sizes = {}
outputs = defaultdict(set)
for lef in lef_files:
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro, pin = words[1], None
        elif macro and len(words) >= 4 and words[0] == "SIZE" and macro not in sizes:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs[macro].add(pin)
print(f"read {len(sizes)} cell sizes")

# Read the die, the placed instances, the placement blockages and the net connections from the DEF
print(f"reading {definition}")
text = open(definition).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
instances = {}
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / dbu, float(y) / dbu
    instances[name.replace("\\", "")] = (master, db.DBox(x0, y0, x0 + width, y0 + height))
keep_out = []
blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
if blockages:
    for box in re.findall(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(1), re.S):
        keep_out.append(db.DBox(*[float(value) / dbu for value in box]))
members = {}
nets_of = defaultdict(list)
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for statement in nets.split("\n    - ")[1:]:
    head = statement.split("+", 1)[0]
    net = head.split(None, 1)[0]
    members[net] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    for inst, pin in members[net]:
        if inst != "PIN":
            nets_of[inst].append((net, pin))
del text, components, nets
print(f"read {len(instances)} instances without fill and {len(members)} nets")

# Give each named instance its unit, and spread the units to the unnamed logic
masters = {name: master for name, (master, _) in instances.items()}
named = named_units(instances)
unit_of = spread_units(named, instances, members)
print(f"{len(named)} instances carry a unit in their name")
print(f"{len(unit_of) - len(named)} unnamed instances take the unit of the logic around them")

# Give each clock gate the unit that most of its named registers belong to
gate_unit = gate_units(named, members, masters, nets_of, outputs)
gates = list(gate_unit)
print(f"{len(gates)} clock gates, {sum(unit is None for unit in gate_unit.values())} without a named register")

# Find the clock root buffers, from each clock port through buffers up to the root of its tree
# Delay buffers that balance the tree hang off the same nets and are left out.
roots = []
for port in ("core_clk", "ring_clk"):
    queue = [net for net, pins in members.items() if ("PIN", port) in pins]
    while queue:
        net = queue.pop()
        for inst, pin in members[net]:
            master = instances.get(inst, ("", None))[0]
            if not re.search(r"_(buf|inv)_", master) or pin in outputs[master] or inst.startswith("delaybuf") or inst in roots:
                continue
            roots.append(inst)
            if not inst.startswith("clkbuf_0_"):
                queue += [other for other, other_pin in nets_of[inst] if other_pin in outputs[master]]
print(f"clock root buffers: {' '.join(roots) if roots else 'none'}")

# Draw boxes on layers of a new layout, and a legend of swatches and text beside the die
def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell("PICTURE")


def add_layer(layout, layers, colour):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, colour))
    return index


font = db.TextGenerator.default_generator()


def legend(cell, layout, text_layer, row, colour_layer, label):
    x = die[2] + 80.0
    y = die[3] - 60.0 - 90.0 * row
    if colour_layer is not None:
        cell.shapes(colour_layer).insert(db.DBox(x, y, x + 50.0, y + 50.0))
    glyphs = font.text(label.upper(), layout.dbu, 44.0)
    cell.shapes(text_layer).insert(glyphs.moved(db.Vector(int((x + 80.0) / layout.dbu), int((y + 3.0) / layout.dbu))))


def save(layout, layers, picture):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for index, colour in layers:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    area = db.DBox(die[0] - 20.0, die[1] - 20.0, die[2] + 1250.0, die[3] + 20.0)
    width_px = 1200
    height_px = int(round(width_px * area.height() / area.width()))
    view.save_image_with_options(picture, width_px, height_px, 0, 1, 0, area, False)
    print(f"wrote {picture} ({width_px} x {height_px})")


def floorplan(cell, sram_layer, keep_out_layer, outline_layer):
    for box in keep_out:
        cell.shapes(keep_out_layer).insert(box & db.DBox(*die))
    for name, (master, box) in instances.items():
        if master.startswith("RM_"):
            cell.shapes(sram_layer).insert(box)
    x1, y1, x2, y2 = die
    for edge in ((x1, y1, x2, y1), (x2, y1, x2, y2), (x1, y2, x2, y2), (x1, y1, x1, y2)):
        cell.shapes(outline_layer).insert(db.DPath([db.DPoint(*edge[:2]), db.DPoint(*edge[2:])], 4.0))


# Draw every cell in its unit's colour, and repair and clock tree cells grey
layout, cell = new_layout()
layers = []
unit_layers = [add_layer(layout, layers, colour) for _, _, colour in units]
background = [add_layer(layout, layers, colour) for colour in (keep_out_colour, grey)]
sram_layer = add_layer(layout, layers, sram_colour)
outline_layer = add_layer(layout, layers, 0x000000)
text_layer = add_layer(layout, layers, 0x000000)
counts = Counter()
for name, (master, box) in instances.items():
    if master.startswith("RM_"):
        continue
    unit = unit_of.get(name) if from_design(name) else None
    counts[unit] += 1
    cell.shapes(background[1] if unit is None else unit_layers[unit]).insert(box)
floorplan(cell, sram_layer, background[0], outline_layer)
legend(cell, layout, text_layer, 0, None, f"{stage}: cells by unit")
for index, (label, _, _) in enumerate(units):
    legend(cell, layout, text_layer, index + 2, unit_layers[index], f"{label} {counts[index]}")
legend(cell, layout, text_layer, len(units) + 2, background[1], f"repair, clock tree {counts[None]}")
legend(cell, layout, text_layer, len(units) + 3, sram_layer, "SRAM")
legend(cell, layout, text_layer, len(units) + 4, background[0], "north-west keep-out")
legend(cell, layout, text_layer, len(units) + 6, None, "unnamed logic takes the")
legend(cell, layout, text_layer, len(units) + 7, None, "unit of its neighbours")
save(layout, layers, units_picture)

# Draw the clock gates over pale cells, in the colour of the unit that they clock, and the clock root buffers
layout, cell = new_layout()
layers = []
background = [add_layer(layout, layers, colour) for colour in (keep_out_colour, pale)]
sram_layer = add_layer(layout, layers, sram_colour)
unit_layers = [add_layer(layout, layers, colour) for _, _, colour in units]
unknown_layer = add_layer(layout, layers, grey)
root_layer = add_layer(layout, layers, 0x000000)
outline_layer = add_layer(layout, layers, 0x000000)
text_layer = add_layer(layout, layers, 0x000000)
for name, (master, box) in instances.items():
    if not master.startswith("RM_"):
        cell.shapes(background[1]).insert(box)
floorplan(cell, sram_layer, background[0], outline_layer)
gate_counts = Counter(gate_unit.values())
for gate, unit in gate_unit.items():
    centre = instances[gate][1].center()
    mark = db.DBox(centre.x - 9.0, centre.y - 9.0, centre.x + 9.0, centre.y + 9.0)
    cell.shapes(unknown_layer if unit is None else unit_layers[unit]).insert(mark)
for root in roots:
    centre = instances[root][1].center()
    diamond = db.DPolygon([db.DPoint(centre.x, centre.y - 30.0), db.DPoint(centre.x + 30.0, centre.y),
                           db.DPoint(centre.x, centre.y + 30.0), db.DPoint(centre.x - 30.0, centre.y)])
    cell.shapes(root_layer).insert(diamond)
legend(cell, layout, text_layer, 0, None, f"{stage}: {len(gates)} clock gates")
for index, (label, _, _) in enumerate(units):
    legend(cell, layout, text_layer, index + 2, unit_layers[index], f"{label} {gate_counts[index]}")
legend(cell, layout, text_layer, len(units) + 2, unknown_layer, f"no named register {gate_counts[None]}")
legend(cell, layout, text_layer, len(units) + 3, root_layer, f"clock root buffers {len(roots)}")
legend(cell, layout, text_layer, len(units) + 4, sram_layer, "SRAM")
legend(cell, layout, text_layer, len(units) + 5, background[0], "north-west keep-out")
save(layout, layers, gates_picture)
