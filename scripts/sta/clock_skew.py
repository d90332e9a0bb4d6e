#!/usr/bin/env python3
"""clk_core skew over every sink of the flat design, derated only where two clock paths part."""

import clock_tree
import common


def check():
    parser = common.arguments(__doc__, clock_tree.MODES, ["slow"])
    parser.add_argument("--limit", type=float, default=0.7, help="ns")
    args = parser.parse_args()
    print(f"clock_skew: {common.parasitics_note(args)}")
    problems = []
    figures = []
    passed = True
    for mode in args.modes:
        for corner in args.corners:
            nodes, sinks, found = clock_tree.measure(args, mode, corner)
            problems += found
            skew, late_sink, early_sink = clock_tree.worst_skew(nodes)
            spread = max(s[3] for s in sinks) - min(s[2] for s in sinks)
            print(f"  {mode} {corner}: {len(sinks)} sinks, skew {skew:.3f} ns between {late_sink} (late) "
                  f"and {early_sink} (early), {spread:.3f} ns without the shared-path credit")
            figures.append(f"{mode} {corner} {skew:.3f} ns")
            passed = passed and skew <= args.limit
    common.finish("clock_skew", passed, f"{', '.join(figures)} (limit {args.limit} ns)", problems)


if __name__ == "__main__":
    common.main("clock_skew", check)
