#!/usr/bin/env python3
"""Print the SHA-256 of the netlists and databases that make signoff builds.

A later build compares its own list with a committed one line by line, to show whether it
came out byte for byte as that build did. Files that are missing are listed as missing, and
the exit status is then 1. GDS files are left out, since they carry the date they were written.

usage: fingerprints.py [BUILD_FLOW_DIR]   (default build/flow)
"""
import hashlib
import os
import sys

FLOW = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
CHANNEL = "aperture_channel/results/ihp-sg13g2/aperture_channel/base"
TOP = "lamoille_bc/results/ihp-sg13g2/lamoille_bc"
FILES = [
    f"{CHANNEL}/1_2_yosys.v",
    f"{CHANNEL}/6_final.v",
    f"{CHANNEL}/6_final.odb",
    "aperture_channel/views/final/aperture_channel.lef",
    "aperture_channel/views/final/aperture_channel_slow.lib",
    "aperture_channel/views/final/aperture_channel_typ.lib",
    "aperture_channel/views/final/aperture_channel_fast.lib",
    f"{TOP}/base/1_2_yosys.v",
    f"{TOP}/base/6_final.v",
    f"{TOP}/base/6_final.odb",
    f"{TOP}/eco/6_final.v",
    f"{TOP}/eco/6_final.odb",
    f"{TOP}/release_1_1_synth/1_2_yosys.v",
    f"{TOP}/release_1_1_edit/6_1_fill.odb",
    f"{TOP}/release_1_1/6_final.odb",
    f"{TOP}/release_1_1_timing/6_final.v",
    f"{TOP}/release_1_1_timing/6_final.odb",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    missing = 0
    for name in FILES:
        path = os.path.join(FLOW, name)
        if os.path.exists(path):
            print(f"{sha256(path)}  {name}")
        else:
            print(f"{'missing':64}  {name}")
            missing += 1
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
