#!/usr/bin/env python3
"""Write the design file of the release-1.1 ECO from the release-1.0 one.

Top-only sources and the testbench are taken from the patched copy, and the
partition's sources stay at their released paths.
"""
import json
import sys

release, partition, source, output = sys.argv[1:5]
design = json.load(open(release))
partition_files = set(json.load(open(partition))["files"])

design["files"] = [name if name in partition_files else f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
