#!/usr/bin/env python3
"""Tell whether points of a GDS lie on one net, by KLayout's connectivity of the routing layers.

It stands in where sign-off's extraction reports a short that the layout may not hold: the window
around the short is clipped and flattened, its text is dropped (so that equal pin names of different
cells join nothing), and Metal1 to TopMetal2 are connected through their cuts, GatPoly to Metal1 through
Cont. Diffusion is left out, since without devices it would join a transistor's source and drain.

    short_probe.py CASE --gds GDS [--bridge LAYER X1 Y1 X2 Y2]

CASE holds 'top NAME', 'window X1 Y1 X2 Y2' and 'point NAME NET LAYER X Y' lines, in um, for points of
two or more nets. Exit 0 when the points of each net are joined and no two nets are, 1 when two nets are
joined, 2 when it can't decide (a point on no shape, points of one net apart, a missing layer or cell,
an unread line). --bridge adds a rectangle first, to show
that the probe sees a real short.
"""

import argparse
import sys

import klayout.db as db

LAYERS = {
    "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
    "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0),
    "Metal5": (67, 0), "TopVia1": (125, 0), "TopMetal1": (126, 0), "TopVia2": (133, 0),
    "TopMetal2": (134, 0),
}
STACK = ["GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def fail(message):
    print("SHORT PROBE ERROR: " + message)
    sys.exit(2)


def read_case(path):
    case = {"points": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if fields[0] == "top" and len(fields) == 2:
                    case["top"] = fields[1]
                elif fields[0] == "window" and len(fields) == 5:
                    case["window"] = [float(value) for value in fields[1:]]
                elif fields[0] == "point" and len(fields) == 6 and fields[3] in LAYERS:
                    case["points"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
                else:
                    raise ValueError
            except ValueError:
                fail("%s:%d: unread line: %s" % (path, number, line.strip()))
    if "top" not in case or "window" not in case or len({point[1] for point in case["points"]}) < 2:
        fail("%s: needs top, window and points of two nets" % path)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--bridge", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()
    case = read_case(args.case)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(case["top"])
    if top is None:
        fail("no cell %s in %s" % (case["top"], args.gds))
    dbu = layout.dbu

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    clip = layout.cell(layout.clip(top.cell_index(), box(*case["window"])))
    clip.flatten(-1, True)
    for index in layout.layer_indexes():
        texts = [shape for shape in clip.shapes(index).each() if shape.is_text()]
        for shape in texts:
            clip.shapes(index).erase(shape)
    if args.bridge:
        name = args.bridge[0]
        if name not in LAYERS:
            fail("unknown bridge layer " + name)
        clip.shapes(layout.layer(*LAYERS[name])).insert(box(*[float(value) for value in args.bridge[1:]]))

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, clip, []))
    regions = {}
    for name in STACK:
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            if name in ("Metal1", "Metal2", "Via1"):
                fail("layer %s is missing" % name)
            continue
        regions[name] = l2n.make_layer(index, name)
        l2n.connect(regions[name])
    present = [name for name in STACK if name in regions]
    for lower, upper in zip(present, present[1:]):
        l2n.connect(regions[lower], regions[upper])
    l2n.extract_netlist()

    clusters = {}
    for name, net_name, layer, x, y in case["points"]:
        if layer not in regions:
            fail("point %s: layer %s is missing" % (name, layer))
        net = l2n.probe_net(regions[layer], db.DPoint(x, y))
        if net is None:
            fail("point %s lies on no %s shape at %.3f, %.3f" % (name, layer, x, y))
        clusters.setdefault(net_name, set()).add(net.cluster_id)
        print("%-12s %-12s %-8s %10.3f %10.3f  cluster %d" % (name, net_name, layer, x, y, net.cluster_id))

    for net_name, ids in clusters.items():
        if len(ids) > 1:
            fail("the points of %s lie on %d clusters, so the window or a point misses its wires" % (net_name, len(ids)))
    names = list(clusters)
    joined = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if clusters[a] == clusters[b]]
    for a, b in joined:
        print("joined: %s and %s" % (a, b))
    if joined:
        print("SHORT PROBE FAIL: %d pairs of nets joined" % len(joined))
        sys.exit(1)
    print("SHORT PROBE PASS: %d nets apart, %d points" % (len(names), len(case["points"])))


if __name__ == "__main__":
    main()
