#!/usr/bin/env python3
"""Flat setup and hold of lamoille_bc with the partition netlist in all four instances."""

import os
import re

import common


def check():
    parser = common.arguments(__doc__, ["func_a", "func_b", "shift"], ["slow", "typ", "fast"])
    parser.add_argument("--paths", type=int, default=5, help="boundary paths shown for each check")
    parser.add_argument("--setup-margin", type=float, default=0.0, help="least setup slack, ns")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="least hold slack, ns")
    args = parser.parse_args()
    out = args.out or os.path.join(common.SCRATCH, "flat_timing")
    print(f"flat_timing: {common.parasitics_note(args)}")

    problems = []
    worst = {}
    for mode in args.modes:
        for corner in args.corners:
            env = common.session_env(args, mode, corner, FLAT_PATHS=args.paths)
            lines = common.run_sta("flat_timing.tcl", env, f"{out}/{mode}_{corner}.log", args.timeout)
            problems += [f"{mode} {corner}: {p}" for p in common.session_checks(lines, args)]
            for line in lines:
                if line.startswith("reference "):
                    print(f"  {mode} {corner} {line}")
            for check_name in ("setup", "hold"):
                found = [l for l in lines if l.startswith(f"result {check_name} ")]
                match = found and re.match(r"result \w+ wns (\S+) tns (\S+)$", found[0])
                if not match or match.group(1) == "none" or match.group(2) == "none":
                    problems.append(f"{mode} {corner}: no {check_name} result")
                    continue
                wns, tns = float(match.group(1)), float(match.group(2))
                path = [l.split(" ", 2)[2] for l in lines if l.startswith(f"worst {check_name} ")]
                print(f"  {mode} {corner} {check_name} WNS {wns:.3f} TNS {tns:.2f}"
                      + (f" ({path[0]})" if path else ""))
                if check_name not in worst or wns < worst[check_name][0]:
                    worst[check_name] = (wns, tns, mode, corner)
                shown = [l for l in lines if l.startswith(f"boundary {check_name} shown ")]
                if not shown:
                    problems.append(f"{mode} {corner}: no {check_name} boundary report")
                elif mode != "shift" and shown[0].endswith(" 0"):
                    problems.append(f"{mode} {corner}: no {check_name} path crosses a partition boundary")
                for line in lines:
                    if line.startswith(f"boundary {check_name} -") or \
                            re.match(rf"boundary {check_name} \d", line):
                        print(f"    {line}")

    passed = True
    figures = []
    for check_name, margin in (("setup", args.setup_margin), ("hold", args.hold_margin)):
        if check_name not in worst:
            problems.append(f"no {check_name} figure")
            continue
        wns, tns, mode, corner = worst[check_name]
        figures.append(f"{check_name} WNS {wns:.3f} ns ({mode} {corner}) TNS {tns:.2f} ns")
        passed = passed and wns >= margin
    common.finish("flat_timing", passed, ", ".join(figures), problems)


if __name__ == "__main__":
    common.main("flat_timing", check)
