#!/usr/bin/env python3
"""The metal layer through which each edge antenna diode joins the pin that it protects.

The GDS antenna check (check_antenna_gds.sh) counts a diode for a gate only from the metal
layer that joins them: a diode that the router reaches over Metal5 leaves the gate's Metal3
and Metal4 unprotected. This script reads the routed DEF and, for each diode named
ANTENNA_EDGE_* (flow/scripts/antenna_diodes.tcl), finds the lowest layer L such that the diode's
pin and the protected pin are joined through wires, patches and vias of layers L and below.

The pins come from PINS, which flow/scripts/antenna_joins.tcl writes from the database:

    NET <name>
    PIN <inst> <pin> <master> <is_block 0|1> <is_diode 0|1> <in|out|other> <layer> x1 y1 x2 y2 <diode name>
    PORT <name> <layer> x1 y1 x2 y2

A pin counts as joined by any wire, patch or via end on its layer that touches its bounding
box. The answer is an estimate of the GDS check's reading, not a substitute for it.

usage: diode_joins.py PINS DEF OUT [--over LAYER]

OUT gets one line per diode: join layer (or NONE), net, diode, protected pin, its kind
(block or gate), its layer and the distance in um from the diode to it. The summary on
stdout counts diodes by kind and join layer. With --over, the diodes that join above LAYER
are written to OUT.over, one name per line. The script fails on a DEF net it cannot find or
read, on a diode whose protected pin it cannot name, and on a net without routing.
"""

import argparse
import collections
import re
import sys

LAYERS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5,
          "TopMetal1": 6, "TopMetal2": 7}
NAMES = {v: k for k, v in LAYERS.items()}
# Signal vias name their lower layer in the DEF: "NEW Metal2 ( x y ) Via2_YX" joins Metal2
# and Metal3.
VIA = re.compile(r"^(Via\d\w*|TopVia\d\w*|via\d\w*)$")
TOKEN = re.compile(
    r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)"
    r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
    r"|([A-Za-z_][A-Za-z0-9_]*)")


def unescape(name):
    return name.replace("\\", "")


def read_pins(path):
    nets = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "NET" and len(fields) == 2:
                current = unescape(fields[1])
                nets[current] = {"pins": [], "ports": []}
            elif fields[0] == "PIN" and len(fields) == 13 and current is not None:
                inst, pin, master, is_block, is_diode, direction, layer = fields[1:8]
                if layer not in LAYERS:
                    raise SystemExit(f"{path}:{number}: pin layer {layer!r} unknown")
                nets[current]["pins"].append(dict(
                    inst=unescape(inst), pin=pin, master=master, block=is_block == "1",
                    diode=is_diode == "1", layer=LAYERS[layer],
                    box=tuple(map(int, fields[8:12])), diode_name=fields[12]))
            elif fields[0] == "PORT" and len(fields) == 7 and current is not None:
                if fields[2] not in LAYERS:
                    raise SystemExit(f"{path}:{number}: port layer {fields[2]!r} unknown")
                nets[current]["ports"].append(dict(
                    name=unescape(fields[1]), layer=LAYERS[fields[2]],
                    box=tuple(map(int, fields[3:7]))))
            else:
                raise SystemExit(f"{path}:{number}: line not understood: {line.strip()}")
    return nets


def read_routes(path, wanted):
    routes = {}
    with open(path) as handle:
        in_nets = False
        name = None
        parts = []
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = unescape(text.split()[1])
                parts = [text]
            elif name is not None:
                parts.append(text)
            if text.endswith(";") and name is not None:
                if name in wanted:
                    routes[name] = " ".join(parts)
                name = None
    return routes


