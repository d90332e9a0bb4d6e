#!/usr/bin/env python3
"""Clock arrival at the port registers of each level against the median of its registers."""

import os
import statistics

import common

# clk_core median of release 1.1 at the slow corner, printed beside ours, since the chip
# balances the time-tagger's and decoder's clocks to it (runs/release_1_1.rst)
RELEASE_1_1_MEDIAN = {"func_a": 3.279, "func_b": 3.196}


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
                earlier = ""
                if design == "lamoille_bc" and corner == "slow" and mode in RELEASE_1_1_MEDIAN:
                    earlier = f" (release 1.1: clk_core {RELEASE_1_1_MEDIAN[mode]:.3f} ns)"
                print(f"  {design} {mode} {corner}: {len(checked)} port registers, median {medians}{earlier}, "
                      f"worst {worst[0]:+.3f} ns at {worst[1]}")
                figures.append(f"{design} {mode} {worst[0]:+.3f} ns")
                passed = passed and abs(worst[0]) <= args.window
    common.finish("port_arrivals", passed, f"{', '.join(figures)} (window {args.window} ns)", problems)


if __name__ == "__main__":
    common.main("port_arrivals", check)
