# Standard-cell power by unit and class

import sys
from collections import defaultdict

from unit_map import from_design, gate_units, named_units, spread_units, units

classes = ["clock buffers", "clock gates", "registers", "logic"]
rows = [label for label, _, _ in units] + ["clock trunk", "tree and repair"]
trunk = len(units)
unitless = len(units) + 1
# Largest relative difference between the sum over units and the run's total
tolerance = 0.001


def fail(message):
    print(f"power units: {message}")
    print("POWER UNITS FAIL")
    sys.exit(1)


# Read a run's totals in mW from the line that power_report.tcl writes
def read_totals(path, run):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:2] == ["run", run] and len(words) == 14:
            return {"total": float(words[3]), "clock": float(words[11])}
    fail(f"{path} has no totals line of run {run}")


# Read the cells of a run with class and power in mW, and the nets and output pins when asked
def read_cells(path, with_nets):
    cells = {}
    members = {}
    outputs = defaultdict(set)
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.replace("\\", "").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "cell" and len(words) == 7 and words[3] in ("clock", "register", "logic", "sram"):
                try:
                    power = 1e3 * (float(words[4]) + float(words[5]) + float(words[6]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed power: {line.strip()}")
                cells[words[1]] = (words[2], words[3], power)
            elif words[0] == "net" and len(words) >= 2 and len(words) % 2 == 0:
                if with_nets:
                    members[words[1]] = list(zip(words[2::2], words[3::2]))
            elif words[0] == "output" and len(words) == 3:
                outputs[words[1]].add(words[2])
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if not cells:
        fail(f"{path} lists no cell")
    return cells, members, outputs


# Map every cell to a unit row and a class column
def unit_map(cells, members, outputs):
    masters = {name: master for name, (master, _, _) in cells.items()}
    nets_of = defaultdict(list)
    for net, pins in members.items():
        for inst, pin in pins:
            if inst != "PIN":
                nets_of[inst].append((net, pin))

    # Give the design's cells their units as the unit pictures do
    named = named_units(masters)
    unit_of = spread_units(named, masters, members)
    gate_unit = gate_units(named, members, masters, nets_of, outputs)
    row_of = {}
    column_of = {}
    for name, (master, kind, _) in cells.items():
        if kind == "sram":
            continue
        if kind == "clock":
            column_of[name] = 1 if "slgcp" in master else 0
        else:
            column_of[name] = 2 if kind == "register" else 3
            unit = unit_of.get(name) if from_design(name) else None
            row_of[name] = unitless if unit is None else unit
    for gate, unit in gate_unit.items():
        if column_of.get(gate) == 1:
            row_of[gate] = unitless if unit is None else unit

    # Give the clock cells below each gate the gate's unit
    def clock_cell(name):
        return column_of.get(name) == 0

    def output_nets(name):
        return [net for net, pin in nets_of[name] if pin in outputs[masters[name]]]

    for gate in [name for name in cells if column_of.get(name) == 1]:
        queue = output_nets(gate)
        while queue:
            net = queue.pop()
            for inst, pin in members.get(net, []):
                if clock_cell(inst) and inst not in row_of and pin not in outputs[masters[inst]]:
                    row_of[inst] = row_of[gate]
                    queue += output_nets(inst)

    # Find the units of the sinks that each net of the trunk reaches, gates counting as their unit
    reached = {}

    def net_units(net):
        if net not in reached:
            reached[net] = set()
            found = set()
            for inst, pin in members.get(net, []):
                if inst == "PIN" or inst not in cells or pin in outputs[masters[inst]]:
                    continue
                if clock_cell(inst) and inst not in row_of:
                    for other in output_nets(inst):
                        found |= net_units(other)
                elif inst in row_of:
                    found.add(row_of[inst])
                else:
                    unit = unit_of.get(inst) if from_design(inst) else None
                    found.add(unitless if unit is None else unit)
            reached[net] = found
        return reached[net]

    # Give a trunk cell the unit of its sinks if they all have one, else the trunk
    # A load cell that drives nothing takes the sinks of the net it hangs on.
    below = sum(clock_cell(name) for name in row_of)
    for name in [name for name in cells if clock_cell(name) and name not in row_of]:
        found = set()
        for net in output_nets(name):
            found |= net_units(net)
        if not found:
            for net, pin in nets_of[name]:
                if pin not in outputs[masters[name]]:
                    found |= net_units(net)
        row_of[name] = found.pop() if len(found) == 1 and unitless not in found else trunk
    above = sum(clock_cell(name) and row_of[name] != trunk for name in row_of) - below
    in_trunk = sum(clock_cell(name) and row_of[name] == trunk for name in row_of)
    print(f"power units: mapped {len(row_of)} standard cells to units through {len(members)} nets, with {below} clock buffers"
          f" below gates, {above} above gates with sinks of one unit and {in_trunk} in the trunk")
    return row_of, column_of


def table(title, labels, header, lines):
    width = max(len(label) for label in labels + ["unit"]) + 2
    text = [title, "", f"{'':{width}}" + "".join(f"{word:>14}" for word in header)]
    for label, values in zip(labels, lines):
        text.append(f"{label:{width}}" + "".join(f"{value:>14}" for value in values))
    return "\n".join(text) + "\n"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: power_units.py FOLDER RUN...")
    folder, runs = sys.argv[1], sys.argv[2:]
    reference = runs[0]

    # Map the cells of the first run to units, and check that every run has exactly those cells
    cells, members, outputs = read_cells(f"{folder}/{reference}.cells", True)
    if not members:
        fail(f"{folder}/{reference}.cells lists no net")
    row_of, column_of = unit_map(cells, members, outputs)
    power = {reference: {name: value for name, (_, _, value) in cells.items()}}
    kinds = {name: kind for name, (_, kind, _) in cells.items()}
    for run in runs[1:]:
        run_cells, _, _ = read_cells(f"{folder}/{run}.cells", False)
        if {name: kind for name, (_, kind, _) in run_cells.items()} != kinds:
            fail(f"the cells or classes of run {run} differ from those of run {reference}")
        power[run] = {name: value for name, (_, _, value) in run_cells.items()}

    # Sum each run by unit and class, and check the sums against the run's totals
    report = ""
    grid = {}
    verdict = True
    for run in runs:
        totals = read_totals(f"{folder}/{run}.power", run)
        sums = [[0.0] * len(classes) for _ in rows]
        for name, value in power[run].items():
            if name in row_of:
                sums[row_of[name]][column_of[name]] += value
        grid[run] = sums
        total = sum(map(sum, sums))
        clock = sum(row[0] + row[1] for row in sums)
        lines = [[f"{value:.3f}" for value in row] + [f"{sum(row):.3f}", f"{100 * sum(row) / total:.1f}%" if total else "-"]
                 for row in sums]
        lines.append([f"{sum(row[column] for row in sums):.3f}" for column in range(len(classes))] + [f"{total:.3f}", "100.0%"])
        report += table(f"Run {run}: standard-cell power by unit and class, mW", rows + ["sum over units"],
                        classes + ["total", "share"], lines)
        for label, part, whole in (("sum over units", total, totals["total"]), ("clock cells", clock, totals["clock"])):
            difference = abs(part - whole) / whole if whole else float("inf")
            passed = difference <= tolerance
            verdict &= passed
            report += (f"{label} {part:.3f} mW, report {whole:.3f} mW, difference {100 * difference:.3f}%"
                       f" (at most {100 * tolerance:.1f}%)  {'PASS' if passed else 'FAIL'}\n")
        report += "\n"

    # Compare each unit and class of the other runs with the workload
    full = sum(map(sum, grid[reference]))
    header = [reference] + runs[1:] + [f"{run} %" for run in runs[1:]] + [f"{run} pts" for run in runs[1:]]

    def compare(parts):
        line = [f"{parts[reference]:.3f}"] + [f"{parts[run]:.3f}" for run in runs[1:]]
        line += [f"{100 * parts[run] / parts[reference]:.1f}%" if parts[reference] else "-" for run in runs[1:]]
        return line + [f"{100 * parts[run] / full:.1f}" if full else "-" for run in runs[1:]]

    by_unit = [compare({run: sum(grid[run][row]) for run in runs}) for row in range(len(rows))]
    by_unit.append(compare({run: sum(map(sum, grid[run])) for run in runs}))
    report += table(f"Power by unit in mW, each unit's own ratio to run {reference} (%) and its points of the run's ratio (pts)",
                    rows + ["all units"], header, by_unit) + "\n"
    by_class = [compare({run: sum(line[column] for line in grid[run]) for run in runs}) for column in range(len(classes))]
    report += table(f"Power by class in mW, each class's own ratio to run {reference} (%) and its points of the run's ratio (pts)",
                    classes + ["all classes"], header, by_class + [by_unit[-1]])

    with open(f"{folder}/units.txt", "w") as target:
        target.write(report)
    print(report, end="")
    if not verdict:
        fail("the sum over units or classes differs from the run's total")
    print("POWER UNITS PASS")


if __name__ == "__main__":
    main()
