#!/usr/bin/env python3
"""The worst setup path into one register in two layouts of lamoille_bc: where its slack went.

Each layout is a top netlist with its parasitics (the partition's are shared). For each, the
worst path into the register is reported flat with its clock paths expanded, and the sums are
compared: launch clock arrival at its register, data path delay, capture clock arrival, setup
time and slack. The start of each path is printed, since the two need not start at the same
register. The full reports are kept in --out. A session that fails, or a report without one of
those sums, stops the comparison with exit status 1.

usage: path_compare.py --to INST --mode func_a --corner slow
         --a-netlist V --a-spef SPEF --b-netlist V --b-spef SPEF --channel-netlist V
         --channel-spef SPEF --out DIR
"""
import argparse
import os
import re
import sys

import common


def sums(lines):
    """Launch and capture clock arrival at the registers, data arrival and required time,
    setup time and slack, from the session's report."""
    names = dict(line.split(" ", 1) for line in lines if line.startswith(("from ", "to ")))
    inside = False
    rows = []
    for line in lines:
        if line == "path begin":
            inside = True
        elif line == "path end":
            inside = False
        elif inside:
            rows.append(line)
    text = "\n".join(rows)
    if not rows or "No paths found" in text or set(names) != {"from", "to"}:
        raise common.Failure("no path between the two instances")

    def value(pattern):
        match = re.search(pattern, text, re.M)
        if not match:
            raise common.Failure(f"report has no line for {pattern}")
        return float(match.group(1))

    # Points read: ... Delay Time Edge Description; the clock pins of both registers
    clock_times = {}
    for row in rows:
        match = re.match(r"^.*?(-?\d+\.\d+)\s+[\^v]\s+(\S+)/CLK \(", row)
        if match:
            clock_times.setdefault(match.group(2), []).append(float(match.group(1)))
    launch = clock_times.get(names["from"], [None])[0]
    capture = clock_times.get(names["to"], [None])[-1]
    if launch is None or capture is None:
        raise common.Failure("report has no clock pin of the launch or capture register")
    return {"launch clock at register": launch,
            "data arrival": value(r"^\s*(-?\d+\.\d+)\s+data arrival time"),
            "capture clock at register": capture,
            "library setup time": value(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time"),
            "data required": value(r"^\s*(-?\d+\.\d+)\s+data required time"),
            "slack": value(r"^\s*(-?\d+\.\d+)\s+slack"),
            "from": names["from"], "text": text}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--to", dest="end", required=True)
    parser.add_argument("--mode", default="func_a")
    parser.add_argument("--corner", default="slow")
    for side in "ab":
        parser.add_argument(f"--{side}-netlist", required=True)
        parser.add_argument(f"--{side}-spef", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--channel-spef", required=True)
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    results = {}
    try:
        for side in "ab":
            session = argparse.Namespace(top_netlist=getattr(args, f"{side}_netlist"),
                                         top_spef=getattr(args, f"{side}_spef"),
                                         channel_netlist=args.channel_netlist,
                                         channel_spef=args.channel_spef, sdc_dir=args.sdc_dir)
            env = common.session_env(session, args.mode, args.corner, PATH_TO=args.end)
            lines = common.run_sta("path_compare.tcl", env, os.path.join(args.out, f"{side}.log"), args.timeout)
            problems = common.session_checks(lines, session)
            if problems:
                raise common.Failure(f"layout {side}: {problems[0]}")
            results[side] = sums(lines)
            with open(os.path.join(args.out, f"{side}_path.txt"), "w") as handle:
                handle.write(results[side]["text"] + "\n")
    except common.Failure as failure:
        print(f"FAIL path comparison: {failure}")
        return 1
    a, b = results["a"], results["b"]
    print(f"worst setup path into {args.end}, {args.mode}, {args.corner} corner, ns")
    print(f"start a: {a['from']}")
    print(f"start b: {b['from']}")
    print(f"{'':28}{'a':>10}{'b':>10}{'b - a':>10}")
    a["data path"] = a["data arrival"] - a["launch clock at register"]
    b["data path"] = b["data arrival"] - b["launch clock at register"]
    for key in ("launch clock at register", "data path", "data arrival", "capture clock at register",
                "library setup time", "data required", "slack"):
        print(f"{key:28}{a[key]:10.3f}{b[key]:10.3f}{b[key] - a[key]:10.3f}")
    print(f"reports: {args.out}/a_path.txt, {args.out}/b_path.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
