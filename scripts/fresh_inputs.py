#!/usr/bin/env python3
"""Give unchanged flow inputs back their recorded dates.

A new checkout dates every file at checkout time, so make would redo every stage. Before a
flow target the inputs whose content is unchanged get the date recorded with the build,
and only a changed input keeps a new date. After a successful target the dates are recorded.
"""
import hashlib
import json
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[2] not in ("restore", "record"):
        sys.exit("usage: fresh_inputs.py MANIFEST restore|record FILE...")
    manifest, action, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    recorded = {}
    if os.path.exists(manifest):
        with open(manifest) as handle:
            recorded = json.load(handle)

    if action == "restore":
        changed = 0
        for path in files:
            entry = recorded.get(path)
            if entry and digest(path) == entry[0]:
                os.utime(path, ns=(entry[1], entry[1]))
            else:
                changed += 1
        print(f"fresh_inputs: {len(files) - changed} unchanged, {changed} new or changed")
        return

    for path in files:
        entry = recorded.get(path)
        sha = digest(path)
        if not entry or entry[0] != sha:
            recorded[path] = [sha, os.stat(path).st_mtime_ns]
    os.makedirs(os.path.dirname(manifest) or ".", exist_ok=True)
    # Written aside and renamed, since a make that starts beside a flow target reads it
    with open(manifest + ".new", "w") as handle:
        json.dump(recorded, handle, indent=1, sort_keys=True)
    os.replace(manifest + ".new", manifest)


if __name__ == "__main__":
    main()
