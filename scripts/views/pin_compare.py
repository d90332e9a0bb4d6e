#!/usr/bin/env python3
"""Compare two pin tables written by pin_table.tcl: order along each edge, and how far each edge's pins moved.

usage: pin_compare.py OLD NEW
Exits with 1 when a pin changes edge, layer or width, or the order along an edge differs.
"""
import re
import statistics
import sys

ROW = re.compile(r"^``(\S+)``\s+([NESW])\s+([0-9.]+)\s+(\S+)\s+([0-9.]+)$")


def read(path):
    pins = {}
    order = {}
    for line in open(path):
        match = ROW.match(line.strip())
        if match:
            name, edge, position, layer, width = match.groups()
            pins[name] = (edge, float(position), layer, float(width))
            order.setdefault(edge, []).append(name)
    if not pins:
        sys.exit(f"no pin rows in {path}")
    return pins, order


def main():
    old_pins, old_order = read(sys.argv[1])
    new_pins, new_order = read(sys.argv[2])
    problems = []
    if set(old_pins) != set(new_pins):
        problems.append(f"pins only in one table: {sorted(set(old_pins) ^ set(new_pins))[:5]}")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        if (old[0], old[2], old[3]) != (new[0], new[2], new[3]):
            problems.append(f"{name}: {old[0]} {old[2]} {old[3]} became {new[0]} {new[2]} {new[3]}")
    for edge in "NESW":
        old_names = old_order.get(edge, [])
        new_names = new_order.get(edge, [])
        same = old_names == new_names
        if not same:
            problems.append(f"edge {edge}: the order differs")
        moves = [new_pins[name][1] - old_pins[name][1] for name in old_names if name in new_pins]
        if moves:
            print(f"edge {edge}: {len(new_names)} pins, order {'unchanged' if same else 'CHANGED'}, moved "
                  f"{min(moves):+.3f} to {max(moves):+.3f} um along the edge (median {statistics.median(moves):+.3f})")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
