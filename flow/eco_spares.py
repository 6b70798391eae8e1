#!/usr/bin/env python3
# Metal-only ECO patch on spare cells

import argparse
import collections
import csv
import fnmatch
import gzip
import json
import math
import re
import sys

LINE = re.compile(r"^(cell|register|connect)\s+\{([^}]*)\}\s+(\S+)\s*(.*)$")
TERM = re.compile(r"\{([^{}\s]+)\s+([^{}\s]+)\}")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


# Other spare kinds that give a gate's function, with the gate's pin on each of theirs
# A spare's inputs that a use leaves unnamed stay on its tie cell, which gives 0, so an AND-OR
# cell with one product unused is an AND gate, and one with both inputs of a product on one
# net is an OR gate.
STANDS_IN = {
    "AND2x2_ASAP7_75t_L": [("AO22x1_ASAP7_75t_L", {"A1": "A", "A2": "B"}),
                           ("AO32x1_ASAP7_75t_L", {"B1": "A", "B2": "B"})],
    "OR2x2_ASAP7_75t_L": [("AO22x1_ASAP7_75t_L", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "NAND2x1_ASAP7_75t_L": [("AOI22x1_ASAP7_75t_L", {"A1": "A", "A2": "B"})],
    "NOR2x1_ASAP7_75t_L": [("AOI22x1_ASAP7_75t_L", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "INVx1_ASAP7_75t_L": [("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "A"}),
                          ("NOR2x1_ASAP7_75t_L", {"A": "A", "B": "A"}),
                          ("AOI22x1_ASAP7_75t_L", {"A1": "A", "A2": "A"})],
    "BUFx2_ASAP7_75t_L": [("AND2x2_ASAP7_75t_L", {"A": "A", "B": "A"}),
                          ("AO22x1_ASAP7_75t_L", {"A1": "A", "A2": "A"})],
    "AOI21x1_ASAP7_75t_L": [("AOI22x1_ASAP7_75t_L", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "AO22x1_ASAP7_75t_L": [("AO32x1_ASAP7_75t_L", {"A1": "A1", "A2": "A2", "A3": "A2", "B1": "B1", "B2": "B2"})],
}

# A spare of another kind counts as this much farther, so that a gate takes its own kind
# where one is near
STAND_IN_UM = 5.0

# The register that a gate drives, and an old next state that it reads, count this many times
# in the middle of what the gate connects to, since they lie on the path that the gate lengthens
PATH_WEIGHT = 3

# Share of the registers that a gate ends on in where it is aimed
END_SHARE = 0.7


def say(text):
    print("eco_spares: " + text, flush=True)


def fail(text):
    print("eco_spares: " + text, file=sys.stderr, flush=True)
    sys.exit(1)


def read_functions(paths, cells):
    """Liberty function text of each output pin of the named cells"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell in cells:
                    functions[(cell, pin)] = match.group(1)
    return functions


def cell_names(paths):
    names = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            names += re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", library.read(), re.M)
    return names


def verilog_expression(function, pins):
    """Liberty function as a Verilog expression over the nets on its pins"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|]|[01]", function)
    words = []
    for token in tokens:
        if token == "!":
            words.append("~")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token in ("^", "(", ")"):
            words.append(token)
        elif token in ("0", "1"):
            words.append("1'b" + token)
        else:
            if token not in pins:
                fail("function %s names pin %s, which the patch leaves open" % (function, token))
            words.append(pins[token])
    return " ".join(words)


def read_patch(path):
    cells, registers, connects = {}, {}, []
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                fail("%s:%d: line not understood: %s" % (path, number, line))
            kind, name, word, rest = match.groups()
            if kind == "cell":
                cells[name] = (word, dict(TERM.findall(rest)))
            elif kind == "register":
                registers[name] = (word, rest.strip("{} "))
            else:
                connects.append((name, word, rest.strip("{} ")))
    return cells, registers, connects


def cone(args):
    """Verilog module of the patch's added logic, with a map of its ports"""
    cells, registers, connects = read_patch(args.patch)
    functions = read_functions(args.liberty, {cell for cell, _ in cells.values()})
    outputs_of = collections.defaultdict(set)
    for cell, pin in functions:
        outputs_of[cell].add(pin)

    driven = set()
    for name, (cell, pins) in cells.items():
        for pin in outputs_of[cell]:
            if pin in pins:
                driven.add(pins[pin])
    ports = {}

    def wire(reference):
        if reference.startswith("n:") and reference in driven:
            return "w_" + re.sub(r"\W", "_", reference[2:])
        if reference.startswith("c:"):
            return "1'b" + reference[2:]
        if reference not in ports:
            ports[reference] = "in_%d" % len(ports)
        return ports[reference]

    # Each region's logic is the fan-in of the pins that it rewires, down to existing nets
    regions = []
    for text in args.region:
        name, pattern, clusters, least = text.split(":")
        regions.append((name, pattern, clusters.split(","), int(least)))
    driver_of = {}
    for name, (cell, pins) in cells.items():
        for pin in outputs_of[cell]:
            if pin in pins:
                driver_of[pins[pin]] = name
    region_of_cell = {}
    region_of_pin = {}
    for instance, pin, reference in connects:
        region = [r for r, pattern, _, _ in regions if fnmatch.fnmatchcase(instance, pattern)]
        if len(region) != 1:
            fail("pin %s/%s falls in %d regions" % (instance, pin, len(region)))
        region_of_pin["%s/%s" % (instance, pin)] = region[0]
        stack = [reference]
        while stack:
            net = stack.pop()
            gate = driver_of.get(net)
            if gate is None:
                continue
            if region_of_cell.setdefault(gate, region[0]) != region[0]:
                fail("gate %s serves regions %s and %s" % (gate, region_of_cell[gate], region[0]))
            stack.extend(ref for pin_name, ref in cells[gate][1].items() if pin_name not in outputs_of[cells[gate][0]])
    unplaced = set(cells) - set(region_of_cell)
    if unplaced:
        fail("%d added gates reach no rewired pin, such as %s" % (len(unplaced), sorted(unplaced)[:3]))

    with open(args.spares) as listing:
        rows = list(csv.DictReader(line for line in listing if not line.startswith("#")))
    offered = set(cell_names(args.spare_liberty))
    table = {"inputs": {}, "outputs": {}, "registers": registers, "regions": {}}
    for region, pattern, clusters, least in regions:
        lines = []
        wires = []
        ports.clear()
        for name in sorted(n for n in cells if region_of_cell[n] == region):
            cell, pins = cells[name]
            inputs = {pin: wire(reference) for pin, reference in pins.items() if pin not in outputs_of[cell]}
            for pin in sorted(outputs_of[cell]):
                if pin not in pins:
                    continue
                target = wire(pins[pin])
                wires.append(target)
                lines.append("  assign %s = %s;" % (target, verilog_expression(functions[(cell, pin)], inputs)))
        outputs = {}
        for instance, pin, reference in connects:
            if region_of_pin["%s/%s" % (instance, pin)] == region:
                outputs["%s/%s" % (instance, pin)] = ("out_%d" % len(outputs), reference)
        for port, reference in outputs.values():
            wire(reference)
        inputs = sorted(ports.items(), key=lambda item: int(item[1][3:]))
        with open("%s_%s.v" % (args.verilog, region), "w") as verilog:
            verilog.write("// Generated by flow/eco_spares.py from %s\n" % args.patch)
            names = [port for _, port in inputs] + [port for port, _ in outputs.values()]
            verilog.write("module %s_%s (%s);\n" % (args.top, region, ", ".join(names)))
            for _, port in inputs:
                verilog.write("  input %s;\n" % port)
            for port, _ in outputs.values():
                verilog.write("  output %s;\n" % port)
            for target in sorted(set(wires)):
                verilog.write("  wire %s;\n" % target)
            verilog.write("\n".join(lines) + "\n")
            for port, reference in outputs.values():
                verilog.write("  assign %s = %s;\n" % (port, wire(reference)))
            verilog.write("endmodule\n")

        # The region's mapping takes only the kinds that its clusters hold enough of
        held = collections.Counter(row["cell"] for row in rows
                                   if row["cluster"] in clusters and row["kind"] not in ("flop", "tie"))
        keep = {cell for cell, count in held.items() if count >= least}
        missing = keep - offered
        if missing:
            fail("no Liberty view gives the spare cells %s" % " ".join(sorted(missing)))
        with open("%s_%s.txt" % (args.dont_use, region), "w") as barred:
            barred.write("\n".join(sorted(offered - keep)) + "\n")
        table["regions"][region] = {"clusters": clusters, "kinds": sorted(keep)}
        for reference, port in ports.items():
            table["inputs"]["%s/%s" % (region, port)] = reference
        for pin, (port, reference) in outputs.items():
            table["outputs"][pin] = ["%s/%s" % (region, port), reference]
        say("region %s: %d gates, %d inputs, %d outputs, kinds %s" % (
            region, sum(1 for n in cells if region_of_cell[n] == region), len(ports), len(outputs),
            " ".join(sorted(kind.split("_")[0] for kind in keep))))
    with open(args.ports, "w") as handle:
        json.dump(table, handle, indent=1, sort_keys=True)
    say("%d added gates and %d new registers in %d regions" % (len(cells), len(registers), len(regions)))


def read_netlist(path):
    """Instances, port assignments and nets of a mapped netlist"""
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = (cell, {p: n.strip().lstrip("\\") for p, n in PIN.findall(body)})
    assigns = {target: source for target, source in ASSIGN.findall(text)}
    return instances, assigns


def read_components(path):
    """Placed location of every component, in microns"""
    places = {}
    units = 1000.0
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def clock_domains(path, names):
    """Clock net on the CLK pin of each named flop, from the start netlist"""
    domains = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        if name in names:
            clock = dict(PIN.findall(body)).get("CLK", "")
            domains[name] = "fab_clk" if "fab_clk" in clock else ("tm_clk" if "tm_clk" in clock else clock)
    return domains


def assign(args):
    """Spare cell for each mapped gate and new register, and the layout patch"""
    with open(args.ports) as handle:
        table = json.load(handle)
    places = read_components(args.layout)
    with open(args.spares) as listing:
        spares = list(csv.DictReader(line for line in listing if not line.startswith("#")))
    flops = [row["instance"] for row in spares if row["kind"] == "flop"]
    domains = clock_domains(args.old, set(flops))
    for instance in flops:
        if domains.get(instance) is None:
            fail("spare flop %s has no clock in the start netlist" % instance)

    # Gates and nets of every region's mapped module, named REGION/NAME
    instances = {}
    assigns = {}
    for text in args.mapped:
        region, path = text.split("=", 1)
        gates, links = read_netlist(path)
        for name, (cell, pins) in gates.items():
            instances["%s/%s" % (region, name)] = (cell, {p: "%s/%s" % (region, n) for p, n in pins.items()})
        for target, source in links.items():
            assigns["%s/%s" % (region, target)] = "%s/%s" % (region, source) if not source.startswith("1'") else source
    masters = {row["cell"] for row in spares}
    for name, (cell, _) in instances.items():
        if cell not in masters:
            fail("mapped gate %s is a %s, which no spare cell is" % (name, cell))
    outputs = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q"):
                outputs[net] = (name, pin)

    def resolve(net, seen=()):
        if net in assigns and net not in seen:
            return resolve(assigns[net], seen + (net,))
        if net.startswith("1'"):
            return "c:" + net[-1]
        if net in table["inputs"]:
            return table["inputs"][net]
        if net in outputs:
            return "n:%s%s" % (args.prefix, re.sub(r"\W", "_", net).strip("_"))
        fail("net %s of the mapped netlists has no driver" % net)

    def site(reference):
        if reference.startswith(("t:", "d:")):
            return places.get(reference[2:].rpartition("/")[0])
        return None

    def near(name):
        sibling = name
        for old_text, new_text in args.register_near:
            sibling = sibling.replace(old_text, new_text)
        if sibling not in places:
            fail("no placed register %s to put new register %s near" % (sibling, name))
        return places[sibling]

    # What each gate connects to: its nets' references, and the pins that its output drives
    connections = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for net in pins.values():
            reference = resolve(net)
            connections[name].extend([reference] * (PATH_WEIGHT if reference.startswith("d:") else 1))
    for pin, (port, _) in table["outputs"].items():
        net = assigns.get(port, port)
        if net in outputs:
            instance = pin.rpartition("/")[0]
            connections[outputs[net][0]].extend(["t:" + pin if instance in places else "r:" + instance] * PATH_WEIGHT)

    free = collections.defaultdict(list)
    for row in spares:
        free[(row["cluster"], row["cell"])].append(row)

    def candidates(region, cell):
        clusters = table["regions"][region]["clusters"]
        return [row for cluster in clusters for row in free[(cluster, cell)]]

    def offers(region, cell):
        """Free spares that can take a gate of this cell, each with its pin map and extra distance"""
        found = [(row, None, 0.0) for row in candidates(region, cell)]
        for other, pins in STANDS_IN.get(cell, []):
            found += [(row, pins, STAND_IN_UM) for row in candidates(region, other)]
        return found

    def take(row):
        free[(row["cluster"], row["cell"])].remove(row)

    # New registers take the spare flop of their clock nearest the register beside them
    register_of = {}
    region_of_register = {}
    for pin, (port, _) in table["outputs"].items():
        region_of_register.setdefault(pin.rpartition("/")[0], port.split("/")[0])
    for name, (cell, clock) in sorted(table["registers"].items()):
        domain = "fab_clk" if "fab_clk" in clock else "tm_clk"
        point = near(name)
        region = region_of_register[name]
        rows = [row for row in candidates(region, "SDFHx1_ASAP7_75t_L") if domains[row["instance"]] == domain]
        if not rows:
            fail("no free spare flop on %s in region %s for %s" % (domain, region, name))
        best = min(rows, key=lambda row: math.dist(point, (float(row["x_um"]), float(row["y_um"]))))
        take(best)
        register_of[name] = best
        places[name] = (float(best["x_um"]), float(best["y_um"]))

    # Gates go nearest the middle of what they connect to, then again once all have a spare,
    # since gates of the patch also read each other
    chosen = {}
    location = {}

    def target(name):
        points = []
        for reference in connections[name]:
            point = site(reference)
            if reference.startswith("r:"):
                point = places.get(reference[2:])
            if point is None and reference.startswith("n:"):
                for other in location:
                    if other != name and any(resolve(n) == reference for p, n in instances[other][1].items()
                                             if p in ("Y", "QN", "Q")):
                        point = location[other]
            if point is not None:
                points.append(point)
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # The registers that each gate ends on, through the gates after it
    readers = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                readers[net].append(name)
    ends = {}

    def ends_of(name, seen=()):
        if name not in ends:
            points = []
            for pin, net in instances[name][1].items():
                if pin not in ("Y", "QN", "Q"):
                    continue
                for port_pin, (port, _) in table["outputs"].items():
                    if assigns.get(port, port) == net or port == net:
                        instance = port_pin.rpartition("/")[0]
                        points.append(places[instance])
                for reader in readers[net]:
                    if reader not in seen:
                        points += ends_of(reader, seen + (name,))
            ends[name] = points
        return ends[name]

    # A gate goes near the registers that it ends on, since the late inputs of the patch (a
    # corrected read, an old next state) arrive beside them, and the early ones can travel
    def aim(name):
        middle = target(name)
        points = ends_of(name)
        if not points:
            return middle or (0.0, 0.0)
        end = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if middle is None:
            return end
        return (END_SHARE * end[0] + (1 - END_SHARE) * middle[0], END_SHARE * end[1] + (1 - END_SHARE) * middle[1])

    order = sorted(instances)
    pin_map = {}
    for sweep in range(4):
        for name in order:
            cell = instances[name][0]
            region = name.split("/")[0]
            if sweep:
                row = chosen.pop(name)
                free[(row["cluster"], row["cell"])].append(row)
            point = aim(name)
            rows = offers(region, cell)
            if not rows:
                fail("no free spare %s, nor one that stands in, left in region %s for %s" % (cell, region, name))
            best, pins, _ = min(rows, key=lambda offer: offer[2] + math.dist(
                point, (float(offer[0]["x_um"]), float(offer[0]["y_um"]))))
            take(best)
            chosen[name] = best
            pin_map[name] = pins
            location[name] = (float(best["x_um"]), float(best["y_um"]))

    def rename(reference):
        if reference.startswith("t:"):
            instance, _, pin = reference[2:].rpartition("/")
            if instance in register_of:
                return "t:%s/%s" % (register_of[instance]["instance"], pin)
        return reference

    # Write the patch and the assignment table
    lines = ["# Generated by flow/eco_spares.py from %s and %s" % (" ".join(args.mapped), args.spares)]
    rows = []
    for name in order:
        cell, pins = instances[name]
        spare = chosen[name]
        if pin_map[name] is None:
            terms = [(pin, net) for pin, net in sorted(pins.items())]
        else:
            terms = sorted((spare_pin, pins[pin]) for spare_pin, pin in pin_map[name].items())
            terms.append(("Y", pins["Y"]))
        lines.append("use {%s} {%s}" % (spare["instance"], " ".join(
            "{%s %s}" % (pin, rename(resolve(net))) for pin, net in terms)))
        point = target(name) or location[name]
        function = "logic" if pin_map[name] is None else "logic as " + cell.split("_")[0]
        rows.append([spare["instance"], spare["cluster"], spare["kind"], spare["cell"], spare["x_um"], spare["y_um"],
                     "%.1f" % math.dist(point, location[name]), function])
    for pin, (port, _) in sorted(table["outputs"].items()):
        instance, _, pin_name = pin.rpartition("/")
        reference = rename(resolve(port))
        if instance in register_of:
            lines.append("use {%s} {{%s %s}}" % (register_of[instance]["instance"], pin_name, reference))
        else:
            lines.append("connect {%s} %s {%s}" % (instance, pin_name, reference))
    for name, spare in sorted(register_of.items()):
        rows.append([spare["instance"], spare["cluster"], spare["kind"], spare["cell"], spare["x_um"], spare["y_um"],
                     "%.1f" % math.dist(near(name), places[name]), name])
    if args.unread:
        with open(args.unread) as unread:
            for line in unread:
                if line.strip() and not line.startswith("#"):
                    gate, pin, _ = line.split()
                    lines.append("disconnect {%s} %s" % (gate, pin))
    with open(args.out, "w") as patch:
        patch.write("\n".join(lines) + "\n")
    with open(args.table, "w") as handle:
        handle.write("# Spare cells that the patch takes, written by flow/eco_spares.py\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cluster", "kind", "cell", "x_um", "y_um", "distance_um", "function"])
        for row in sorted(rows):
            writer.writerow(row)

    used = collections.Counter((row[1], row[2]) for row in rows)
    held = collections.Counter((row["cluster"], row["kind"]) for row in spares)
    say("%d gates and %d registers on spare cells, farthest %.1f um from the middle of what they connect" % (
        len(instances), len(register_of), max(float(row[6]) for row in rows)))
    for cluster in sorted({cluster for cluster, _ in used}):
        kinds = sorted(kind for c, kind in used if c == cluster)
        say("  %s: %s" % (cluster, ", ".join("%s %d of %d" % (k, used[(cluster, k)], held[(cluster, k)]) for k in kinds)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cone", help="write the added logic as a module for synthesis onto spare kinds")
    first.add_argument("--patch", required=True, help="patch of the functional difference")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--spares", required=True, help="spare cell listing, whose gate cells the mapping may use")
    first.add_argument("--spare-liberty", nargs="+", required=True, help="libraries that the mapping reads")
    first.add_argument("--region", nargs="+", required=True,
                        help="NAME:PATTERN:CLUSTER,..:LEAST: the logic of the rewired pins of matching instances, "
                             "mapped onto the kinds of which those spare clusters hold at least LEAST cells")
    first.add_argument("--top", default="eco_cone")
    first.add_argument("--verilog", required=True, help="prefix of each region's module file")
    first.add_argument("--ports", required=True)
    first.add_argument("--dont-use", required=True, help="prefix of each region's file of barred cells")
    second = commands.add_parser("assign", help="assign the mapped gates to spare cells")
    second.add_argument("--ports", required=True)
    second.add_argument("--mapped", nargs="+", required=True, help="REGION=NETLIST for each region")
    second.add_argument("--spares", required=True, help="spare cell listing")
    second.add_argument("--def", dest="layout", required=True)
    second.add_argument("--old", required=True, help="start netlist, for the spare flops' clocks")
    second.add_argument("--register-near", nargs="*", default=[],
                        help="FROM=TO: a new register's flop goes near the register named with FROM replaced by TO")
    second.add_argument("--unread", help="old gate outputs to disconnect")
    second.add_argument("--prefix", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.command == "cone":
        cone(args)
    else:
        args.register_near = [item.split("=", 1) for item in args.register_near]
        assign(args)


if __name__ == "__main__":
    main()
