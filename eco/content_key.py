#!/usr/bin/env python3
"""Write the content hash of some files to KEY, and touch KEY only when the hash changes.

A stage that depends on KEY is then redone when its inputs' content changes, not their dates.
The *DATE line of a SPEF file is left out of its hash.

usage: content_key.py KEY FILE...
"""
import hashlib
import os
import sys

key_path, paths = sys.argv[1], sys.argv[2:]
lines = []
for path in paths:
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            # A SPEF names the time it was written (*DATE), which is no part of its content:
            # an extraction run again gives equal parasitics with a new date.
            for line in handle:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    lines.append(f"{digest.hexdigest()}  {path}\n")
text = "".join(lines)
if not os.path.exists(key_path) or open(key_path).read() != text:
    os.makedirs(os.path.dirname(key_path) or ".", exist_ok=True)
    with open(key_path, "w") as handle:
        handle.write(text)
