#!/usr/bin/env python3
"""Clock reports side by side"""

import argparse
import re
import sys

PORTS = re.compile(r"^report_clock: (\S+)\s+(\d+) port registers, insertion (\S+) to (\S+) ps, mean (\S+) ps, "
                   r"skew (\S+) ps")
MACRO = re.compile(r"^report_clock: macro (\S+)\s+(\S+)\s+(\S+) ps,\s+(\d+) feeding registers at\s+(\S+) ps, "
                   r"lead\s+(\S+) ps, input hold slack\s+(\S+) ps")
LEADS = re.compile(r"^report_clock: macro clock lead over the feeding registers (\S+) to (\S+) ps")
HOLD = re.compile(r"^report_clock: macro input hold slack (\S+) to (\S+) ps")


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"clock_beside: FAIL: cannot read {path}: {error}")
    if "report_clock: done" not in lines:
        sys.exit(f"clock_beside: FAIL: {path} does not end with 'report_clock: done'")
    report = {"ports": {}, "macros": {}}
    for line in lines:
        if match := PORTS.match(line):
            report["ports"][match[1]] = (int(match[2]), float(match[3]), float(match[4]), float(match[6]))
        elif match := MACRO.match(line):
            report["macros"][(match[1], match[2])] = (float(match[6]), float(match[7]))
        elif match := LEADS.match(line):
            report["leads"] = (float(match[1]), float(match[2]))
        elif match := HOLD.match(line):
            report["hold"] = (float(match[1]), float(match[2]))
    for key in ("leads", "hold"):
        if key not in report:
            sys.exit(f"clock_beside: FAIL: {path} has no summary of the macros' {key}")
    if not report["ports"] or not report["macros"]:
        sys.exit(f"clock_beside: FAIL: {path} has no port register or macro lines")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--before", required=True, help="clock report of the start layout")
    parser.add_argument("--after", required=True, help="clock report of the changed layout")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    if set(before["ports"]) != set(after["ports"]) or set(before["macros"]) != set(after["macros"]):
        sys.exit("clock_beside: FAIL: the two reports cover other clocks or macros")

    width = 44
    print(f"clock_beside: {args.corner:<{width}} {args.labels[0]:>16} {args.labels[1]:>16}")
    for clock in sorted(before["ports"]):
        for label, index in (("port registers", 0), ("port skew, ps", 3)):
            print(f"clock_beside: {clock + ' ' + label:<{width}} {before['ports'][clock][index]:>16} "
                  f"{after['ports'][clock][index]:>16}")
        spans = [f"{report['ports'][clock][1]:.1f} to {report['ports'][clock][2]:.1f}" for report in (before, after)]
        print(f"clock_beside: {clock + ' port insertion, ps':<{width}} {spans[0]:>16} {spans[1]:>16}")
    for key, label in (("leads", "macro clock lead, ps"), ("hold", "macro input hold slack, ps")):
        spans = [f"{report[key][0]:.1f} to {report[key][1]:.1f}" for report in (before, after)]
        print(f"clock_beside: {label:<{width}} {spans[0]:>16} {spans[1]:>16}")
    change, worst = max((abs(after["macros"][key][0] - before["macros"][key][0]), key) for key in before["macros"])
    where = f" ({worst[0]} {worst[1]})" if change > 0 else ""
    print(f"clock_beside: largest change of one macro's lead {change:.1f} ps{where}")


if __name__ == "__main__":
    main()
