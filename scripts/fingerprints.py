#!/usr/bin/env python3
"""Print the SHA-256 of the netlists and databases that make signoff builds.

A later build compares its own list with a committed one, to show whether it came out byte
for byte as that build did: with --against, every file named in both lists must have the same
hash, and --prefix keeps to the files under one folder (aperture_channel/ for the partition).
Files that are missing are listed as missing, and the exit status is then 1. GDS files are left
out, since they carry the date they were written.

usage: fingerprints.py [BUILD_FLOW_DIR] [--against LIST] [--prefix FOLDER]   (default build/flow)
"""
import argparse
import hashlib
import os
import sys

CHANNEL = "aperture_channel/results/ihp-sg13g2/aperture_channel/base"
CHANNEL_ECO = "aperture_channel/results/ihp-sg13g2/aperture_channel/eco"
TOP = "lamoille_bc/results/ihp-sg13g2/lamoille_bc"
FILES = [
    f"{CHANNEL}/1_2_yosys.v",
    f"{CHANNEL}/6_final.v",
    f"{CHANNEL}/6_final.odb",
    f"{CHANNEL_ECO}/6_final.v",
    f"{CHANNEL_ECO}/6_final.odb",
    "aperture_channel/views/final/aperture_channel.lef",
    "aperture_channel/views/final/aperture_channel_slow.lib",
    "aperture_channel/views/final/aperture_channel_typ.lib",
    "aperture_channel/views/final/aperture_channel_fast.lib",
    f"{TOP}/base/1_2_yosys.v",
    f"{TOP}/base/6_final.v",
    f"{TOP}/base/6_final.odb",
    f"{TOP}/eco/6_final.v",
    f"{TOP}/eco/6_final.odb",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", nargs="?", default="build/flow")
    parser.add_argument("--against", help="a committed list written by this script")
    parser.add_argument("--prefix", default="", help="only the files under this folder")
    args = parser.parse_args()

    reference = {}
    if args.against:
        for line in open(args.against):
            if line.startswith("#") or not line.strip():
                continue
            digest, name = line.split()
            reference[name] = digest

    missing = 0
    differ = 0
    compared = 0
    for name in FILES:
        if not name.startswith(args.prefix):
            continue
        path = os.path.join(args.flow, name)
        if not os.path.exists(path):
            print(f"{'missing':64}  {name}")
            missing += 1
            continue
        digest = sha256(path)
        verdict = ""
        if name in reference:
            compared += 1
            verdict = "  equal" if reference[name] == digest else "  DIFFERS"
            differ += reference[name] != digest
        print(f"{digest}  {name}{verdict}")
    if args.against:
        print(f"{compared} compared with {args.against}, {differ} differ, {missing} missing")
        if compared == 0:
            return 1
    return 1 if missing or differ else 0


if __name__ == "__main__":
    sys.exit(main())
