#!/usr/bin/env python3
# Run-time kit set-up

import os
import shutil
import sys

WITHDRAWN = "fakeram_256x128"


def is_text(path):
    with open(path, "rb") as handle:
        head = handle.read(4096)
    return b"\0" not in head and not head.startswith(b"\x1f\x8b")


def build(source, target):
    if os.path.isdir(target):
        shutil.rmtree(target)
    linked = 0
    dropped = []
    edited = []
    for folder, subfolders, files in os.walk(source):
        subfolders.sort()
        relative = os.path.relpath(folder, source)
        out_folder = os.path.normpath(os.path.join(target, relative))
        os.makedirs(out_folder, exist_ok=True)
        for name in sorted(files):
            path = os.path.join(folder, name)
            out_path = os.path.join(out_folder, name)

            # Drop every view of the withdrawn macro
            if WITHDRAWN in name:
                dropped.append(os.path.join(relative, name))
                continue

            # Copy a text file that names it, without those lines
            if is_text(path):
                with open(path, encoding="utf-8", errors="surrogateescape") as handle:
                    lines = handle.readlines()
                kept = [line for line in lines if WITHDRAWN not in line]
                if len(kept) != len(lines):
                    with open(out_path, "w", encoding="utf-8", errors="surrogateescape") as handle:
                        handle.writelines(kept)
                    edited.append((os.path.join(relative, name), len(lines) - len(kept)))
                    continue

            os.symlink(os.path.abspath(path), out_path)
            linked += 1

    for name in dropped:
        print(f"make_kit: dropped {name}")
    for name, count in edited:
        print(f"make_kit: removed {count} line(s) from {name}")
    print(f"make_kit: {linked} files linked from {source} into {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_kit.py PLATFORM_DIR TARGET_DIR")
    build(os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2]))