def route_shapes(net, text):
    """Wires, patches and vias of a DEF net's ROUTED section as (layers, rect) objects:
    a wire or patch lies on one layer; a via lies on two."""
    match = re.search(r"\+ ROUTED (.*?)(?:;\s*$|\+ USE\b|\+ SOURCE\b)", text)
    if not match:
        return None
    shapes = []
    for part in re.split(r"\bNEW\b", match.group(1)):
        part = part.strip()
        if not part:
            continue
        layer_name, _, rest = part.partition(" ")
        if layer_name not in LAYERS:
            raise SystemExit(f"net {net}: routing layer {layer_name!r} unknown")
        layer = LAYERS[layer_name]
        last = None
        for token in TOKEN.finditer(rest):
            if token.group(1) is not None:
                x = last[0] if token.group(1) == "*" else int(token.group(1))
                y = last[1] if token.group(2) == "*" else int(token.group(2))
                if last is None:
                    shapes.append(((layer,), (x, y, x, y)))
                else:
                    shapes.append(((layer,), (min(last[0], x), min(last[1], y),
                                              max(last[0], x), max(last[1], y))))
                last = (x, y)
            elif token.group(3) is not None:
                if last is None:
                    raise SystemExit(f"net {net}: a patch without a point: {part}")
                dx1, dy1, dx2, dy2 = map(int, token.group(3, 4, 5, 6))
                shapes.append(((layer,), (last[0] + dx1, last[1] + dy1,
                                          last[0] + dx2, last[1] + dy2)))
            elif VIA.match(token.group(7)):
                if last is None:
                    raise SystemExit(f"net {net}: a via without a point: {part}")
                shapes.append(((layer, layer + 1), (last[0], last[1], last[0], last[1])))
                layer += 1
            elif token.group(7) in ("MASK", "VIRTUAL", "TAPER", "STYLE"):
                continue
            else:
                raise SystemExit(f"net {net}: routing word {token.group(7)!r} not understood")
    return shapes


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def join_layer(objects, first, second):
    """Lowest layer L whose objects (all of their layers L or below) join first and second."""
    for top in range(1, 8):
        members = [i for i, (layers, _) in enumerate(objects) if max(layers) <= top]
        if first not in members or second not in members:
            continue
        parent = {i: i for i in members}
        by_layer = collections.defaultdict(list)
        for i in members:
            layers, rect = objects[i]
            for layer in layers:
                by_layer[layer].append((rect, i))
        for items in by_layer.values():
            items.sort()
            for j, (rect_j, i_j) in enumerate(items):
                for rect_k, i_k in items[j + 1:]:
                    if rect_k[0] > rect_j[2]:
                        break
                    if touches(rect_j, rect_k):
                        parent[find(parent, i_j)] = find(parent, i_k)
        if find(parent, first) == find(parent, second):
            return top
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--over", choices=list(LAYERS))
    args = parser.parse_args()

    nets = read_pins(args.pins)
    if not nets:
        raise SystemExit(f"{args.pins}: no net with an edge diode")
    routes = read_routes(args.def_file, set(nets))
    rows = []
    for name, net in sorted(nets.items()):
        if name not in routes:
            raise SystemExit(f"{args.def_file}: net {name} not found")
        shapes = route_shapes(name, routes[name])
        if shapes is None:
            raise SystemExit(f"{args.def_file}: net {name} has no routing")
        objects = [(layers, rect) for layers, rect in shapes]
        index = {}
        for pin in net["pins"]:
            index[(pin["inst"], pin["pin"])] = len(objects)
            objects.append(((pin["layer"],), pin["box"]))
        for port in net["ports"]:
            objects.append(((port["layer"],), port["box"]))
        for diode in net["pins"]:
            if not (diode["diode"] and diode["inst"].startswith("ANTENNA_EDGE_")):
                continue
            targets = [pin for pin in net["pins"] if pin is not diode and (
                diode["inst"] == pin["diode_name"] or diode["inst"].startswith(pin["diode_name"] + "_"))]
            if not targets:
                raise SystemExit(f"net {name}: no pin protected by {diode['inst']}")
            # The longest match: a suffixed name belongs to the pin whose name it extends
            target = max(targets, key=lambda pin: len(pin["diode_name"]))
            layer = join_layer(objects, index[(diode["inst"], diode["pin"])],
                               index[(target["inst"], target["pin"])])
            tb, db = target["box"], diode["box"]
            distance = (abs(tb[0] + tb[2] - db[0] - db[2]) + abs(tb[1] + tb[3] - db[1] - db[3])) / 2000
            rows.append((layer, name, diode["inst"], f"{target['inst']}/{target['pin']}",
                         "block" if target["block"] else "gate", NAMES[target["layer"]], distance))

    with open(args.out, "w") as out:
        for layer, name, diode, target, kind, target_layer, distance in rows:
            out.write(f"{NAMES.get(layer, 'NONE')}\t{name}\t{diode}\t{target}\t{kind}\t"
                      f"{target_layer}\t{distance:.1f}\n")
    counts = collections.Counter((kind, layer) for layer, _, _, _, kind, _, _ in rows)
    print(f"edge diodes read: {len(rows)}")
    for kind, layer in sorted(counts, key=lambda k: (k[0], k[1] or 99)):
        print(f"  {kind:5s} joined through {NAMES.get(layer, 'no metal'):9s} {counts[(kind, layer)]}")
    if args.over:
        limit = LAYERS[args.over]
        over = [row for row in rows if row[0] is None or row[0] > limit]
        with open(args.out + ".over", "w") as out:
            for row in over:
                out.write(f"{row[2]}\n")
        print(f"joined above {args.over}: {len(over)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
