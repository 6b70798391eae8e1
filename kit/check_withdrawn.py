#!/usr/bin/env python3
# Withdrawn macro check

import gzip
import os
import sys

WITHDRAWN = b"fakeram_256x128"


def open_any(path):
    with open(path, "rb") as handle:
        magic = handle.read(2)
    if magic == b"\x1f\x8b":
        return gzip.open(path, "rb")
    return open(path, "rb")


def scan_file(path):
    """Return (line number, text) of every line that names the withdrawn macro."""
    hits = []
    with open_any(path) as handle:
        for number, line in enumerate(handle, 1):
            if WITHDRAWN in line:
                hits.append((number, line.strip()[:120].decode("utf-8", "replace")))
    return hits


def files_under(root):
    for folder, subfolders, files in os.walk(root, followlinks=True):
        subfolders.sort()
        for name in sorted(files):
            yield os.path.join(folder, name)


def main(arguments):
    if len(arguments) < 1:
        print("usage: check_withdrawn.py KIT_DIR [NETLIST ...]")
        return 2
    kit, netlists = arguments[0], arguments[1:]

    # Refuse to pass on what cannot be read
    if not os.path.isdir(kit):
        print(f"check_withdrawn: FAIL: kit folder {kit} does not exist")
        return 2
    for netlist in netlists:
        if not os.path.isfile(netlist):
            print(f"check_withdrawn: FAIL: netlist {netlist} does not exist")
            return 2

    found = 0
    scanned = 0
    for path in list(files_under(kit)) + netlists:
        if WITHDRAWN.decode() in os.path.basename(path):
            print(f"check_withdrawn: {path}: file named after the withdrawn macro")
            found += 1
        try:
            hits = scan_file(path)
        except OSError as error:
            print(f"check_withdrawn: FAIL: cannot read {path}: {error}")
            return 2
        scanned += 1
        for number, text in hits:
            print(f"check_withdrawn: {path}:{number}: {text}")
            found += 1

    if scanned == 0:
        print(f"check_withdrawn: FAIL: no file found under {kit}")
        return 2
    if found:
        print(f"check_withdrawn: FAIL: {WITHDRAWN.decode()} named {found} time(s) in {scanned} files")
        return 1
    print(f"check_withdrawn: PASS: {scanned} files ({len(netlists)} netlists) free of {WITHDRAWN.decode()}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
