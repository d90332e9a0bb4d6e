#!/usr/bin/env python3
"""clk_core insertion delay, late, from the clock input ports through the mux to every sink."""

import statistics

import clock_tree
import common

# Release 1.1's figures at the slow corner, printed beside ours, since the chip balances the
# time-tagger's and decoder's clocks to this block's insertion (runs/release_1_1.rst)
RELEASE_1_1 = {"func_a": (3.683, 3.279), "func_b": (3.597, 3.196)}


def check():
    parser = common.arguments(__doc__, clock_tree.MODES, ["slow"])
    parser.add_argument("--limit", type=float, default=4.6, help="ns")
    args = parser.parse_args()
    print(f"clock_insertion: {common.parasitics_note(args)}")
    problems = []
    figures = []
    passed = True
    for mode in args.modes:
        for corner in args.corners:
            nodes, sinks, found = clock_tree.measure(args, mode, corner)
            problems += found
            root = nodes[0]
            print(f"  {mode} {corner}: {root[4]} at {root[2]:.3f} to {root[3]:.3f} ns")
            for level in sorted({clock_tree.level(s[4]) for s in sinks}):
                own = [s for s in sinks if clock_tree.level(s[4]) == level]
                latest = max(own, key=lambda s: s[3])
                print(f"    {level}: {len(own)} sinks, late {min(s[3] for s in own):.3f} to {latest[3]:.3f} ns "
                      f"({latest[4]})")
            worst = max(s[3] for s in sinks)
            median = statistics.median(s[3] for s in sinks)
            earlier = ""
            if corner == "slow" and mode in RELEASE_1_1:
                earlier = " (release 1.1: {:.3f} ns, median {:.3f} ns)".format(*RELEASE_1_1[mode])
            print(f"  {mode} {corner}: insertion {worst:.3f} ns, median of the sinks {median:.3f} ns{earlier}")
            figures.append(f"{mode} {corner} {worst:.3f} ns")
            passed = passed and worst <= args.limit
    common.finish("clock_insertion", passed, f"{', '.join(figures)} (limit {args.limit} ns)", problems)


if __name__ == "__main__":
    common.main("clock_insertion", check)
