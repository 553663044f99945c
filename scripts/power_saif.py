# Power window marks on a SAIF file

import os
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
TEST_CONTROLS = ("scan_en", "test_mode")
ENTRY = re.compile(r"\s*\((scan_en|test_mode) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)")


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: power_saif.py SAIF RUN CYCLES START_PS END_PS")
    path, run, cycles, start_ps, end_ps = sys.argv[1:]
    window_ps = int(end_ps) - int(start_ps)
    if os.path.getsize(path) == 0:
        sys.exit(f"{path} is empty")

    marked = path + ".marked"
    seen = {name: 0 for name in TEST_CONTROLS}
    raised = set()
    unit_ps = None
    duration_set = False
    with open(path) as source, open(marked, "w") as target:
        lines = iter(source)
        target.write(next(lines))
        target.write(f"// power window: run {run}, {cycles} cycles, {start_ps} ps to {end_ps} ps\n")

        # Set the duration to the window
        # Verilator counts DURATION from time 0, but toggles and T1 only from $dumpvars.
        for line in lines:
            scale = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", line)
            if scale:
                unit_ps = int(scale.group(1)) * UNITS_PS[scale.group(2)]
            if line.lstrip().startswith("(DURATION"):
                if unit_ps is None:
                    sys.exit(f"{path} gives DURATION before TIMESCALE")
                target.write(f"(DURATION {round(window_ps / unit_ps)})\n")
                duration_set = True
                break
            target.write(line)

        # Check that the test controls stayed low
        for line in lines:
            target.write(line)
            if "scan_en" in line or "test_mode" in line:
                entry = ENTRY.match(line)
                if entry:
                    seen[entry.group(1)] += 1
                    if int(entry.group(2)) or int(entry.group(3)):
                        raised.add(entry.group(1))

    if not duration_set:
        sys.exit(f"{path} has no TIMESCALE and DURATION")
    missing = [name for name, count in seen.items() if count == 0]
    if missing:
        sys.exit(f"{path} has no activity for {' '.join(missing)}")
    if raised:
        sys.exit(f"{' '.join(sorted(raised))} left 0 in the window of run {run}")
    os.replace(marked, path)
    print(f"power: {path} marked as run {run}, {window_ps / 1000:.2f} ns, scan_en and test_mode held at 0")


if __name__ == "__main__":
    main()
