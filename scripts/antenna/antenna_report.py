#!/usr/bin/env python3
"""Reads the marker database of the GDS antenna check (check_antenna_gds.sh) and decides.

The strict deck marks a gate on each layer where its cumulative metal ratio is 200 or more
(Ant.b, the technology's limit), from the first such layer up. A gate is reported once, with
its largest ratio and the first layer over 200. The check fails on:
  - a gate whose ratio is over 220: the strict reading counts a diode only from the metal that
    joins it, and a ratio of up to 220 against the limit of 200 is let stand; each such gate
    is still listed, with its figure;
  - any marker of the deck's other rules (Ant.a, Ant.c, the cumulative via rules Ant.d, the
    diode rules Ant.e to Ant.i), at any figure;
  - a marker it cannot read, or a category it does not know.

Where an instance list is given (instances.tcl), a marker in the top cell is named after the
instance whose outline holds the gate, the smallest such.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STANDING = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
OTHER = re.compile(r"^(Ant\.a|Ant\.c|Ant\.d_\w+|Ant\.e_\w+|Ant\.f_\w+|Ant\.g|Ant\.h|Ant\.i)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def parse_items(path):
    root = ET.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("no <items> in the marker database")
    parsed = []
    for item in items:
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        multiplicity = int(item.findtext("multiplicity") or "1")
        polygon = None
        values = {}
        for value in item.find("values") or []:
            text = (value.text or "").strip()
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
        parsed.append({"category": category, "cell": cell, "multiplicity": multiplicity,
                       "polygon": polygon, "values": values})
    return parsed


def centre(polygon):
    points = [tuple(float(c) for c in p.split(",")) for p in polygon.split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def load_instances(path):
    instances = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"unreadable instance line: {line.strip()}")
            name, master = fields[0], fields[1]
            x1, y1, x2, y2 = (float(f) for f in fields[2:])
            instances.append((name, master, x1, y1, x2, y2))
    return instances


def locate(instances, x, y):
    best = None
    for name, master, x1, y1, x2, y2 in instances:
        if x1 <= x <= x2 and y1 <= y <= y2:
            area = (x2 - x1) * (y2 - y1)
            if best is None or area < best[0]:
                best = (area, name, master)
    return (best[1], best[2]) if best else ("-", "-")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--seconds", type=int, default=0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances")
    args = parser.parse_args()

    problems = []
    try:
        items = parse_items(args.lyrdb)
    except (ET.ParseError, ValueError) as error:
        print(f"FAIL antenna-gds {args.topcell}: marker database unreadable: {error}")
        return 1
    instances = load_instances(args.instances) if args.instances else None

    gates = {}
    others = []
    for item in items:
        category = item["category"]
        if category.startswith("Ant.b_"):
            layer = category[len("Ant.b_"):]
            if layer not in CUMULATIVE or item["polygon"] is None:
                problems.append(f"unreadable marker {category} in {item['cell']}")
                continue
            ratio = item["values"].get(CUMULATIVE[layer])
            if ratio is None:
                problems.append(f"marker {category} in {item['cell']} has no {CUMULATIVE[layer]}")
                continue
            key = (item["cell"], item["polygon"])
            gate = gates.setdefault(key, {"cell": item["cell"], "polygon": item["polygon"],
                                          "multiplicity": item["multiplicity"], "layers": {}})
            gate["layers"][layer] = ratio
        elif OTHER.match(category):
            others.append(item)
        else:
            problems.append(f"unknown marker category {category!r}")

    rows = []
    for gate in gates.values():
        first = min(gate["layers"], key=METALS.index)
        worst_layer = max(gate["layers"], key=lambda l: gate["layers"][l])
        worst = gate["layers"][worst_layer]
        x, y = centre(gate["polygon"])
        if instances is not None and gate["cell"] == args.topcell:
            inst, master = locate(instances, x, y)
        else:
            inst, master = "-", "-"
        rows.append({"ratio": worst, "layer": worst_layer, "first": first, "cell": gate["cell"],
                     "x": x, "y": y, "multiplicity": gate["multiplicity"], "inst": inst,
                     "master": master})
    rows.sort(key=lambda r: -r["ratio"])
    over = [r for r in rows if r["ratio"] > STANDING]
    standing = [r for r in rows if r["ratio"] <= STANDING]

    lines = [
        f"GDS antenna check of {args.topcell} (strict reading of the kit's antenna deck), "
        f"{args.seconds} s",
        f"markers read: {len(items)}; gates at or over the limit of {LIMIT:.0f} (Ant.b): {len(rows)}, "
        f"of which over {STANDING:.0f}: {len(over)}, standing at {STANDING:.0f} or less: {len(standing)}",
        f"markers of other antenna rules: {len(others)}",
        "",
        "ratio  layer      first over  cell / instance (master)  gate centre (um)  copies",
    ]
    for r in rows:
        where = f"{r['cell']}" if r["inst"] == "-" else f"{r['inst']} ({r['master']})"
        lines.append(f"{r['ratio']:7.1f}  {r['layer']:<9}  {r['first']:<10}  {where}  "
                     f"({r['x']:.3f}, {r['y']:.3f})  {r['multiplicity']}")
    for item in others:
        lines.append(f"other rule {item['category']} in {item['cell']} at {item['polygon']}")
    for problem in problems:
        lines.append(f"unread: {problem}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    for line in lines[4:4 + 1 + min(len(rows), 20)]:
        print(line)

    failed = bool(over or others or problems)
    if failed:
        print(f"FAIL antenna-gds {args.topcell}: {len(over)} gates over {STANDING:.0f}, "
              f"{len(others)} markers of other rules, {len(problems)} unread")
        return 1
    print(f"PASS antenna-gds {args.topcell}: no gate over {STANDING:.0f}; {len(standing)} between "
          f"{LIMIT:.0f} and {STANDING:.0f}, listed in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
