#!/usr/bin/env python3
"""Splice of changed nets into a DEF"""

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"splice_def: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    """Return the lines before NETS, the NETS entries in order and the lines after."""
    with open(path) as handle:
        lines = handle.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        stripped = line.strip()
        if current is None:
            if not stripped.startswith("- "):
                fail(f"{path}:{number}: expected a net, read '{stripped[:60]}'")
            current = stripped.split()[1]
            if current in entries:
                fail(f"{path}:{number}: net {current} is listed twice")
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if stripped.endswith(";"):
            current = None
    if current is not None:
        fail(f"{path}: net {current} does not end before END NETS")
    return lines[:start], order, entries, lines[end + 1:]


def section(lines, name):
    """Return the lines of one section, from its keyword to its END line."""
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    except StopIteration:
        fail(f"no {name} section")
    return lines[start:end + 1]


def pins(entry):
    """Return the connections of a net entry, from its lines before the routing."""
    found = []
    for line in entry:
        stripped = line.strip()
        if stripped.startswith("+") or stripped.startswith("NEW"):
            break
        found.extend(PIN.findall(stripped))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--routed", required=True, help="routed scratch DEF, with the held nets special")
    parser.add_argument("--nets", required=True, help="file with the names of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = set(handle.read().split())
    if not changed:
        fail(f"{args.nets} names no net")
    print(f"splice_def: {len(changed)} changed nets from {args.nets}")

    head, order, entries, tail = read_def(args.start)
    routed_head, routed_order, routed_entries, routed_tail = read_def(args.routed)
    print(f"splice_def: {len(order)} nets in {args.start}, {len(routed_order)} in {args.routed}")

    # Compare the cells, pins and outline with the start
    for name in ("COMPONENTS", "PINS"):
        if section(head, name) != section(routed_head, name):
            fail(f"the {name} section of the routed DEF differs from the start's")
    if [line for line in head if line.startswith("DIEAREA")] != \
            [line for line in routed_head if line.startswith("DIEAREA")]:
        fail("the die area differs")
    print("splice_def: components, pins and die area as in the start")

    # Check that the held nets kept their connections
    for name in order:
        if name in changed:
            continue
        if name not in routed_entries:
            fail(f"held net {name} is missing from the routed DEF")
        if pins(entries[name]) != pins(routed_entries[name]):
            fail(f"held net {name} has other connections in the routed DEF")
        if any("ROUTED" in line for line in routed_entries[name]):
            fail(f"held net {name} has regular wiring in the routed DEF")
    for name in routed_order:
        if name not in entries and name not in changed:
            fail(f"net {name} is new in the routed DEF but not listed as changed")

    # Take each changed net from the routed DEF, keep the order of the start, add new nets last
    out_entries = []
    replaced = removed = added = 0
    for name in order:
        if name not in changed:
            out_entries.extend(entries[name])
        elif name in routed_entries:
            out_entries.extend(routed_entries[name])
            replaced += 1
        else:
            removed += 1
    for name in routed_order:
        if name in changed and name not in entries:
            out_entries.extend(routed_entries[name])
            added += 1
    for name in changed:
        if name in routed_entries and len(pins(routed_entries[name])) >= 2 \
                and not any("ROUTED" in line for line in routed_entries[name]):
            fail(f"changed net {name} has no wiring in the routed DEF")
    count = len(order) - removed + added
    print(f"splice_def: {replaced} nets rerouted, {added} added, {removed} removed, {count} nets")

    with open(args.out, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {count} ;\n")
        handle.writelines(out_entries)
        handle.write("END NETS\n")
        handle.writelines(tail)
    print(f"splice_def: wrote {args.out}")


if __name__ == "__main__":
    main()
