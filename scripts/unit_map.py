# Units of instances by name and connection

import re
from collections import Counter, defaultdict

# Units by the top level of the instance name, in legend order
units = [
    ("E1 lanes", r"u_lane_e1_\d+", 0x1F5FBF),
    ("E6 lanes", r"u_lane_e6_\d+", 0x2CA02C),
    ("L5 lanes", r"u_lane_l5_\d+", 0x8E44C8),
    ("combiner", r"u_combiner", 0xD62728),
    ("measurement FIFO", r"u_meas_out", 0xFF8C1A),
    ("registers, ring node", r"u_regs|u_cfg_cdc|u_ring_node", 0x8C564B),
    ("code port", r"u_code_port", 0xE85AAD),
    ("sample inputs, resets", r"u_sample_\w+|u_core_reset|u_ring_reset", 0xB5B51A),
    ("ring ports", r"u_ring_port_\w+|u_ring_(e1|e6|l5)", 0x17BECF),
    ("state ports", r"u_state_port_\w+|u_state_(e6|l5|e1_a|e1_b)", 0x0B6E6E),
]


# Give each instance whose name begins with a unit's name that unit's index
def named_units(names):
    patterns = [re.compile(pattern) for _, pattern, _ in units]
    unit_of = {}
    for name in names:
        top = name.split(".", 1)[0]
        for index, pattern in enumerate(patterns):
            if pattern.fullmatch(top):
                unit_of[name] = index
                break
    return unit_of


# Spread the units to the unnamed logic through signal nets, wave by wave from the named instances
# Clock nets, scan links and nets of more than 32 pins are left out, because they cross units. The
# members map a net to its (instance, pin) pairs, with "PIN" as the instance of a port.
def spread_units(named, instances, members):
    unit_of = dict(named)
    clock_nets = {net for net, pins in members.items() if any(pin in ("CLK", "GCLK") for _, pin in pins)}
    links = defaultdict(list)
    for net, pins in members.items():
        if net in clock_nets or len(pins) > 32:
            continue
        cells = [inst for inst, pin in pins if inst != "PIN" and inst in instances and pin not in ("SCD", "SCE")]
        for inst in cells:
            links[inst].append(cells)
    frontier = list(unit_of)
    while frontier:
        votes = defaultdict(Counter)
        for inst in frontier:
            for cells in links[inst]:
                for other in cells:
                    if other not in unit_of:
                        votes[other][unit_of[inst]] += 1
        for other, count in votes.items():
            unit_of[other] = count.most_common(1)[0][0]
        frontier = list(votes)
    return unit_of


# Tell whether a cell came from the design, so that it keeps the unit it was given
# Cells that the flow names (clock tree, repair and tie cells) carry no unit.
def from_design(name):
    return re.fullmatch(r"u_.*|_\d+_", name.split(".", 1)[0]) is not None


# Follow a clock net through buffers and inverters to the clock pins that it reaches, clock gates included
# The masters map an instance to its cell, and outputs a cell to its output pins.
def clock_loads(net, members, masters, nets_of, outputs):
    found = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in members.get(net, []):
            master = masters.get(inst, "")
            if pin == "CLK":
                found.append(inst)
                if "gcp" in master:
                    queue += [other for other, other_pin in nets_of[inst] if other_pin == "GCLK"]
            elif re.search(r"_(buf|inv|dlygate4sd\d)_", master) and pin not in outputs[master]:
                queue += [other for other, other_pin in nets_of[inst] if other_pin in outputs[master]]
    return found


# Give each clock gate the unit that most of its named registers belong to, or None
def gate_units(named, members, masters, nets_of, outputs):
    gate_unit = {}
    for gate, master in masters.items():
        if "slgcp" not in master:
            continue
        clocked = Counter(named[inst] for net, pin in nets_of[gate] if pin == "GCLK"
                          for inst in clock_loads(net, members, masters, nets_of, outputs) if inst in named)
        gate_unit[gate] = clocked.most_common(1)[0][0] if clocked else None
    return gate_unit
