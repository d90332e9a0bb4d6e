#!/usr/bin/env python3
"""Clock arrival at the port registers of each level against the median of its registers."""

import os
import statistics

import common


def check():
    parser = common.arguments(__doc__, ["func_a", "func_b", "shift"], ["slow"])
    parser.add_argument("--levels", nargs="+", default=["lamoille_bc", "aperture_channel"])
    parser.add_argument("--window", type=float, default=0.3, help="ns either side of the median")
    args = parser.parse_args()
    out = args.out or os.path.join(common.SCRATCH, "port_arrivals")
    print(f"port_arrivals: {common.parasitics_note(args)}")

    # rst_n and aresetn at the top are bounded by set_max_delay and reach only synchronizers.
    skip = {"lamoille_bc": "rst_n aresetn", "aperture_channel": ""}
    problems = []
    figures = []
    passed = True
    for design in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                env = common.session_env(args, mode, corner, design=design, FLAT_SKIP_PORTS=skip[design])
                lines = common.run_sta("port_arrivals.tcl", env, f"{out}/{design}_{mode}_{corner}.log",
                                       args.timeout)
                problems += [f"{design} {mode}: {p}" for p in common.session_checks(lines, args, design)]
                registers = {}
                ports = []
                for line in lines:
                    fields = line.split()
                    if fields[:1] == ["register"] and len(fields) == 3:
                        registers.setdefault(fields[1], []).append(float(fields[2]))
                    elif fields[:1] == ["port"] and len(fields) == 6:
                        ports.append(fields[1:])
                if not ports:
                    problems.append(f"{design} {mode}: no port register found")
                worst = (0.0, None)
                checked = set()
                for port, direction, register, clock, arrival in ports:
                    if clock not in registers:
                        problems.append(f"{design} {mode}: {register} behind {port} has no clock arrival")
                        continue
                    offset = float(arrival) - statistics.median(registers[clock])
                    checked.add(register)
                    if abs(offset) > abs(worst[0]):
                        worst = (offset, f"{register} ({port}, {clock})")
                medians = ", ".join(f"{clock} {statistics.median(times):.3f} ns of {len(times)}"
                                    for clock, times in sorted(registers.items()))
                print(f"  {design} {mode} {corner}: {len(checked)} port registers, median {medians}, "
                      f"worst {worst[0]:+.3f} ns at {worst[1]}")
                figures.append(f"{design} {mode} {worst[0]:+.3f} ns")
                passed = passed and abs(worst[0]) <= args.window
    common.finish("port_arrivals", passed, f"{', '.join(figures)} (window {args.window} ns)", problems)


if __name__ == "__main__":
    common.main("port_arrivals", check)
