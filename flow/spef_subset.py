#!/usr/bin/env python3
# SPEF of chosen nets only

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_subset.py IN.spef NETS.txt OUT.spef")
    source, listing, target = sys.argv[1:]
    with open(listing) as names:
        wanted = {line.strip() for line in names if line.strip()}

    # Split the file into its header, name map and nets
    header = []
    names = {}
    nets = []
    with open(source) as spef:
        part = "header"
        current = None
        for line in spef:
            if part == "header":
                if line.startswith("*NAME_MAP"):
                    part = "map"
                    continue
                if line.startswith("*D_NET"):
                    part = "nets"
                else:
                    header.append(line)
                    continue
            if part == "map":
                if line.startswith("*D_NET"):
                    part = "nets"
                else:
                    # Name entries only; a ports section that follows is not needed here
                    match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
                    if match:
                        names[match.group(1)] = match.group(2)
                    continue
            if line.startswith("*D_NET"):
                current = [line]
                nets.append(current)
            elif current is not None:
                current.append(line)
                if line.startswith("*END"):
                    current = None

    def plain(name):
        return names.get(name, name).replace("\\", "")

    kept = [net for net in nets if plain(net[0].split()[1]) in wanted]
    found = {plain(net[0].split()[1]) for net in kept}
    missing = wanted - found
    # The estimate leaves out nets that case analysis holds constant, such as scan enables
    if missing:
        print("spef_subset: %d nets are not in %s and keep what they have: %s" % (
            len(missing), source, " ".join(sorted(missing))))
    used = set()
    for net in kept:
        for line in net:
            used.update(re.findall(r"\*\d+", line))
    with open(target, "w") as spef:
        spef.writelines(header)
        spef.write("*NAME_MAP\n")
        for key in sorted(used & set(names), key=lambda k: int(k[1:])):
            spef.write("%s %s\n" % (key, names[key]))
        spef.write("\n")
        for net in kept:
            spef.writelines(net)
            spef.write("\n")
    print("spef_subset: %d of %d nets written to %s" % (len(kept), len(nets), target))


if __name__ == "__main__":
    main()
