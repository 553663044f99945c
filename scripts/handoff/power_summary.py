# Power figures of the hand-off

import re
import sys

power = sys.argv[1]
runs = ["workload", "idle", "e1_four"]
classes = [("Sequential", "registers"), ("Combinational", "logic"), ("Clock", "clock network")]


def stop(message):
    print(f"power: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# Take the verdict, ratios and sources from the power run's own summary
summary = read(f"{power}/summary.txt")
verdict = re.search(r"^POWER (PASS|FAIL)$", summary, re.M)
ratios = re.findall(r"^(\S+)\s+/ workload\s+([0-9.]+)%, limit (\d+)%\s+(PASS|FAIL)$", summary, re.M)
source = re.search(r"^database .*$", summary, re.M)
if verdict is None or len(ratios) != 2 or source is None:
    stop(f"{power}/summary.txt has no verdict, ratios or sources")

# Split each run's standard-cell power by cell class, from the report that the run wrote
print("Standard-cell power at the typical corner (1.20 V, 25 C), SRAMs excluded, in mW")
print(source.group(0))
print()
print(f"{'run':<10} {'total':>9} " + " ".join(f"{label:>14}" for _, label in classes))
for run in runs:
    report = read(f"{power}/{run}.report.txt")
    total = re.search(r"^run \S+ total (\S+)", read(f"{power}/{run}.power"), re.M)
    groups = {}
    for group, _ in classes + [("Pad", "")]:
        row = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", report, re.M)
        if row is None:
            stop(f"{power}/{run}.report.txt has no row {group}")
        groups[group] = 1e3 * float(row.group(1))
    if total is None or abs(sum(groups.values()) - float(total.group(1))) > 0.01:
        stop(f"the classes of run {run} do not add up to its total")
    print(f"{run:<10} {float(total.group(1)):>9.3f} " + " ".join(f"{groups[group]:>14.3f}" for group, _ in classes))
print()
for run, ratio, limit, result in ratios:
    print(f"{run} / workload {ratio}%, limit {limit}%, {result}")
print("by unit: not reported, because scripts/power_report.tcl gives design totals and cell classes only")
print(f"POWER {verdict.group(1)}")
