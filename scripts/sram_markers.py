# Rule deck markers at the SRAMs

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# DEF orientation as quarter turns after a mirror about the x axis, as KLayout reads a DEF
orientations = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
edges = ["west", "east", "south", "north"]
order = {"inside": 0, "west": 1, "east": 2, "south": 3, "north": 4, "shared edge": 5}
# Markers listed one by one in the report for each row
shown = 50
kit = os.environ.get("PDK_ROOT", "") + "/ihp-sg13g2/libs.ref"


def fail(message):
    print(f"sram markers: {message}")
    print("SRAM MARKERS FAIL")
    sys.exit(1)


def read_words(path):
    try:
        return re.sub(r"#[^\n]*", "", Path(path).read_text()).split()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# Read the design name and the placed components of a DEF, in um
def read_def(path):
    words = read_words(path)
    design = None
    units = None
    statements = []
    at = 0
    while at < len(words):
        if words[at] == "DESIGN" and design is None:
            design = words[at + 1]
        elif words[at:at + 3] == ["UNITS", "DISTANCE", "MICRONS"]:
            try:
                units = float(words[at + 3])
            except (IndexError, ValueError):
                fail(f"{path}: unparsed UNITS statement")
        elif words[at] == "COMPONENTS" and words[at + 2:at + 3] == [";"]:
            end = words.index("END", at)
            statement = []
            for word in words[at + 3:end]:
                if word == ";":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(word)
            at = end
        at += 1
    if design is None or units is None or not statements:
        fail(f"{path} lacks DESIGN, UNITS or COMPONENTS")
    components = []
    for statement in statements:
        if len(statement) < 3 or statement[0] != "-":
            fail(f"{path}: unparsed component: {' '.join(statement)[:120]}")
        name = statement[1].replace("\\", "")
        place = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    place = (float(statement[index + 2]) / units, float(statement[index + 3]) / units,
                             statement[index + 5])
                except (IndexError, ValueError):
                    fail(f"{path}: unparsed placement of {name}")
                if place[2] not in orientations:
                    fail(f"{path}: {name} has an unknown orientation {place[2]}")
        components.append((name, statement[2], place))
    return design, components


# Read class, size and origin of every macro in a LEF file
def read_lef(path):
    words = read_words(path)
    macros = {}
    at = 0
    while at < len(words):
        if words[at] == "MACRO":
            name = words[at + 1]
            macro = {"class": None, "size": None, "origin": (0.0, 0.0)}
            at += 2
            while at < len(words) and words[at:at + 2] != ["END", name]:
                try:
                    if words[at] == "CLASS" and macro["class"] is None:
                        macro["class"] = words[at + 1]
                    elif words[at] == "ORIGIN":
                        macro["origin"] = (float(words[at + 1]), float(words[at + 2]))
                    elif words[at] == "SIZE":
                        macro["size"] = (float(words[at + 1]), float(words[at + 3]))
                except (IndexError, ValueError):
                    fail(f"{path}: unparsed {words[at]} of MACRO {name}")
                at += 1
            if macro["size"] is None:
                fail(f"{path}: MACRO {name} has no SIZE")
            macros[name] = macro
        at += 1
    return macros


# Place every component with a LEF macro: its transformation from macro to design and its outline
def place_components(components, macros, lef_dir):
    placed = []
    for name, master, place in components:
        if master not in macros:
            path = os.path.join(lef_dir, f"{master}.lef")
            macros[master] = read_lef(path).get(master) if os.path.isfile(path) else None
        macro = macros[master]
        if macro is None:
            continue
        if place is None:
            if macro["class"] == "BLOCK":
                fail(f"block {name} is not placed in the DEF")
            continue
        (width, height), (origin_x, origin_y) = macro["size"], macro["origin"]
        x, y, orient = place
        turns, mirror = orientations[orient]
        turned = db.DCplxTrans(1, 90 * turns, mirror, 0, 0)
        local = db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)
        corner = (turned * local).p1
        trans = db.DCplxTrans(x - corner.x, y - corner.y) * turned
        placed.append({"name": name, "master": master, "class": macro["class"],
                       "trans": trans, "outline": trans * local})
    return placed


# Find every placement of a cell below a layout's top cell
def layout_placements(layout, top, cell):
    if not layout.has_cell(cell) or not layout.has_cell(top):
        return []
    if cell == top:
        return [db.DCplxTrans()]
    iterator = layout.cell(top).begin_instances_rec()
    iterator.targets = [layout.cell(cell).cell_index()]
    found = []
    while not iterator.at_end():
        found.append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    return found


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0][:200]}")
    return layout


def is_density(category):
    return re.search(r"density|coverage", category.description, re.I) is not None


