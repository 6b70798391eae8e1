#!/usr/bin/env python3
"""Routed-flow result against the pending list"""

import re
import sys


def pending_rows(path):
    # Read the pending keys, one row each, comments and blank lines aside
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    rows.append(line.split()[0])
    except FileNotFoundError:
        pass
    return rows


def listed(rows, name, check):
    return any(row == f"{name}:{check}" or row.startswith(f"{name}:{check}:") for row in rows)


def listed_own(rows, key):
    # Rows of the project's own checks have keys without a colon
    return key in rows


def main():
    # The level's name keys the sign-off rows; the own overflow row of a level other than
    # voqm carries its name
    arguments = sys.argv[1:]
    name = "voqm"
    if len(arguments) >= 2 and arguments[0] == "--name":
        name = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 4:
        print("usage: check_flow.py [--name LEVEL] TIMING_REPORT ROUTE_LOG GLOBAL_ROUTE_REPORT PENDING")
        return 2
    timing_path, route_path, global_route_path, pending_path = arguments
    overflow_key = "overflow" if name == "voqm" else f"{name}-overflow"
    rows = pending_rows(pending_path)
    failures = 0

    # Read the slack summary lines
    with open(timing_path) as handle:
        timing = handle.read()
    summary = re.findall(r"^timing: (\S+)\s+WNS\s+(-?[\d.]+) ps", timing, re.M)
    found = {label: float(value) for label, value in summary}
    for label in ("tm_clk", "fab_clk", "outputs", "hold"):
        if label not in found:
            print(f"check_flow: FAIL: no '{label}' line in {timing_path}")
            failures += 1
    for label, worst in found.items():
        check = "slack"
        state = "negative" if worst < 0 else "met"
        print(f"check_flow: {label} worst slack {worst:.1f} ps ({state})")
        if worst < 0 and not listed(rows, name, check):
            print(f"check_flow: FAIL: negative {label} slack that the pending list does not name")
            failures += 1

    # Read the router's marker count
    with open(route_path) as handle:
        markers = re.findall(r"^route: (\d+) router markers left", handle.read(), re.M)
    if not markers:
        print(f"check_flow: FAIL: no router marker count in {route_path}")
        failures += 1
    else:
        count = int(markers[-1])
        print(f"check_flow: {count} router markers")
        if count > 0 and not listed(rows, name, "routing"):
            print("check_flow: FAIL: router markers that the pending list does not name")
            failures += 1

    # Read the overflow of the last global route
    with open(global_route_path) as handle:
        global_route = handle.read()
    # A layout stage that routes only its touched nets reports its own global route instead
    overflow = re.findall(r"^global route: (?:after repair|ECO route of the touched nets) (\d+) gcell edges over capacity",
                          global_route, re.M)

    # The router writes no congestion report where it leaves none, so a count read without
    # a report must agree with the total of the first pass's congestion table
    if overflow and re.search(r"^global route: (?:after repair|ECO route of the touched nets) .*\(no congestion report written\)",
                              global_route, re.M):
        total = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", global_route, re.M)
        if not total:
            print(f"check_flow: FAIL: no congestion report and no congestion table in {global_route_path}")
            failures += 1
        elif int(total[-1][2]) != 0:
            print(f"check_flow: FAIL: no congestion report, but the congestion table shows {total[-1][2]} of overflow")
            failures += 1
        else:
            print("check_flow: no congestion report written, and the congestion table shows no overflow")
    if not overflow:
        print(f"check_flow: FAIL: no overflow count of the last global route in {global_route_path}")
        failures += 1
    else:
        edges = int(overflow[-1])
        print(f"check_flow: {edges} gcell edges over capacity at the last global route")
        if edges > 0 and not listed_own(rows, overflow_key):
            print("check_flow: FAIL: global route overflow that the pending list does not name")
            failures += 1

    print("check_flow: FAIL" if failures else "check_flow: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
