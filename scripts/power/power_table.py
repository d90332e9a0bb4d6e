#!/usr/bin/env python3
"""Power of one sign-off run by group, by unit and by register bank, from its per-instance report."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dfr|dll|dlh|sdfb|sighold)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk_core", "GATE_N"}


def parse_netlist(path):
    """Instances of the first module: name -> (cell, {pin: net})."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:text.index("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"unparsed netlist statement: {statement[:120]}")
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, connections)
    return instances


def output_pins(cell):
    if cell.startswith("RM_"):
        return None
    return {"X", "Y", "Q", "Q_N", "GCLK", "Z"}


def bank_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[]", base)


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "own registers"


def analyse(run, kinds):
    rows = list(csv.DictReader(open(run / "power" / "instances.tsv"), delimiter="\t"))
    if not rows:
        raise SystemExit(f"no instances in {run}/power/instances.tsv")
    power = {r["instance"]: tuple(float(r[k]) * 1e3 for k in ("internal_w", "switching_w", "leakage_w", "total_w"))
             for r in rows}
    cells = {r["instance"]: r["cell"] for r in rows}
    instances = parse_netlist(run / "layout" / "final.v")
    missing = [name for name in power if name not in instances and not PHYSICAL.match(cells[name])
               and not cells[name].startswith("sg13g2_fill")]
    if len(missing) > 0.001 * len(power):
        raise SystemExit(f"{len(missing)} reported instances are not in the netlist, e.g. {missing[:3]}")

    # Nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        outs = output_pins(cell)
        for pin, net in pins.items():
            if outs is not None and pin in outs:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network: everything behind a clock pin, back to the ports
    clock_cells = set()
    stack = [net for name, (cell, pins) in instances.items() for pin, net in pins.items() if pin in CLOCK_PINS]
    while stack:
        net = stack.pop()
        source = driver.get(net)
        if source is None or source in clock_cells:
            continue
        cell, pins = instances[source]
        if SEQUENTIAL.match(cell):
            continue
        clock_cells.add(source)
        for pin, input_net in pins.items():
            if pin not in output_pins(cell) and pin not in ("SCE",):
                stack.append(input_net)
    for name, cell in cells.items():
        if name.startswith("clkload"):
            clock_cells.add(name)

    def kind(name):
        cell = cells[name]
        if cell in kinds["macro"] or cell.startswith("RM_"):
            return "macro"
        if name in clock_cells or CLOCK_GATE.match(cell):
            return "clock network"
        if SEQUENTIAL.match(cell):
            return "sequential"
        if PHYSICAL.match(cell):
            return "other"
        return "combinational"

    kind_of = {name: kind(name) for name in power}

    # Clock share of each sink: every clock cell's power split evenly over the sinks behind it
    sinks_below = {}

    def sinks(name):
        if name in sinks_below:
            return sinks_below[name]
        found = []
        cell, pins = instances.get(name, ("", {}))
        for pin, net in pins.items():
            if pin not in (output_pins(cell) or ()):
                continue
            for load, load_pin in loads.get(net, ()):
                if load in clock_cells and not load.startswith("clkload"):
                    found += sinks(load)
                elif load_pin in CLOCK_PINS and load in power and kind_of.get(load) != "clock network":
                    found.append(load)
        sinks_below[name] = found
        return found

    clock_share = collections.Counter()
    unattributed_clock = 0.0
    for name in clock_cells:
        if name not in power:
            continue
        below = sinks(name)
        if not below:
            unattributed_clock += power[name][3]
            continue
        for sink in below:
            clock_share[sink] += power[name][3] / len(below)

    # Combinational cells go to the units of the registers, macros and ports that they feed.
    unit_memo = {}

    def units_fed(name):
        if name in unit_memo:
            return unit_memo[name]
        unit_memo[name] = frozenset()
        result = set()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin not in (output_pins(cell) or ()):
                continue
            fed = loads.get(net, ())
            if not fed and net not in driver:
                continue
            for load, _ in fed:
                load_kind = kind_of.get(load, "combinational")
                if load_kind in ("sequential", "macro"):
                    result.add(unit_of(load) if load_kind == "sequential" else "macros")
                elif load_kind == "combinational" and load in instances:
                    result |= units_fed(load)
            if not fed:
                result.add("ports")
        unit_memo[name] = frozenset(result) or frozenset(["ports"])
        return unit_memo[name]

    groups = collections.defaultdict(lambda: [0.0] * 4)
    units = collections.defaultdict(lambda: collections.Counter())
    banks = collections.defaultdict(lambda: collections.Counter())
    for name, values in power.items():
        group = kind_of[name]
        for i in range(4):
            groups[group][i] += values[i]
        if group == "sequential":
            units[unit_of(name)]["sequential"] += values[3]
            units[unit_of(name)]["clock"] += clock_share[name]
            bank = banks[bank_of(name)]
            bank["flops"] += 1
            bank["sequential"] += values[3]
            bank["clock"] += clock_share[name]
            bank["unit"] = unit_of(name)
        elif group == "combinational":
            fed = units_fed(name)
            for unit in fed:
                units[unit]["combinational"] += values[3] / len(fed)
        elif group == "macro":
            units["macros"]["macro"] += values[3]
        elif group == "clock network" and name in sinks_below and not sinks_below[name]:
            pass
    units["clock tree, no register sink"]["clock"] += unattributed_clock
    # clock gates that are sinks of a tree also carry a share, which goes to their registers
    for name, share in clock_share.items():
        if kind_of.get(name) == "macro":
            units["macros"]["clock"] += share
    return rows, groups, units, banks