# Read a report's markers as (rule, box in the top cell, density rule)
# A cell's entry in the report keeps one example of where the cell is placed, so a marker that the deck
# reports inside a cell is repeated at every placement that place_cell gives. A variant (NAME:1) stands
# for some placements of NAME only, and is repeated at all of them, which can count more than the deck found.
def read_report(path, place_cell):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0][:200]}")
    top = report.top_cell_name
    if not top:
        fail(f"{path} names no top cell")
    markers = []
    repeated = defaultdict(int)
    placements = {}
    for number, item in enumerate(report.each_item(), 1):
        category = report.category_by_id(item.category_id())
        cell = report.cell_by_id(item.cell_id())
        if category is None or cell is None:
            fail(f"{path}: marker {number} has no rule or no cell")
        rule = category.path().strip("'\"")
        box = db.DBox()
        for value in item.each_value():
            if value.is_box():
                box += value.box()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_path():
                box += value.path().bbox()
            elif value.is_text():
                box += value.text().bbox()
        if box.empty():
            fail(f"{path}: marker {number} of {rule} holds no shape that can be placed")
        name = cell.name().split(":")[0]
        if name not in placements:
            placements[name] = [db.DCplxTrans()] if name == top else place_cell(top, name)
            if not placements[name]:
                fail(f"{path}: cell {cell.qname()} holds markers, and no placement of {name} is known")
        if name != top:
            repeated[name] += 1
        for trans in placements[name]:
            markers.append((rule, trans * box, is_density(category)))
    for name, count in sorted(repeated.items()):
        print(f"  {count} markers in cell {name}, repeated at its {len(placements[name])} placements")
    return top, markers


# Key a box by its corners to the nm, the kit's database unit
def corners(box):
    return tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))


def gap(box, outline):
    dx = max(0.0, outline.left - box.right, box.left - outline.right)
    dy = max(0.0, outline.bottom - box.top, box.bottom - outline.top)
    return math.hypot(dx, dy)


# Name the place of a marker at one SRAM: inside, or the nearest edge
def place_at(box, outline, distance):
    inner = outline.enlarged(-distance, -distance)
    if inner.contains(box.p1) and inner.contains(box.p2):
        return "inside"
    centre = box.center()
    offsets = [abs(centre.x - outline.left), abs(centre.x - outline.right),
               abs(centre.y - outline.bottom), abs(centre.y - outline.top)]
    return edges[offsets.index(min(offsets))]


def format_row(columns, widths):
    return "  ".join(str(value).ljust(width) for value, width in zip(columns, widths)).rstrip()


