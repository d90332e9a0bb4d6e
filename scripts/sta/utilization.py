#!/usr/bin/env python3
"""Standard-cell utilization of the partition and of the top region, at the floorplan and final."""

import argparse
import os
import re
import subprocess

import common

CHANNEL = common.CHANNEL_RESULTS
TOP = common.TOP_RESULTS

# Starting utilization at the floorplan, in percent
CHANNEL_TARGET = 52.0
TOP_TARGET = 54.0
TOLERANCE = 1.0


def measure(database, halo, log, timeout):
    if not os.path.isfile(database):
        raise common.Failure(f"{database} does not exist")
    env = dict(os.environ, UTIL_DB=database, UTIL_HALO=str(halo))
    command = ["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(common.SCRIPTS, "utilization.tcl")]
    os.makedirs(os.path.dirname(log), exist_ok=True)
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, cwd=common.ROOT, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise common.Failure(f"utilization of {database} timed out, see {log}")
    lines = open(log, errors="replace").read().splitlines()
    area = [re.match(r"area free (\S+) logic (\S+) placed (\S+)$", line) for line in lines]
    area = [match for match in area if match]
    if status != 0 or "done" not in lines or not area:
        raise common.Failure(f"utilization of {database} did not finish, see {log}")
    free, logic, placed = (float(value) for value in area[0].groups())
    macros = [line.split()[1:] for line in lines if line.startswith("macro ")]
    return free, logic, placed, macros


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel-floorplan", default=f"{CHANNEL}/2_floorplan.odb")
    parser.add_argument("--channel-final", default=f"{common.CHANNEL_FINAL_RESULTS}/6_final.odb")
    parser.add_argument("--top-floorplan", default=f"{TOP}/2_floorplan.odb")
    parser.add_argument("--top-final", default=f"{TOP}/../eco/6_final.odb")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", default=os.path.join(common.SCRATCH, "utilization"))
    args = parser.parse_args()

    problems = []
    figures = []
    passed = True
    levels = (("partition", args.channel_floorplan, args.channel_final, 40.0, CHANNEL_TARGET),
              ("top region", args.top_floorplan, args.top_final, 10.0, TOP_TARGET))
    for name, floorplan, final, halo, target in levels:
        results = {}
        for stage, database in (("floorplan", floorplan), ("final", final)):
            log = os.path.join(args.out, f"{name.replace(' ', '_')}_{stage}.log")
            results[stage] = measure(database, halo, log, args.timeout)
        free, logic, _, macros = results["floorplan"]
        start = 100.0 * logic / free
        final_free, final_logic, final_placed, final_macros = results["final"]
        print(f"  {name}: {free:.0f} um2 free, floorplan {start:.1f}% ({logic:.0f} um2), final "
              f"{100.0 * final_logic / final_free:.1f}% without buffers, {100.0 * final_placed / final_free:.1f}% "
              f"with every buffer")
        figures.append(f"{name} {start:.1f}% at the floorplan, {100.0 * final_placed / final_free:.1f}% final")
        if abs(start - target) > TOLERANCE:
            passed = False
            problems.append(f"{name}: {start:.1f}% at the floorplan is {abs(start - target):.1f} points from "
                            f"the target {target:.0f}%, more than {TOLERANCE:.1f}")
        if name == "partition":
            sizes = {(m[1], m[5], m[6]) for m in macros}
            if len(macros) != 2 or len(sizes) != 1:
                problems.append(f"partition: expected two equal SRAMs, found {macros}")
        else:
            channels = [m for m in final_macros if m[1] == "aperture_channel"]
            if sorted(m[0] for m in channels) != [f"u_channel{n}" for n in range(4)]:
                problems.append(f"top: partitions found {[m[0] for m in channels]}")
            else:
                print("  " + ", ".join(f"{m[0]} at ({m[3]}, {m[4]}) {m[2]}" for m in channels)
                      + ", each the same hardened partition")
    common.finish("utilization", passed,
                  f"{'; '.join(figures)} (targets {CHANNEL_TARGET:.0f}% and {TOP_TARGET:.0f}% "
                  f"within {TOLERANCE:.1f} point)", problems)


if __name__ == "__main__":
    common.main("utilization", check)
