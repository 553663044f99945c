# Read-back of the abstract's pins against the netlists

import re
import sys

lef_path, netlist_path, supply_netlist_path = sys.argv[1:4]
view = lef_path.split("/")[-1]


def fail(reason):
    print(f"HANDOFF CHECK FAIL pins {view}: {reason}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Read the pins, their directions, uses and shapes
print(f"pins: reading {lef_path}")
lef = read(lef_path)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
if size is None:
    fail("no SIZE in the macro")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    body = pin.group(2)
    direction = re.search(r"DIRECTION\s+(\w+)", body)
    use = re.search(r"USE\s+(\w+)", body)
    rects = [[float(value) for value in rect] for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
    layers = set(re.findall(r"LAYER\s+(\S+)", body))
    pins[pin.group(1)] = {
        "direction": direction.group(1).lower() if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "rects": rects,
        "layers": layers,
    }
if not pins:
    fail("no pins")


# Read a netlist's module ports, one entry per bit
def ports_of(path):
    text = read(path)
    module = re.search(r"^module\s+tisdale_trk\b(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        fail(f"no module tisdale_trk in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", module.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail(f"no ports in {path}")
    return ports


print(f"pins: reading {netlist_path} and {supply_netlist_path}")
signal_ports = ports_of(netlist_path)
all_ports = ports_of(supply_netlist_path)

# Compare names and directions, signal pins with the plain netlist and every pin with the one with supplies
faults = []
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
for label, ports, lef_pins in (("netlist", signal_ports, signal_pins), ("netlist with supplies", all_ports, pins)):
    for name in sorted(set(ports) - set(lef_pins)):
        faults.append(f"{label} port {name} has no pin")
    for name in sorted(set(lef_pins) - set(ports)):
        faults.append(f"pin {name} is no port of the {label}")
    for name in sorted(set(ports) & set(lef_pins)):
        if lef_pins[name]["direction"] != ports[name]:
            faults.append(f"pin {name} is {lef_pins[name]['direction']}, the {label} has {ports[name]}")

# Check that every pin has a shape, and every signal pin reaches the outline
for name, pin in pins.items():
    if not pin["rects"]:
        faults.append(f"pin {name} has no shape")
    elif name in signal_pins:
        touches = any(left <= 0 or bottom <= 0 or right >= width or top >= height for left, bottom, right, top in pin["rects"])
        if not touches:
            faults.append(f"pin {name} does not reach the outline")
if faults:
    more = f"; and {len(faults) - 10} more" if len(faults) > 10 else ""
    fail("; ".join(faults[:10]) + more)

layers = sorted(set().union(*(pin["layers"] for pin in signal_pins.values())))
supplies = sorted(set(pins) - set(signal_pins))
print(f"HANDOFF CHECK PASS pins {view}: {len(signal_pins)} signal pins on {' and '.join(layers)} and supplies "
      f"{' '.join(supplies)} match both netlists, outline {width:g} x {height:g} um")