def main():
    parser = argparse.ArgumentParser(description="List the rule deck's markers inside and along the SRAM outlines.")
    parser.add_argument("reports", nargs="+", help="report databases (.lyrdb) of the deck on the design's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the design's DEF")
    parser.add_argument("--lef-dir", default=f"{kit}/sg13g2_sram/lef", help="folder of the SRAM LEFs, one per macro")
    parser.add_argument("--lef", action="append", help="LEF of other cells that the reports hold markers in "
                        "(default: the kit's standard cells)")
    parser.add_argument("--gds", help="the design's GDS, to place the markers that the reports hold inside cells "
                        "(default: by the DEF)")
    parser.add_argument("--alone", action="append", default=[], help="report of the deck on one SRAM macro's own GDS")
    parser.add_argument("--gds-dir", default=f"{kit}/sg13g2_sram/gds", help="folder of the SRAM GDS files, one per macro")
    parser.add_argument("--distance", type=float, default=2.0, help="reach of an edge in um (2)")
    parser.add_argument("--output", help="text report (default: sram_markers.txt beside the first report)")
    arguments = parser.parse_args()
    distance = arguments.distance
    output = arguments.output or os.path.join(os.path.dirname(os.path.abspath(arguments.reports[0])), "sram_markers.txt")

    # Place the components, and take every block as an SRAM
    print(f"reading {arguments.def_file}")
    design, components = read_def(arguments.def_file)
    macros = {}
    for path in arguments.lef or [f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]:
        macros.update(read_lef(path))
    placed = place_components(components, macros, arguments.lef_dir)
    srams = {component["name"]: component for component in placed if component["class"] == "BLOCK"}
    if not srams:
        fail(f"the DEF places no block with a LEF in {arguments.lef_dir}")
    for name, sram in sorted(srams.items()):
        print(f"  {name:<24} {sram['master']}  {sram['outline']}")
    by_master = defaultdict(list)
    for component in placed:
        by_master[component["master"]].append(component["trans"])

    # Place a cell of the design by the GDS where given, else by the DEF
    layout = read_layout(arguments.gds) if arguments.gds else None

    def place_in_design(top, cell):
        if layout is not None:
            return layout_placements(layout, top, cell)
        return by_master.get(cell, [])

    def place_in_macro(top, cell):
        path = os.path.join(arguments.gds_dir, f"{top}.gds")
        if not os.path.isfile(path):
            fail(f"cannot read {path}: no such file")
        return layout_placements(read_layout(path), top, cell)

    # Read the markers of each macro alone, in its own coordinates
    own = defaultdict(lambda: defaultdict(list))
    for path in arguments.alone:
        print(f"reading {path}")
        macro, markers = read_report(path, place_in_macro)
        for rule, box, density in markers:
            if not density:
                own[macro][rule].append(box)
        rules = " ".join(f"{rule} {len(boxes)}" for rule, boxes in sorted(own[macro].items()))
        print(f"  {macro}: {rules or 'no marker'} (density rules left out)")

    # Read the design's markers
    markers = []
    for path in arguments.reports:
        print(f"reading {path}")
        top, found = read_report(path, place_in_design)
        if top != design:
            fail(f"{path} is a report on {top}, the DEF is of {design}")
        markers += found
        print(f"  {len(found)} markers")

    # Sort every marker near an SRAM by instance, rule and place
    placed_own = {}

    def own_places(name, rule):
        if (name, rule) not in placed_own:
            sram = srams[name]
            placed_own[(name, rule)] = {corners(sram["trans"] * box) for box in own[sram["master"]][rule]}
        return placed_own[(name, rule)]

    rows = defaultdict(list)
    density = defaultdict(int)
    for rule, box, is_density_rule in markers:
        near = sorted(name for name, sram in srams.items() if gap(box, sram["outline"]) <= distance)
        if not near:
            continue
        if is_density_rule:
            density[rule] += 1
            continue
        if len(near) > 1:
            key = (" / ".join(near), rule, "shared edge")
        else:
            key = (near[0], rule, place_at(box, srams[near[0]]["outline"], distance))

        # Compare with the macro alone where the marker touches an outline
        touched = [name for name in near if rule in own[srams[name]["master"]] and gap(box, srams[name]["outline"]) == 0]
        own_place = any(corners(box) in own_places(name, rule) for name in touched)
        rows[key].append((box, bool(touched), own_place))

    # Write the table and the totals
    header = ["instance", "rule", "place", "markers", "extent (um)", "macro alone"]
    table = []
    counts = defaultdict(int)
    ordered = sorted(rows.items(), key=lambda row: (order[row[0][2]], row[0][0], row[0][1]))
    for (name, rule, place), found in ordered:
        extent = db.DBox()
        for box, _, _ in found:
            extent += box
        source = ""
        if any(own_rule for _, own_rule, _ in found):
            source = f"the macro's own, {sum(own_place for _, _, own_place in found)} at its places"
            counts["own"] += sum(own_rule for _, own_rule, _ in found)
        counts[place if place in ("inside", "shared edge") else "edge"] += len(found)
        table.append([name, rule, place, len(found),
                      f"{extent.left:.3f},{extent.bottom:.3f} {extent.right:.3f},{extent.top:.3f}", source])
    widths = [max(len(str(line[column])) for line in [header] + table) for column in range(len(header))]
    lines = [f"design {design}, {len(srams)} SRAMs, reach {distance:g} um",
             f"reports: {' '.join(arguments.reports)}",
             f"macros alone: {' '.join(arguments.alone) or 'none'}",
             f"inside is more than {distance:g} um inside an outline, an edge is within {distance:g} um of it on either side,",
             f"and a shared edge is within {distance:g} um of two outlines", ""]
    lines += [format_row(header, widths)] + [format_row(line, widths) for line in table]
    total = sum(len(found) for found in rows.values())
    lines += ["", f"total {total} markers at SRAMs: {counts['inside']} inside, {counts['edge']} along one SRAM's edge, "
              f"{counts['shared edge']} along shared edges; {counts['own']} of a rule that the macro alone breaks"]
    if density:
        lines += ["density rules, judged over the die and not placed: " +
                  ", ".join(f"{rule} {count}" for rule, count in sorted(density.items()))]
    verdict = "SRAM MARKERS FAIL" if counts["shared edge"] else "SRAM MARKERS PASS"
    print()
    print("\n".join(lines[6:] + [verdict]))

    # List in the report each marker that the macro alone does not have at that place
    details = []
    for (name, rule, place), found in ordered:
        new = sorted((box for box, _, own_place in found if not own_place), key=lambda box: (box.bottom, box.left))
        for box in new[:shown]:
            details.append(f"{name}  {rule}  {place}  {box.left:.3f},{box.bottom:.3f} {box.right:.3f},{box.top:.3f}")
        if len(new) > shown:
            details.append(f"{name}  {rule}  {place}  and {len(new) - shown} more")
    if details:
        lines += ["", f"markers that the macros alone do not have at the same place (at most {shown} a row):"] + details
    try:
        Path(output).write_text("\n".join(lines + ["", verdict]) + "\n")
    except OSError as error:
        fail(f"cannot write {output}: {error}")
    print(f"wrote {output}")
    sys.exit(1 if counts["shared edge"] else 0)


if __name__ == "__main__":
    main()
