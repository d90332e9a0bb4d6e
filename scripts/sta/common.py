"""Shared runner for the flat STA checks."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHANNEL_RESULTS = "build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/base"
# The partition's layout of record, after its post-route round
CHANNEL_FINAL_RESULTS = "build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/eco"
TOP_RESULTS = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/base"
SCRATCH = "build/checks/sta"

# Warnings that every mode gives and that say nothing about the design
QUIET_WARNINGS = ("Warning 1010",)


class Failure(Exception):
    pass


def arguments(description, modes, corners):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top-netlist", default=f"{TOP_RESULTS}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef",
                        help="'none' to time the top without parasitics; {corner} is replaced")
    parser.add_argument("--channel-netlist", default=f"{CHANNEL_FINAL_RESULTS}/6_final.v")
    parser.add_argument("--channel-spef", default=f"{CHANNEL_FINAL_RESULTS}/6_final.spef",
                        help="'none' to time the partition without parasitics; {corner} is replaced")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--modes", nargs="+", default=modes)
    parser.add_argument("--corners", nargs="+", default=corners)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", default=None, help="folder for logs and dumps")
    return parser


def spef(path, corner):
    if path == "none":
        return ""
    return path.replace("{corner}", corner)


def session_env(args, mode, corner, design="lamoille_bc", **extra):
    env = dict(os.environ)
    env.update({
        "FLAT_DESIGN": design,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_CHANNEL_NETLIST": args.channel_netlist,
        "FLAT_TOP_SPEF": spef(args.top_spef, corner),
        "FLAT_CHANNEL_SPEF": spef(args.channel_spef, corner),
        "FLAT_SDC_DIR": args.sdc_dir,
    })
    env.update({key: str(value) for key, value in extra.items()})
    for key in ("FLAT_TOP_NETLIST", "FLAT_CHANNEL_NETLIST", "FLAT_TOP_SPEF", "FLAT_CHANNEL_SPEF"):
        if key == "FLAT_TOP_NETLIST" and design != "lamoille_bc":
            continue
        if key == "FLAT_TOP_SPEF" and design != "lamoille_bc":
            continue
        if env[key] and not os.path.isfile(env[key]):
            raise Failure(f"{env[key]} does not exist")
    return env


def run_sta(script, env, log, timeout):
    """One sta session; its stdout lines, or Failure on a crash, time-out or missing end."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    command = ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", os.path.join(SCRIPTS, script)]
    start = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{script} timed out after {timeout} s, see {log}")
    lines = open(log, errors="replace").read().splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if status != 0 or errors or "done" not in lines:
        reason = errors[0] if errors else f"exit {status}, no end marker"
        raise Failure(f"{script} did not finish ({reason}), see {log}")
    print(f"  {os.path.basename(log)}: {time.time() - start:.0f} s", flush=True)
    return lines


def session_checks(lines, args, design="lamoille_bc"):
    """Problems of the session itself: SDC warnings and missing parasitics."""
    problems = []
    inside = False
    for line in lines:
        if line == "sdc begin":
            inside = True
        elif line == "sdc end":
            inside = False
        elif inside and line.startswith("Warning") and not line.startswith(QUIET_WARNINGS):
            problems.append(f"SDC: {line}")
    mismatches = [line for line in lines if re.match(r"Warning \d+: .*\.spef line \d+,", line)]
    if mismatches:
        problems.append(f"{len(mismatches)} SPEF names not in the netlist, first: {mismatches[0]}")
    levels = {"channel": args.channel_spef != "none"}
    if design == "lamoille_bc":
        levels["top"] = args.top_spef != "none"
    counts = {}
    for line in lines:
        match = re.match(r"unannotated (\w+) (\w+) (\d+)$", line)
        if match:
            counts[(match.group(1), match.group(2))] = int(match.group(3))
    for level, annotated in levels.items():
        for kind in ("whole", "partial"):
            if (level, kind) not in counts:
                problems.append(f"no annotation count for the {level}")
            elif annotated and counts[(level, kind)]:
                problems.append(f"{counts[(level, kind)]} {'partially ' if kind == 'partial' else ''}"
                                f"unannotated drivers in the {level}")
    return problems


def parasitics_note(args):
    top = "none" if args.top_spef == "none" else args.top_spef
    channel = "none" if args.channel_spef == "none" else args.channel_spef
    return f"parasitics top {top}, partition {channel}"


def finish(name, passed, figures, problems):
    for problem in problems:
        print(f"  {problem}")
    print(f"{'PASS' if passed and not problems else 'FAIL'} {name}: {figures}")
    sys.exit(0 if passed and not problems else 1)


def main(name, body):
    try:
        body()
    except Failure as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
