"""clk_core tree of the flat design: sinks with their arrivals, and the worst skew pair."""

import os

import common

MODES = ["func_a", "func_b"]


def level(name):
    return name.split("/")[0] if name.startswith("u_channel") else "top"


def measure(args, mode, corner):
    out = args.out or os.path.join(common.SCRATCH, "clock_tree")
    dump = os.path.join(out, f"tree_{mode}_{corner}.txt")
    if os.path.exists(dump):
        os.remove(dump)
    env = common.session_env(args, mode, corner, FLAT_TREE=os.path.abspath(dump))
    lines = common.run_sta("clock_tree.tcl", env, f"{out}/{mode}_{corner}.log", args.timeout)
    problems = [f"{mode}: {p}" for p in common.session_checks(lines, args)]

    nodes = []
    with open(dump) as tree:
        for number, line in enumerate(tree):
            fields = line.split(None, 5)
            if len(fields) != 6 or int(fields[0]) != number:
                raise common.Failure(f"unreadable line {number + 1} in {dump}")
            nodes.append((int(fields[1]), fields[2] == "1", float(fields[3]), float(fields[4]), fields[5].strip()))
    sinks = [node for node in nodes if node[1]]
    if not sinks:
        raise common.Failure(f"{mode}: clk_core reaches no sink")
    levels = {level(node[4]) for node in sinks}
    expected = {"top", "u_channel0", "u_channel1", "u_channel2", "u_channel3"}
    if levels != expected:
        problems.append(f"{mode}: sinks found in {sorted(levels)}, expected {sorted(expected)}")
    return nodes, sinks, problems


def worst_skew(nodes):
    """Largest late minus early over all sink pairs, less the early-late spread of their shared path."""
    count = len(nodes)
    latest = [None] * count
    earliest = [None] * count
    children = [[] for _ in range(count)]
    for index, (parent, sink, early, late, name) in enumerate(nodes):
        if parent >= 0:
            children[parent].append(index)
    best = (float("-inf"), None, None)
    for index in range(count - 1, -1, -1):
        parent, sink, early, late, name = nodes[index]
        branches = []
        if sink:
            branches.append(((late, name), (early, name)))
        for child in children[index]:
            if latest[child] is not None:
                branches.append((latest[child], earliest[child]))
        if not branches:
            continue
        latest[index] = max(branch[0] for branch in branches)
        earliest[index] = min(branch[1] for branch in branches)
        if len(branches) < 2:
            continue
        credit = late - early
        by_late = sorted(range(len(branches)), key=lambda b: branches[b][0], reverse=True)[:2]
        by_early = sorted(range(len(branches)), key=lambda b: branches[b][1])[:2]
        for a in by_late:
            for b in by_early:
                if a == b:
                    continue
                skew = branches[a][0][0] - branches[b][1][0] - credit
                if skew > best[0]:
                    best = (skew, branches[a][0][1], branches[b][1][1])
    return best
