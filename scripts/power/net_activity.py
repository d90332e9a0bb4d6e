#!/usr/bin/env python3
"""Net sampling of a gate-level netlist, and the activity table from the sampled counts

usage: net_activity.py instrument NETLIST LEVEL OUT_NETLIST OUT_NETS [--writer]
       net_activity.py table COUNTS OUT_TABLE LEVEL=NETS...
"""
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")


def instrument(netlist, level, out_netlist, out_nets, writer):
    lines = open(netlist).read().splitlines()
    modules = [number for number, line in enumerate(lines) if line.startswith("module ")]
    if len(modules) != 1:
        sys.exit(f"FAIL {netlist}: expected one module, found {len(modules)}")
    end = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")

    references = []
    names = []
    seen = set()
    for line in lines[:end]:
        if not re.match(r"^\s*(input|output|inout|wire)\b", line):
            continue
        match = DECLARATION.match(line)
        if not match:
            sys.exit(f"FAIL {netlist}: declaration not understood: {line.strip()[:120]}")
        _, msb, lsb, name = match.groups()
        name = name.strip()
        if name in seen:
            continue
        seen.add(name)
        plain = name[1:] if name.startswith("\\") else name
        if msb is None:
            references.append(f"{name} " if name.startswith("\\") else name)
            names.append(plain)
            continue
        step = 1 if int(lsb) <= int(msb) else -1
        for bit in range(int(lsb), int(msb) + step, step):
            references.append(f"{name} [{bit}]" if name.startswith("\\") else f"{name}[{bit}]")
            names.append(f"{plain}[{bit}]")

    # Bit i of a word is net 64 * word + i, so each concatenation lists its nets from the top down.
    block = ["", "  // net sampling",
             '  import "DPI-C" context function void power_sample(int level, int word, longint unsigned value);']
    if writer:
        block.append('  import "DPI-C" function void power_write();')
        block.append("  final power_write();")
    for word in range(0, len(references), 64):
        nets = ", ".join(reversed(references[word:word + 64]))
        block.append(f"  always_comb power_sample({level}, {word // 64}, 64'({{{nets}}}));")

    with open(out_netlist, "w") as out:
        out.write("\n".join(lines[:end] + block + lines[end:]) + "\n")
    with open(out_nets, "w") as out:
        out.write("\n".join(names) + "\n")
    print(f"{netlist}: {len(names)} nets in {(len(names) + 63) // 64} words")


def table(counts, out_table, net_files):
    nets = {}
    for argument in net_files:
        level, path = argument.split("=", 1)
        nets[level] = open(path).read().splitlines()

    rows = 0
    with open(counts) as source, open(out_table, "w") as out:
        key, window = source.readline().split()
        if key != "window_ns" or not float(window) > 0:
            sys.exit(f"FAIL {counts}: no window at the top")
        out.write(f"duration_ns\t{window}\n")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in nets:
                sys.exit(f"FAIL {counts}:{number}: line not understood: {line.strip()[:120]}")
            instance, level, index, toggles, high_ns = fields
            names = nets[level]
            if int(index) >= len(names):
                if int(index) < (len(names) + 63) // 64 * 64:
                    continue
                sys.exit(f"FAIL {counts}:{number}: net {index} beyond the {len(names)} nets of level {level}")
            prefix = f"{instance}/" if instance else ""
            out.write(f"{prefix}{names[int(index)]}\t{toggles}\t{high_ns}\n")
            rows += 1
    if rows == 0:
        sys.exit(f"FAIL {counts}: no nets")
    print(f"ACTIVITY {rows} nets, window {window} ns")


def main():
    if len(sys.argv) >= 6 and sys.argv[1] == "instrument":
        instrument(sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5], "--writer" in sys.argv[6:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "table":
        table(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
