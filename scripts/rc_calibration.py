#!/usr/bin/env python3
"""Wire RC calibration against sign-off extraction."""

import argparse
import collections
import math
import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SIGNAL_KINDS = ["short", "medium", "long", "reset", "sram"]
KINDS = ["short", "medium", "long", "clock", "reset", "sram"]


def clean(name):
    return name.replace("\\", "")


def via_layer(name):
    match = re.match(r"[Vv]ia(\d)", name)
    if not match:
        match = re.match(r"TopVia(\d)", name)
        if not match:
            return None
        return "TopVia" + match.group(1)
    index = int(match.group(1))
    return "Via%d" % index if index <= 4 else "TopVia%d" % (index - 4)


def read_def(path):
    """Return per-net routed length by layer (um) and via count by cut layer."""
    lengths = {}
    vias = {}
    dbu = 1000.0
    in_nets = False
    net = None
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                net = clean(tokens[1])
                lengths[net] = collections.Counter()
                vias[net] = collections.Counter()
            index = 0
            layer = None
            last = None
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token == "RECT" or token == "VIRTUAL":
                    index = tokens.index(")", index) + 1
                    last = None
                    continue
                if token == "(" and layer is not None:
                    x, y = tokens[index + 1], tokens[index + 2]
                    end = tokens.index(")", index)
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None:
                        lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                    last = (x, y)
                    index = end + 1
                    continue
                if layer is not None and last is not None:
                    cut = via_layer(token)
                    if cut is not None:
                        vias[net][cut] += 1
                index += 1
    return lengths, vias


