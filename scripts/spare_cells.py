#!/usr/bin/env python3
"""Spare-cell listing from a layout"""

import argparse
import collections
import re
import sys

PREFIX = "spare_"
KINDS = ("flop", "nand2", "nor2", "inv", "and2", "or2", "aoi21", "oai21", "ao22", "aoi22", "ao32", "xor2", "buf", "tie")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_spares(path):
    # Read the spare instances from the COMPONENTS section, in microns
    units = None
    spares = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- " + PREFIX):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                name, cell, status, x, y, orient = match.groups()
                spares.append((name, cell, status, int(x), int(y), orient))
    if units is None:
        raise ValueError(f"no UNITS line in {path}")
    return units, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="table of the spare cells that an ECO takes, for a column of what each does")
    args = parser.parse_args()

    try:
        units, spares = read_spares(args.layout)
    except (OSError, ValueError) as error:
        print(f"spare_cells: FAIL: {error}")
        return 1
    if not spares:
        print(f"spare_cells: FAIL: no instance named {PREFIX}* in {args.layout}")
        return 1

    # Split each name into its cluster and kind
    rows = []
    for name, cell, status, x, y, orient in spares:
        match = re.match(rf"^{PREFIX}(\w+?)_({'|'.join(KINDS)})_(\d+)$", name)
        if not match:
            print(f"spare_cells: FAIL: {name} does not read as {PREFIX}CLUSTER_KIND_INDEX")
            return 1
        cluster, kind, _ = match.groups()
        rows.append((cluster, kind, name, cell, x / units, y / units, orient, status))
    rows.sort(key=lambda row: (row[0], KINDS.index(row[1]), int(row[2].rsplit("_", 1)[1])))

    # Read what the ECO makes of each cell that it takes
    used = {}
    if args.used:
        try:
            with open(args.used) as handle:
                lines = [line for line in handle if not line.startswith("#")]
        except OSError as error:
            print(f"spare_cells: FAIL: {error}")
            return 1
        header = lines[0].strip().split(",")
        if "instance" not in header or "function" not in header:
            print(f"spare_cells: FAIL: {args.used} has no instance and function columns")
            return 1
        for line in lines[1:]:
            fields = dict(zip(header, line.strip().split(",")))
            used[fields["instance"]] = fields["function"]
        missing = set(used) - {row[2] for row in rows}
        if missing:
            print(f"spare_cells: FAIL: {len(missing)} used cells are not spares of the layout, such as {sorted(missing)[0]}")
            return 1

    # Write the listing
    with open(args.out, "w") as handle:
        if args.used:
            handle.write("# Spare cells of release 2.1 and what its ECO makes of them, written by scripts/spare_cells.py\n")
            handle.write("cluster,kind,instance,cell,x_um,y_um,orient,status,use\n")
        else:
            handle.write("# Spare cells of the 1.25 GHz grade, written by scripts/spare_cells.py from the layout\n")
            handle.write("cluster,kind,instance,cell,x_um,y_um,orient,status\n")
        for cluster, kind, name, cell, x, y, orient, status in rows:
            line = f"{cluster},{kind},{name},{cell},{x:.3f},{y:.3f},{orient},{status}"
            if args.used:
                line += "," + used.get(name, "free")
            handle.write(line + "\n")

    # Report the count of each kind in each cluster
    counts = collections.OrderedDict()
    for cluster, kind, *_ in rows:
        counts.setdefault(cluster, collections.Counter())[kind] += 1
    print("spare_cells: " + "cluster".ljust(10) + "".join(kind.rjust(6) for kind in KINDS) + "  total")
    totals = collections.Counter()
    for cluster, counter in counts.items():
        totals.update(counter)
        print("spare_cells: " + cluster.ljust(10) + "".join(str(counter[kind]).rjust(6) for kind in KINDS)
              + str(sum(counter.values())).rjust(7))
    print("spare_cells: " + "all".ljust(10) + "".join(str(totals[kind]).rjust(6) for kind in KINDS)
          + str(sum(totals.values())).rjust(7))
    if args.used:
        left = collections.OrderedDict()
        for cluster, kind, name, *_ in rows:
            if name not in used:
                left.setdefault(cluster, collections.Counter())[kind] += 1
        print("spare_cells: free after the ECO")
        for cluster in counts:
            counter = left.get(cluster, collections.Counter())
            print("spare_cells: " + cluster.ljust(10) + "".join(str(counter[kind]).rjust(6) for kind in KINDS)
                  + str(sum(counter.values())).rjust(7))
        print(f"spare_cells: {len(used)} of {len(rows)} spare cells taken by the ECO")
    print(f"spare_cells: {len(rows)} spare cells in {len(counts)} clusters written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