def read_duty(path):
    duty = {}
    if path is None:
        return duty
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] != "DUTY":
            raise SystemExit(f"unparsed duty line: {line.strip()}")
        values = dict(zip(fields[2::2], map(int, fields[3::2])))
        name = fields[1].split(".", 1)[1] if fields[1].startswith("u_channel") else fields[1]
        duty[name] = values["word_changes"] / (values["words"] * values["cycles"])
    return duty


def table(title, header, lines):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + lines:
        out.append("   * - " + str(row[0]))
        out += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, power/, layout/)")
    parser.add_argument("--duty", type=Path, help="DUTY lines of scripts/power/duty.sh")
    parser.add_argument("--banks", type=int, default=25, help="banks listed")
    parser.add_argument("--macro", action="append", default=[], help="cell counted as a macro")
    args = parser.parse_args()

    report = json.load(open(args.run / "report.json"))
    figures = report["figures"]
    rows, groups, units, banks = analyse(args.run, {"macro": set(args.macro)})
    duty = read_duty(args.duty)
    total = sum(v[3] for v in groups.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"] + 0.5 and not args.macro:
        print(f"note: instances sum to {total:.2f} mW, the run's power_mw is {figures['power_mw']:.2f}")

    print(f"Power of {args.run.name}: {figures['power_mw']:.2f} mW (instances {total:.2f} mW)\n")
    lines = []
    for group in ("clock network", "sequential", "combinational", "macro", "other"):
        values = groups.get(group, [0.0] * 4)
        key = {"clock network": "clock", "sequential": "sequential", "combinational": "combinational",
               "macro": "macro"}.get(group)
        signoff = f"{figures[key + '_power_mw']:.2f}" if key else ""
        lines.append([group] + [f"{v:.2f}" for v in values] + [signoff])
    lines.append(["all"] + [f"{sum(v[i] for v in groups.values()):.2f}" for i in range(4)]
                 + [f"{figures['power_mw']:.2f}"])
    print(table("Power by group (mW)", ["Group", "Internal", "Switching", "Leakage", "Total", "signoff's group"],
                lines))

    lines = []
    for unit, values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        lines.append([unit] + [f"{values[k]:.2f}" for k in ("sequential", "clock", "combinational", "macro")]
                     + [f"{sum(values.values()):.2f}"])
    print(table("Power by unit (mW); clock is the tree's share of the unit's registers",
                ["Unit", "Registers", "Clock share", "Logic", "Macro", "Total"], lines))

    lines = []
    for bank, values in sorted(banks.items(), key=lambda item: -(item[1]["sequential"] + item[1]["clock"]))[:args.banks]:
        share = duty.get(bank.replace("[]", ""))
        lines.append([f"``{bank}``", values["flops"], f"{values['sequential']:.3f}", f"{values['clock']:.3f}",
                      f"{values['sequential'] + values['clock']:.3f}",
                      f"{100 * share:.1f}%" if share is not None else ""])
    print(table("Register banks (mW); update duty is the share of cycles in which a word of the bank changes",
                ["Bank", "Flops", "Registers", "Clock share", "Total", "Update duty"], lines))


if __name__ == "__main__":
    main()
