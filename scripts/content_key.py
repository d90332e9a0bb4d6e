#!/usr/bin/env python3
"""Write the content hash of some files to KEY, and touch KEY only when the hash changes.

A stage that depends on KEY is then redone when its inputs' content changes, not their dates.
The *DATE line of a SPEF file and the dates of a GDSII file's library and structures are left
out of their hashes.

usage: content_key.py KEY FILE...
"""
import hashlib
import os
import sys

# GDSII records that carry the time a library or a structure was written
GDS_DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_digest(handle, digest):
    """Hash a GDSII stream record by record, with the dates of BGNLIB and BGNSTR left out: the
    flow writes the merged GDS again on every run, with equal content and new dates."""
    while True:
        header = handle.read(4)
        if not header:
            return
        if len(header) < 4:
            raise SystemExit(f"{handle.name}: GDSII record cut short")
        length = int.from_bytes(header[:2], "big")
        if length < 4:
            # Padding after ENDLIB, or a broken stream: hash the rest as it is
            digest.update(header + handle.read())
            return
        body = handle.read(length - 4)
        if len(body) != length - 4:
            raise SystemExit(f"{handle.name}: GDSII record cut short")
        digest.update(header)
        if header[2] not in GDS_DATED:
            digest.update(body)


key_path, paths = sys.argv[1], sys.argv[2:]
lines = []
for path in paths:
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".gds"):
            gds_digest(handle, digest)
        elif path.endswith(".spef"):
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
