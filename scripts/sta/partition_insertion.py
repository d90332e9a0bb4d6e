#!/usr/bin/env python3
"""clk_core insertion inside the partitions, from each partition's clock pin to its registers.

The result file receives the mid-range insertion, halfway between the earliest and the latest
register of all four partitions, which the top's post-route round centres on the top's own
registers; the mean is printed beside it."""

import statistics

import clock_tree
import common


def check():
    parser = common.arguments(__doc__, ["func_a"], ["slow"])
    parser.add_argument("--result", required=True, help="file that receives the mid-range insertion in ns")
    args = parser.parse_args()
    if len(args.modes) != 1 or len(args.corners) != 1:
        raise common.Failure("give one mode and one corner")
    print(f"partition_insertion: {common.parasitics_note(args)}")
    nodes, sinks, problems = clock_tree.measure(args, args.modes[0], args.corners[0])

    # A partition's pin is where the top's tree ends: the arrival at the first of its cells
    # that the top's tree reaches.
    entry = {}
    for parent, sink, early, late, name in nodes:
        channel = clock_tree.level(name)
        if channel == "top" or parent < 0 or clock_tree.level(nodes[parent][4]) != "top":
            continue
        entry[channel] = min(late, entry.get(channel, late))
    insertion = []
    for channel in sorted(entry):
        inside = [late - entry[channel] for _, sink, _, late, name in sinks if clock_tree.level(name) == channel]
        if not inside:
            problems.append(f"{channel}: no registers behind its clock pin")
            continue
        print(f"  {channel}: pin at {entry[channel]:.3f} ns, {len(inside)} registers, "
              f"mean {statistics.mean(inside):.3f} ns after it")
        insertion += inside
    if len(entry) != 4:
        problems.append(f"clock pins found in {sorted(entry)}, expected four partitions")
    if not insertion:
        raise common.Failure("no partition register found")
    mean = statistics.mean(insertion)
    middle = (min(insertion) + max(insertion)) / 2
    if not problems:
        with open(args.result, "w") as out:
            out.write(f"{middle:.3f}\n")
    common.finish("partition_insertion", True,
                  f"mid-range {middle:.3f} ns ({min(insertion):.3f} to {max(insertion):.3f} ns), "
                  f"mean {mean:.3f} ns, over {len(insertion)} registers", problems)


if __name__ == "__main__":
    common.main("partition_insertion", check)
