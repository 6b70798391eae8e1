#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import os
import re
import sys

NOTCH_SHARE = 0.4
ASPECT = 1.6
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
UTILIZATION_BOUND = (UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE)
EDGE_TOLERANCE = 0.5
NOTCH_TOLERANCE = 0.3
ROUTING_LAYERS = ("M2", "M7")
ALL_LAYERS = [f"M{index}" for index in range(1, 10)]
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SCAN_CHAINS = 16
TM_CHAINS = 14
REPEATER_DEPTH = 32

# Ports by interface and the edge each must sit on
PORT_SIDES = [
    (r"^(tm_clk|tm_rst_n|desc_.*|enq_.*)$", "notch west"),
    (r"^deq_.*$", "notch south"),
    (r"^fab_.*$", "west"),
    (r"^(ahb_.*|scan_.*)$", "south"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"check_targets: {'PASS' if passed else 'FAIL'}: {text}")
        if not passed:
            self.failures += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Return the parts of a DEF that the checks need, in microns."""
    design = {"components": [], "pins": {}, "blockages": [], "nets": {}, "units": 1000.0}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                xs, ys = numbers[0::2], numbers[1::2]
                units = design["units"]
                design["die"] = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS) \d+", stripped):
                section = stripped.split()[0]
                statement = ""
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    units = design["units"]
    if section == "COMPONENTS" and text.startswith("-"):
        words = text.split()
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            design["components"].append({
                "name": words[1], "master": words[2],
                "x": int(match.group(2)) / units, "y": int(match.group(3)) / units,
                "orient": match.group(4)})
        else:
            design["components"].append({"name": words[1], "master": words[2], "x": None, "y": None,
                                         "orient": None})
    elif section == "PINS" and text.startswith("-"):
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        if place:
            design["pins"][name] = {"layer": layer.group(1) if layer else None,
                                    "x": int(place.group(2)) / units, "y": int(place.group(3)) / units}
        else:
            design["pins"][name] = None
    elif section == "NETS" and text.startswith("-"):
        name = text.split()[1]
        pins = re.split(r"\s\+\s", text, maxsplit=1)[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", pins)
    elif section == "BLOCKAGES" and text.startswith("-"):
        kind = "placement" if text.startswith("- PLACEMENT") else "layer"
        layer = re.search(r"- LAYER (\w+)", text)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if rect:
            box = tuple(int(value) / units for value in rect.groups())
            design["blockages"].append({"kind": kind, "layer": layer.group(1) if layer else None,
                                        "box": box, "soft": "+ SOFT" in text})


PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HERE = "$(dir $(lastword $(MAKEFILE_LIST)))"


def read_make_settings(path):
    """Flow variables of a settings file and of the files that it includes, in make's order."""
    settings = {}
    makefile_list = []

    def read(path, including):
        real = os.path.realpath(path)
        if real in including:
            raise ValueError(f"{path} includes itself")
        makefile_list.append(path)
        print(f"check_targets: reading settings {os.path.normpath(path)}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines, 1):
            place = f"{path}:{number}"
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if text.endswith("\\"):
                raise ValueError(f"{place}: line not read (continued): {line.strip()}")

            # Includes
            include = re.match(r"^-?include\s+(.*)$", text)
            if include:
                # MAKEFILE_LIST grows with every file read, so after an include this form names
                # the folder of the file last included, as it does in make.
                names = include.group(1).replace(HERE, os.path.dirname(makefile_list[-1]) + "/")
                if "$" in names:
                    raise ValueError(f"{place}: line not read (include path with a variable): {line.strip()}")
                for name in names.split():
                    # Make would skip a missing file after -include, but the settings in it would
                    # then go unchecked, so both forms fail here.
                    included = os.path.join(PROJECT_ROOT, name)
                    if not os.path.isfile(included):
                        raise ValueError(f"{place}: included settings file {os.path.normpath(included)} does not exist")
                    read(included, including | {real})
                continue

            # Assignments
            assignment = re.match(r"^(?:export\s+)?(\w+)\s*(=|:=|\?=)\s*(.*)$", text)
            if not assignment:
                raise ValueError(f"{place}: line not read: {line.strip()}")
            name, operator, value = assignment.groups()
            if operator == "?=" and name in settings:
                continue
            settings[name] = value

    read(os.path.join(os.getcwd(), path), frozenset())
    return settings


def find_notch(design):
    """The hard placement blockage in the north-east corner of the die, or None."""
    x1, y1 = design["die"][2], design["die"][3]
    for item in design["blockages"]:
        box = item["box"]
        if item["kind"] == "placement" and not item["soft"] and abs(box[2] - x1) < 0.01 and abs(box[3] - y1) < 0.01:
            return box
    return None


def covers(box, target, slack):
    return (box[0] <= target[0] + slack and box[1] <= target[1] + slack
            and box[2] >= target[2] - slack and box[3] >= target[3] - slack)


def check_outline(report, design, settings, sizes, bound):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(abs(width / height - ASPECT) < 0.01,
                 f"box {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (target {ASPECT})")

    # The notch is the hard blockage in the north-east corner, 40% of each side
    notch = find_notch(design)
    report.check(notch is not None, "hard placement blockage in the north-east corner")
    if notch is None:
        return None
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    report.check(abs(notch_width - NOTCH_SHARE * width) <= NOTCH_TOLERANCE
                 and abs(notch_height - NOTCH_SHARE * height) <= NOTCH_TOLERANCE,
                 f"notch {notch_width:.2f} x {notch_height:.2f} um (target {NOTCH_SHARE * width:.2f} x "
                 f"{NOTCH_SHARE * height:.2f} +- {NOTCH_TOLERANCE})")

    # Utilization over the L core, taps and fill left out
    used = 0.0
    missing = set()
    for component in design["components"]:
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    report.check(not missing, f"every master has a size ({len(missing)} without: {sorted(missing)[:5]})")

    # Core margin from the settings
    margin = settings.get("L_CORE_MARGIN")
    if margin is None or not re.fullmatch(r"\d+(\.\d*)?", margin):
        problem = "not set" if margin is None else f"'{margin}' is not a number"
        report.check(False, f"utilization over the L core not measured: L_CORE_MARGIN {problem}")
        return notch
    margin = float(margin)
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch[0]) * (core[3] - notch[1])
    utilization = used / core_area
    report.check(bound[0] <= utilization <= bound[1],
                 f"utilization over the L core {100 * utilization:.2f}% (bound {100 * bound[0]:g}% to "
                 f"{100 * bound[1]:g}%), {used:.0f} of {core_area:.0f} um2")
    return notch


def check_notch(report, design, notch, sizes):
    # The placed design keeps the floorplan's notch
    slack = 0.1
    report.check(find_notch(design) == notch, f"placed notch as floorplanned {tuple(round(v, 2) for v in notch)}")

    # A routing obstruction on every metal layer
    blocked = {item["layer"] for item in design["blockages"]
               if item["kind"] == "layer" and covers(item["box"], notch, slack)}
    unblocked = [layer for layer in ALL_LAYERS if layer not in blocked]
    report.check(not unblocked, f"notch obstructed on every metal layer (open: {unblocked})")

    # No cell inside the notch
    inside = []
    for component in design["components"]:
        if component["x"] is None or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if box[0] < notch[2] and box[2] > notch[0] + slack and box[1] < notch[3] and box[3] > notch[1] + slack:
            inside.append(component["name"])
    report.check(not inside, f"no cell in the notch ({len(inside)} inside, such as {inside[:3]})")


def check_pins(report, design, notch):
    x0, y0, x1, y1 = design["die"]
    edges = {
        "notch west": lambda pin: abs(pin["x"] - notch[0]) <= EDGE_TOLERANCE and notch[1] <= pin["y"] <= notch[3],
        "notch south": lambda pin: abs(pin["y"] - notch[1]) <= EDGE_TOLERANCE and notch[0] <= pin["x"] <= notch[2],
        "west": lambda pin: abs(pin["x"] - x0) <= EDGE_TOLERANCE and y0 <= pin["y"] <= notch[1],
        "south": lambda pin: abs(pin["y"] - y0) <= EDGE_TOLERANCE,
    }
    wrong = []
    unplaced = []
    unassigned = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or name.startswith(("VDD.", "VSS.")):
            continue
        if pin is None:
            unplaced.append(name)
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        side = next((side for pattern, side in PORT_SIDES if re.match(pattern, port)), None)
        if side is None:
            unassigned.append(name)
        elif not edges[side](pin):
            wrong.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) not on the {side} edge")
    report.check(not unplaced, f"every port placed ({len(unplaced)} not, such as {unplaced[:3]})")
    report.check(not unassigned, f"every port has an interface side ({unassigned[:3]})")
    report.check(not wrong, f"pins on their interface's edge ({len(wrong)} off, such as {wrong[:3]})")

    # AHB-Lite at the east end of the south edge
    south = {name: pin for name, pin in design["pins"].items() if pin and name.startswith(("ahb_", "scan_"))}
    ahb = [pin["x"] for name, pin in south.items() if name.startswith("ahb_")]
    scan = [pin["x"] for name, pin in south.items() if name.startswith("scan_")]
    report.check(bool(ahb) and bool(scan) and min(ahb) > max(scan), "AHB-Lite pins east of the scan pins")