def read_spef(path, keep):
    """Return total wire cap (pF) and resistor sum (ohm) of every net, and RC trees of the kept nets."""
    cap_scale = 1.0
    res_scale = 1.0
    names = {}
    totals = {}
    resistances = {}
    trees = {}
    section = None
    net = None
    tree = None
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}

    def name_of(token):
        if token.startswith("*"):
            parts = token.split(":", 1)
            base = names.get(parts[0][1:], parts[0])
            token = base + (":" + parts[1] if len(parts) > 1 else "")
        return clean(token)

    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                cap_scale = float(fields[1]) * units[fields[2].upper()]
                continue
            if line.startswith("*R_UNIT"):
                fields = line.split()
                res_scale = float(fields[1]) * units[fields[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = name_of(fields[1])
                totals[net] = float(fields[2]) * cap_scale
                resistances[net] = 0.0
                tree = None
                if net in keep:
                    tree = {"caps": collections.Counter(), "res": [], "conn": []}
                    trees[net] = tree
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "map":
                if fields[0].startswith("*") and len(fields) == 2:
                    names[fields[0][1:]] = fields[1]
                    continue
                section = None
            if net is None:
                continue
            if section == "res":
                resistances[net] += float(fields[3]) * res_scale
                if tree is not None:
                    tree["res"].append((name_of(fields[1]), name_of(fields[2]), float(fields[3]) * res_scale))
            elif tree is not None and section == "cap":
                tree["caps"][name_of(fields[1])] += float(fields[-1]) * cap_scale
            elif tree is not None and section == "conn":
                tree["conn"].append((fields[0], name_of(fields[1]), fields[2]))
    return totals, resistances, trees


def elmore(tree, pin_caps):
    """Return the largest Elmore delay (ps) from the driver to a sink, counting sink pin loads."""
    driver = None
    sinks = []
    for kind, node, direction in tree["conn"]:
        is_driver = (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")
        if is_driver and driver is None:
            driver = node
        elif not is_driver:
            sinks.append(node)
    if driver is None or not sinks:
        return float("nan")
    caps = collections.Counter(tree["caps"])
    for node in sinks:
        caps[node] += pin_caps.get(node.replace(":", "/"), 0.0)
    edges = collections.defaultdict(list)
    for a, b, ohms in tree["res"]:
        if a != b:
            edges[a].append((b, ohms))
            edges[b].append((a, ohms))
    order = [driver]
    parent = {driver: (None, 0.0)}
    for node in order:
        for other, ohms in edges[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = collections.Counter()
    for node in reversed(order):
        downstream[node] += caps[node]
        above = parent[node][0]
        if above is not None:
            downstream[above] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node]
    reached = [delay[node] for node in sinks if node in delay]
    return max(reached) if reached else float("nan")


def fit(lengths, vias, totals, resistances, kinds):
    """Fit per-layer cap and resistance per um, and via resistance, over every routed net."""
    used = [layer for layer in LAYERS[:5]]
    cuts = [cut for cut in VIAS[:4]]
    nets = [net for net in totals if net in lengths and sum(lengths[net].values()) > 0 and net in kinds]
    length_matrix = numpy.array([[lengths[net][layer] for layer in used] for net in nets])
    via_matrix = numpy.array([[vias[net][cut] for cut in cuts] for net in nets], dtype=float)
    caps = numpy.array([totals[net] for net in nets])
    ohms = numpy.array([resistances[net] for net in nets])
    cap_fit = numpy.linalg.lstsq(length_matrix, caps, rcond=None)[0]
    res_fit = numpy.linalg.lstsq(numpy.hstack([length_matrix, via_matrix]), ohms, rcond=None)[0]
    cap_rms = math.sqrt(numpy.mean((length_matrix @ cap_fit - caps) ** 2))
    res_rms = math.sqrt(numpy.mean((numpy.hstack([length_matrix, via_matrix]) @ res_fit - ohms) ** 2))
    result = {
        "nets": len(nets),
        "cap": dict(zip(used, cap_fit)),
        "res": dict(zip(used, res_fit[: len(used)])),
        "via": dict(zip(cuts, res_fit[len(used):])),
        "cap_rms": cap_rms,
        "res_rms": res_rms,
        "usage": {},
    }
    for group, members in (("signal", SIGNAL_KINDS), ("clock", ["clock"])):
        total = collections.Counter()
        via_total = collections.Counter()
        for net in nets:
            if kinds[net] in members:
                total.update(lengths[net])
                via_total.update(vias[net])
        result["usage"][group] = (total, via_total)
    return result


def average(fitted, usage, layers):
    length = sum(usage[layer] for layer in layers)
    cap = sum(fitted["cap"][layer] * usage[layer] for layer in layers) / length
    res = sum(fitted["res"][layer] * usage[layer] for layer in layers) / length
    return cap, res


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["table"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the net kinds, the sample and its pin loads
    kinds = {}
    sample = collections.defaultdict(list)
    with open(os.path.join(args.work, "nets.txt")) as stream:
        for line in stream:
            fields = line.split()
            kind, net, picked = fields[0], fields[1], fields[-1]
            kinds[clean(net)] = kind
            if picked == "1":
                sample[kind].append(clean(net))
    pin_caps = {}
    net_pin_cap = collections.Counter()
    with open(os.path.join(args.work, "pins.txt")) as stream:
        for line in stream:
            net, pin, cap = line.split()
            pin_caps[clean(pin)] = float(cap)
            net_pin_cap[clean(net)] += float(cap)
    keep = set(net for nets in sample.values() for net in nets)

    # Read the routed wires and the extraction
    print("reading routed wires from %s" % args.def_path, flush=True)
    lengths, vias = read_def(args.def_path)
    print("reading extraction from %s" % args.spef, flush=True)
    totals, resistances, trees = read_spef(args.spef, keep)

    # Fit the layers
    print("fitting %d nets" % len(totals), flush=True)
    fitted = fit(lengths, vias, totals, resistances, kinds)

    # Measure the extraction and every estimate on the sample
    passes = []
    for label in ("platform", "calibrated"):
        for mode in ("placement", "global_routing"):
            path = os.path.join(args.work, "%s_%s_slow.spef" % (label, mode))
            if os.path.exists(path):
                passes.append(("%s %s" % (label, mode.replace("_", " ")), path))
    extracted = {}
    for net in keep:
        if net in trees:
            extracted[net] = (totals[net] + net_pin_cap[net], elmore(trees[net], pin_caps), sum(lengths.get(net, {}).values()))
    estimates = {}
    for label, path in passes:
        print("reading estimate %s" % path, flush=True)
        estimate_totals, _, estimate_trees = read_spef(path, keep)
        estimates[label] = {
            net: (estimate_totals[net] + net_pin_cap[net], elmore(estimate_trees[net], pin_caps))
            for net in keep if net in estimate_trees
        }

    # Write the table
    lines = []
    lines.append("Wire RC calibration against sign-off extraction")
    lines.append("")
    lines.append("Generated by scripts/rc_calibration.tcl with scripts/rc_calibration.py, do not edit.")
    lines.append("Estimates: platform values, then flow/lib/wire_rc.tcl (calibrated), each from placement")
    lines.append("and from the global routing guides kept in the database.")
    lines.append("Database: %s" % args.database)
    lines.append("Extraction: %s (slow corner, C_UNIT scale applied)" % args.spef)
    lines.append("")
    lines.append("Ratios are extracted over estimated, as the median and 90th percentile over the sample of")
    lines.append("each kind.")
    lines.append("Load is wire plus pin capacitance. Delay is the Elmore delay from the driver pin to the")
    lines.append("farthest sink over the net's own RC network, with coupling grounded and without the driver.")
    lines.append("")
    header = "%-8s %6s %9s %9s %9s" % ("kind", "nets", "wire um", "load fF", "delay ps")
    for label, _ in passes:
        header += " | %-26s" % label
    lines.append("%-45s" % "" + "".join(" | %-26s" % "extracted / estimated" for _ in passes))
    lines.append(header)
    lines.append("%-45s" % "" + "".join(" | %-12s %-13s" % ("load", "delay") for _ in passes))
    lines.append("%-45s" % "" + "".join(" | %5s %6s %6s %6s" % ("med", "p90", "med", "p90") for _ in passes))
    for kind in KINDS:
        nets = [net for net in sample[kind] if net in extracted]
        if not nets:
            continue
        row = "%-8s %6d %9.1f %9.2f %9.2f" % (
            kind, len(nets),
            numpy.median([extracted[net][2] for net in nets]),
            numpy.median([extracted[net][0] for net in nets]) * 1e3,
            numpy.median([extracted[net][1] for net in nets]))
        for label, _ in passes:
            load = [extracted[net][0] / estimates[label][net][0] for net in nets if net in estimates[label]]
            delay = [extracted[net][1] / estimates[label][net][1] for net in nets
                     if net in estimates[label] and estimates[label][net][1] > 0 and not math.isnan(extracted[net][1])]
            row += " | %5.2f %6.2f %6.2f %6.2f" % (
                numpy.median(load), numpy.percentile(load, 90),
                numpy.median(delay) if delay else float("nan"),
                numpy.percentile(delay, 90) if delay else float("nan"))
        lines.append(row)
    lines.append("")
    lines.append("Fit over %d routed nets (wire capacitance against routed length per layer," % fitted["nets"])
    lines.append("resistor sum against routed length per layer and via count)")
    lines.append("")
    lines.append("%-8s %14s %14s %14s %14s" % ("layer", "cap pF/um", "res kohm/um", "signal um", "clock um"))
    signal_usage, signal_vias = fitted["usage"]["signal"]
    clock_usage, clock_vias = fitted["usage"]["clock"]
    for layer in LAYERS[:5]:
        lines.append("%-8s %14.4e %14.4e %14.0f %14.0f" % (
            layer, fitted["cap"][layer], fitted["res"][layer] / 1e3, signal_usage[layer], clock_usage[layer]))
    for cut in VIAS[:4]:
        lines.append("%-8s %14s %14.4e %14d %14d" % (cut, "", fitted["via"][cut] / 1e3, signal_vias[cut], clock_vias[cut]))
    lines.append("rms residual: cap %.2f fF, resistance %.1f ohm" % (fitted["cap_rms"] * 1e3, fitted["res_rms"]))
    signal = average(fitted, signal_usage, LAYERS[:5])
    clock_now = average(fitted, clock_usage, LAYERS[:5])
    clock_upper = average(fitted, clock_usage, ["Metal4", "Metal5"])
    signal_length = sum(signal_usage[layer] for layer in LAYERS[:5])
    signal_via_count = sum(signal_vias[cut] for cut in VIAS[:4])
    lines.append("signal average: %.4e pF/um %.4e kohm/um, %.3f vias per um" % (
        signal[0], signal[1] / 1e3, signal_via_count / signal_length))
    lines.append("clock average as routed: %.4e pF/um %.4e kohm/um" % (clock_now[0], clock_now[1] / 1e3))
    lines.append("clock average on Metal4 and Metal5: %.4e pF/um %.4e kohm/um" % (clock_upper[0], clock_upper[1] / 1e3))
    pins = collections.Counter()
    with open(os.path.join(args.work, "nets.txt")) as stream:
        for line in stream:
            fields = line.split()
            group = "clock" if fields[0] == "clock" else "signal"
            pins[group] += int(fields[2])
    for group, usage, via_usage in (("signal", signal_usage, signal_vias), ("clock", clock_usage, clock_vias)):
        length = sum(usage[layer] for layer in LAYERS[:5])
        wire = sum(fitted["res"][layer] * usage[layer] for layer in LAYERS[:5])
        cuts = sum(fitted["via"][cut] * via_usage[cut] for cut in VIAS[:4])
        pin_vias = fitted["via"]["Via1"] * pins[group]
        lines.append("%s resistance with vias beyond one per pin folded in: %.4e kohm/um (%d pins)" % (
            group, (wire + cuts - pin_vias) / length / 1e3, pins[group]))
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