def check_macros(report, design, sizes):
    macros = [item for item in design["components"] if item["master"].startswith(("fakeram", "fakeregfile"))]
    wrong = [f"{item['name']} {item['orient']}" for item in macros if item["orient"] not in MACRO_ORIENTATIONS]
    report.check(len(macros) == 25, f"{len(macros)} macros (25 expected)")
    report.check(not wrong, f"macro orientations R0 or MY only ({wrong[:3]})")


def check_scan(report, design):
    flops = [item for item in design["components"] if re.match(r"^(DFF|SDF|DHL|DLL)", item["master"])]
    plain = [f"{item['name']} ({item['master']})" for item in flops if not item["master"].startswith("SDF")]
    report.check(bool(flops), f"{len(flops)} flops found")
    report.check(not plain, f"every flop a scan flop ({len(plain)} plain, such as {plain[:3]})")


def trace_chains(design):
    """Follow each scan_in port through the SI pins; return the chains and their ends."""
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net
    masters = {item["name"]: item["master"] for item in design["components"]}

    def clock_port(component):
        net = net_of.get((component, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            members = design["nets"][net]
            ports = [pin for owner, pin in members if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [owner for owner, pin in members if owner != "PIN" and pin in ("GCLK", "Y")]
            if not drivers:
                return None
            net = net_of.get((drivers[0], "CLK")) or net_of.get((drivers[0], "A"))
        return None

    def scan_loads(net, seen):
        """Scan flops whose SI hangs on this net, through the buffers of placement and hold repair."""
        found = []
        frontier = [net]
        for _ in range(REPEATER_DEPTH):
            following = []
            for current in frontier:
                for owner, pin in design["nets"].get(current, []):
                    master = masters.get(owner, "")
                    if pin == "SI" and master.startswith("SDF") and owner not in seen:
                        found.append(owner)
                    elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                        following.append(net_of.get((owner, "Y")))
            frontier = [item for item in following if item is not None]
            if found or not frontier:
                break
        return found

    chains = []
    for index in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        seen = set()
        while net is not None:
            following = scan_loads(net, seen)
            if len(following) != 1:
                break
            flop = following[0]
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        end = None
        frontier = [net] if net is not None else []
        visited = set(frontier)
        for _ in range(REPEATER_DEPTH):
            ports = [pin for current in frontier for owner, pin in design["nets"][current]
                     if owner == "PIN" and pin.startswith("scan_out")]
            if ports:
                end = ports[0] if len(ports) == 1 else ",".join(sorted(ports))
                break
            following = [net_of.get((owner, "Y")) for current in frontier for owner, pin in design["nets"][current]
                         if pin == "A" and masters.get(owner, "").startswith(("BUF", "INV", "HB"))]
            frontier = [item for item in following if item is not None and item not in visited]
            visited.update(frontier)
            if not frontier:
                break
        chains.append((chain, end))
    return chains, clock_port


def check_chains(report, design):
    flops = {item["name"] for item in design["components"] if item["master"].startswith("SDF")}
    chains, clock_port = trace_chains(design)
    stitched = sum(len(chain) for chain, _ in chains)
    report.check(stitched > 0, f"scan chains stitched ({stitched} of {len(flops)} flops on chains)")
    if not stitched:
        return
    members = [flop for chain, _ in chains for flop in chain]
    report.check(set(members) == flops and len(members) == len(flops),
                 f"every scan flop on exactly one chain ({len(flops) - len(set(members))} left off)")
    wrong_end = [f"{index}: {end}" for index, (_, end) in enumerate(chains) if end != f"scan_out[{index}]"]
    report.check(not wrong_end, f"each chain ends on its own scan_out port ({wrong_end[:3]})")
    mixed = []
    for index, (chain, _) in enumerate(chains):
        expected = "tm_clk" if index < TM_CHAINS else "fab_clk"
        domains = {clock_port(flop) for flop in chain}
        if domains != {expected}:
            mixed.append(f"chain {index}: {sorted(str(domain) for domain in domains)}")
    report.check(not mixed, f"chains 0 to {TM_CHAINS - 1} on tm_clk and the rest on fab_clk, none mixed ({mixed[:3]})")
    synchronized = [f"chain {index}: {chain[-1]}" for index, (chain, _) in enumerate(chains)
                    if chain and "u_sync" in chain[-1]]
    report.check(not synchronized, f"no chain ends on a synchronizer stage ({synchronized[:3]})")
    lengths = [len(chain) for chain, _ in chains]
    print(f"check_targets: chain lengths {lengths}")


def check_layers(report, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check((low, high) == ROUTING_LAYERS,
                 f"signal routing layers {low}..{high} (target {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]})")


def main():
    parser = argparse.ArgumentParser(description="Hold the layout to the floorplan and scan targets")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan step")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--chains", help="DEF whose scan chains are checked, by default the placed one")
    parser.add_argument("--config", required=True, help="flow settings (make syntax)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that size the masters")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("MIN", "MAX"), default=UTILIZATION_BOUND,
                        help="bound on the utilization over the L core, as fractions "
                             f"(default {UTILIZATION_BOUND[0]:g} {UTILIZATION_BOUND[1]:g})")
    arguments = parser.parse_args()
    low, high = arguments.utilization
    if not 0 < low <= high <= 1:
        parser.error(f"--utilization {low:g} {high:g} is not a bound: MIN and MAX must be fractions, MIN at most MAX")

    report = Report()
    try:
        sizes = read_lef_sizes(arguments.lef)
        settings = read_make_settings(arguments.config)
        print(f"check_targets: reading {arguments.floorplan}")
        floorplan = read_def(arguments.floorplan)
        print(f"check_targets: reading {arguments.placed}")
        placed = read_def(arguments.placed)
        chain_layout = placed
        if arguments.chains:
            print(f"check_targets: reading {arguments.chains}")
            chain_layout = read_def(arguments.chains)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print(f"check_targets: FAIL: cannot read the inputs: {error}")
        return 2
    for name, design in (("floorplan", floorplan), ("placed", placed), ("chain", chain_layout)):
        if "die" not in design or not design["components"]:
            print(f"check_targets: FAIL: the {name} DEF has no die area or no components")
            return 2

    notch = check_outline(report, floorplan, settings, sizes, arguments.utilization)
    if notch is None:
        print("check_targets: FAIL: no notch, so its keep-out and the pin sides cannot be checked")
        return 1
    check_notch(report, placed, notch, sizes)
    check_pins(report, placed, notch)
    check_macros(report, placed, sizes)
    check_scan(report, placed)
    check_chains(report, chain_layout)
    check_layers(report, settings)

    if report.failures:
        print(f"check_targets: FAIL: {report.failures} target(s) missed")
        return 1
    print("check_targets: PASS: every floorplan and scan target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
