#!/usr/bin/env python3
"""Wire and mask comparison of two layouts"""

import argparse
import collections
import re
import sys

TREE_CELL = re.compile(r"^(BUF|INV|ICG)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCK_USE = re.compile(r"\+\s+USE\s+CLOCK\b")
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "SHIELDNET",
               "VOLTAGE", "ESTCAP", "FREQUENCY", "FIXEDBUMP", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unreadable(Exception):
    pass


def log(message):
    print(f"compare_wires: {message}", flush=True)


# LEF: layer types, via layers and cell pin directions

def read_lef(paths):
    layer_type = {}
    via_layers = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        block = None
        name = None
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if block is None:
                if key == "LAYER" and len(words) > 1:
                    block, name = "layer", words[1]
                elif key == "VIA" and len(words) > 1:
                    block, name = "via", words[1]
                    via_layers[name] = []
                elif key == "MACRO" and len(words) > 1:
                    block, macro = "macro", words[1]
                elif key in ("VIARULE", "NONDEFAULTRULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = "other", words[1] if len(words) > 1 and key != "UNITS" else key
            elif block == "layer":
                if key == "TYPE" and name not in layer_type:
                    layer_type[name] = words[1].rstrip(";")
                elif key == "END" and len(words) > 1 and words[1] == name:
                    block = None
            elif block == "via":
                if key == "LAYER":
                    via_layers[name].append(words[1].rstrip(";"))
                elif key == "END" and len(words) > 1 and words[1] == name:
                    block = None
            elif block == "macro":
                if key == "PIN" and len(words) > 1 and pin is None:
                    pin = words[1]
                elif key == "DIRECTION" and pin is not None:
                    if words[1].rstrip(";") == "OUTPUT":
                        outputs[macro].add(pin)
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == macro:
                    block = None
            elif block == "other":
                if key == "END" and (len(words) == 1 or words[1] == name):
                    block = None
    if not layer_type:
        raise Unreadable("the LEF files define no layers")
    return layer_type, via_layers, outputs


# DEF: sections and net entries

def read_def(path):
    """Return the design's lines, sections and net entries as raw text."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"path": path, "lines": lines, "sections": {}}
    starts = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "NONDEFAULTRULES"):
            starts[words[0]] = index
        elif words[0] == "END" and len(words) > 1 and words[1] in starts:
            design["sections"][words[1]] = (starts[words[1]], index)
    for name in ("COMPONENTS", "NETS"):
        if name not in design["sections"]:
            raise Unreadable(f"{path} has no {name} section")
    design["nets"] = entries(design, "NETS")
    design["special"] = entries(design, "SPECIALNETS") if "SPECIALNETS" in design["sections"] else {}
    design["vias"] = def_vias(design)
    design["components"] = components(design)
    return design


def entries(design, name):
    start, end = design["sections"][name]
    lines = design["lines"]
    declared = int(lines[start].split()[1])
    found = {}
    current = None
    for number in range(start + 1, end):
        stripped = lines[number].strip()
        if not stripped:
            continue
        if current is None:
            if not stripped.startswith("- "):
                raise Unreadable(f"{design['path']}:{number + 1}: cannot read '{stripped[:60]}'")
            current = stripped.split()[1]
            if current in found:
                raise Unreadable(f"{design['path']}:{number + 1}: net {current} listed twice")
            found[current] = [number + 1]
        found[current].append(stripped)
        if stripped.endswith(";"):
            current = None
    if current is not None:
        raise Unreadable(f"{design['path']}: net {current} does not end in its section")
    if len(found) != declared:
        raise Unreadable(f"{design['path']}: {name} declares {declared} nets and lists {len(found)}")
    return found


def def_vias(design):
    vias = {}
    if "VIAS" not in design["sections"]:
        return vias
    start, end = design["sections"]["VIAS"]
    text = " ".join(design["lines"][start + 1:end])
    for item in text.split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        if "LAYERS" in words:
            position = words.index("LAYERS")
            layers = words[position + 1:position + 4]
        for position, word in enumerate(words):
            if word in ("RECT", "POLYGON") and position + 1 < len(words):
                layers.append(words[position + 1])
        vias[words[1]] = sorted(set(layers))
    return vias


def components(design):
    start, end = design["sections"]["COMPONENTS"]
    found = {}
    text = " ".join(design["lines"][start + 1:end])
    for item in text.split(";"):
        words = item.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{design['path']}: cannot read component '{item.strip()[:60]}'")
        found[words[1]] = (words[2], " ".join(words[3:]))
    return found


def header_pins(entry):
    found = []
    for text in entry[1:]:
        if text.startswith("+") or text.startswith("NEW"):
            break
        head = text.split("+", 1)[0]
        found.extend(PIN.findall(head))
    return sorted(found)


def net_options(entry):
    """Return the net's options outside its wiring, such as USE and NONDEFAULTRULE."""
    tokens = tokenize(entry)
    options = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in NET_OPTIONS:
            options.append((tokens[index + 1], tokens[index + 2] if index + 2 < len(tokens) else ""))
        index += 1
    return sorted(options)


def marked_clock(entry):
    return any(CLOCK_USE.search(text) for text in entry[1:])


def tokenize(entry):
    text = " ".join(entry[1:])
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


# Routing: each net's wires, vias and patches as a multiset of shapes

def shapes(entry, via_metals, path, special):
    """Return a Counter of (layer, shape) for the wiring of one net entry."""
    tokens = tokenize(entry)
    where = f"{path}:{entry[0]}"
    found = collections.Counter()
    index = 0

    # Skip the name and connections
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        index += 1

    def point(at, last):
        if tokens[at] != "(":
            raise Unreadable(f"{where}: expected a point, read '{tokens[at]}'")
        close = tokens.index(")", at)
        values = tokens[at + 1:close]
        if len(values) not in (2, 3):
            raise Unreadable(f"{where}: cannot read point {' '.join(values)}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = values[2] if len(values) == 3 else ""
        return (x, y, extension), close + 1

    def path_shapes(at):
        layer = tokens[at]
        at += 1
        width = ""
        context = []
        if special and at < len(tokens) and re.fullmatch(r"-?\d+", tokens[at]):
            width = tokens[at]
            at += 1
        last = None
        mask = ""
        while at < len(tokens) and tokens[at] not in (";", "NEW"):
            token = tokens[at]
            if token == "+":
                if at + 1 < len(tokens) and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    context.append((tokens[at + 1], tokens[at + 2]))
                    at += 3
                    continue
                return at
            if token == "TAPER":
                context.append((token, ""))
                at += 1
                continue
            elif token in ("TAPERRULE", "STYLE"):
                context.append((token, tokens[at + 1]))
                at += 2
                continue
            elif token == "MASK":
                mask = tokens[at + 1]
                at += 2
                continue
            elif token == "(":
                current, at = point(at, last or (0, 0))
                if last is not None:
                    ends = sorted([current, last])
                    found[(layer, ("wire", width, tuple(context), mask, *ends[0], *ends[1]))] += 1
                last = current
                mask = ""
                continue
            elif token == "RECT":
                box, at = tokens[at + 2:at + 6], at + 7
                if last is None or len(box) != 4:
                    raise Unreadable(f"{where}: cannot read RECT")
                x, y = last[0], last[1]
                dx1, dy1, dx2, dy2 = (int(value) for value in box)
                found[(layer, ("rect", mask, x + dx1, y + dy1, x + dx2, y + dy2))] += 1
                mask = ""
                continue
            elif token == "VIRTUAL":
                last, at = point(at + 1, last or (0, 0))
                continue
            else:
                if last is None:
                    raise Unreadable(f"{where}: via {token} without a point")
                if token not in via_metals:
                    raise Unreadable(f"{where}: unknown via {token}")
                orient = ""
                if at + 1 < len(tokens) and tokens[at + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = tokens[at + 1]
                    at += 1
                array = ""
                if at + 1 < len(tokens) and tokens[at + 1] == "DO":
                    if tokens[at + 3] != "BY" or tokens[at + 5] != "STEP":
                        raise Unreadable(f"{where}: cannot read the array of via {token}")
                    array = " ".join(tokens[at + 2:at + 8])
                    at += 7
                cut, metals = via_metals[token]
                found[(cut, ("via", token, orient, array, mask, last[0], last[1], tuple(context)))] += 1
                others = [metal for metal in metals if metal != layer]
                if len(others) == 1:
                    layer = others[0]
                mask = ""
            at += 1
        return at

    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token != "+":
            raise Unreadable(f"{where}: cannot read '{token}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        if keyword in WIRING:
            index += 2
            while True:
                index = path_shapes(index)
                if index < len(tokens) and tokens[index] == "NEW":
                    index += 1
                    continue
                break
        elif keyword in NET_OPTIONS:
            index += 3
        elif special and keyword in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            close = index + 3
            values = []
            while tokens[close] not in ("+", ";"):
                if tokens[close] not in ("(", ")"):
                    values.append(tokens[close])
                close += 1
            found[(layer, (keyword.lower(), *values))] += 1
            index = close
        else:
            raise Unreadable(f"{where}: unknown option '+ {keyword}'")
    return found


def via_table(layer_type, lef_vias, designs):
    """Return, for each via, its cut layer and its metal layers."""
    table = {}
    merged = dict(lef_vias)
    for design in designs:
        merged.update(design["vias"])
    for name, layers in merged.items():
        cuts = [layer for layer in layers if layer_type.get(layer) == "CUT"]
        metals = [layer for layer in layers if layer_type.get(layer) == "ROUTING"]
        if len(cuts) != 1:
            raise Unreadable(f"via {name} has cut layers {cuts}")
        table[name] = (cuts[0], metals)
    return table


# Clock nets
# A clock net is one that either DEF marks USE CLOCK, the net of a clock port, or one reached
# from those through the inputs of buffers, inverters and clock gates (BUF*, INV*, ICG*).

def clock_nets(design, outputs, clock_ports):
    nets = design["nets"]
    pins_of = {name: header_pins(entry) for name, entry in nets.items()}
    readers = collections.defaultdict(list)
    net_of = {}
    for name, pins in pins_of.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = name
            readers[name].append((instance, pin))
    found = set()
    queue = []
    for name, entry in nets.items():
        if marked_clock(entry) or any(
                instance == "PIN" and pin in clock_ports for instance, pin in pins_of[name]):
            found.add(name)
            queue.append(name)
    while queue:
        name = queue.pop()
        for instance, pin in readers[name]:
            if instance == "PIN" or instance not in design["components"]:
                continue
            master = design["components"][instance][0]
            if not TREE_CELL.match(master) or pin in outputs.get(master, ()):
                continue
            for output in outputs.get(master, ()):
                following = net_of.get((instance, output))
                if following and following not in found:
                    found.add(following)
                    queue.append(following)
    return found, pins_of


# GDS masks
# A DEF counts a via on its cut layer, so the metal around a new cut on a cell pin is judged
# here, on the merged geometry of each mask.

def layer_names(path):
    names = {}
    if path is None:
        return names
    with open(path) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise Unreadable(f"{path} has no layer map")
    return names


def compare_gds(old_path, new_path, names, threads):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Unreadable("the klayout module is missing, so the masks cannot be compared")
    layouts = []
    for path in (old_path, new_path):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        if layout.top_cell() is None:
            raise Unreadable(f"{path} has no top cell")
        layouts.append(layout)
    old, new = layouts
    if abs(old.dbu - new.dbu) > 1e-12:
        raise Unreadable("the GDS files have different database units")
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    # XOR every layer in tiles on several threads
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.tile_size(20, 20)
    processor.dbu = old.dbu
    results = {}
    for number, pair in enumerate(sorted(pairs)):
        inputs = []
        for side, layout in (("old", old), ("new", new)):
            index = layout.find_layer(*pair)
            if index is None:
                index = layout.layer(*pair)
            processor.input(f"{side}{number}", layout.top_cell().begin_shapes_rec(index))
        results[pair] = kdb.Region()
        processor.output(f"xor{number}", results[pair])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
    processor.execute("mask comparison")
    changed = {}
    for pair, region in sorted(results.items()):
        region.merge()
        name = names.get(pair, f"{pair[0]}/{pair[1]}")
        if not region.is_empty():
            changed[name] = (region.count(), region.area() * old.dbu * old.dbu)
    return sorted(pairs), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="DEF before the change")
    parser.add_argument("--new", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--clock-ports", nargs="*", default=["tm_clk", "fab_clk"])
    parser.add_argument("--held", nargs="*", default=[], help="layers on which nothing may change")
    parser.add_argument("--gds", nargs=2, metavar=("OLD", "NEW"), help="GDS files to compare by XOR")
    parser.add_argument("--lyt", help="KLayout technology file with the GDS layer map")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", help="file for the full lists")
    args = parser.parse_args()
    failures = []
    lines = []

    try:
        layer_type, lef_vias, outputs = read_lef(args.lef)
        log(f"reading {args.old}")
        old = read_def(args.old)
        log(f"reading {args.new}")
        new = read_def(args.new)
        vias = via_table(layer_type, lef_vias, (old, new))
        log(f"{len(old['nets'])} and {len(new['nets'])} nets, {len(vias)} vias known")

        # Cells
        if old["components"] != new["components"]:
            differing = sorted(set(old["components"].items()) ^ set(new["components"].items()))
            failures.append(f"{len(differing)} cell entries differ, first {differing[0][0]}")
        else:
            log(f"cells: all {len(old['components'])} the same, in the same places")

        # Clock nets
        old_clocks, old_pins = clock_nets(old, outputs, set(args.clock_ports))
        new_clocks, new_pins = clock_nets(new, outputs, set(args.clock_ports))
        clocks = old_clocks | new_clocks
        marked = sum(1 for name in clocks if marked_clock(old["nets"].get(name) or new["nets"][name]))
        log(f"clock nets: {len(clocks)} ({marked} marked USE CLOCK, {len(clocks) - marked} found from the "
            f"clock ports or through the tree only)")
        if old_clocks != new_clocks:
            failures.append(f"the clock nets differ: {sorted(old_clocks ^ new_clocks)[:5]}")

        # Nets whose text differs, then whose shapes differ
        rerouted = []
        per_layer = collections.defaultdict(lambda: [0, 0])
        clock_failures = 0
        reordered = 0
        for kind, key in (("net", "nets"), ("special net", "special")):
            names = sorted(set(old[key]) | set(new[key]))
            for name in names:
                before = old[key].get(name)
                after = new[key].get(name)
                if before is not None and after is not None and before[1:] == after[1:]:
                    continue
                special = key == "special"
                old_shapes = shapes(before, vias, args.old, special) if before else collections.Counter()
                new_shapes = shapes(after, vias, args.new, special) if after else collections.Counter()
                connections_differ = (header_pins(before) if before else None) != (
                    header_pins(after) if after else None)
                if key == "nets" and name in clocks:
                    if old_shapes != new_shapes or connections_differ or before is None or after is None or \
                            net_options(before) != net_options(after):
                        clock_failures += 1
                        lines.append(f"clock net {name}: connections or routed shapes differ")
                if old_shapes == new_shapes:
                    if not connections_differ:
                        reordered += 1
                    continue
                status = "added" if before is None else "removed" if after is None else "rerouted"
                rerouted.append(f"{kind} {name} {status}")
                for item in (old_shapes - new_shapes).elements():
                    per_layer[item[0]][1] += 1
                for item in (new_shapes - old_shapes).elements():
                    per_layer[item[0]][0] += 1
        if clock_failures:
            failures.append(f"{clock_failures} clock nets differ in their connections or routed shapes")
        else:
            log(f"clock nets: all {len(clocks)} have the same connections and routed shapes")

        # Connections
        moved_pins = 0
        old_net_of = {pin: name for name, pins in old_pins.items() for pin in pins}
        new_net_of = {pin: name for name, pins in new_pins.items() for pin in pins}
        for pin in sorted(set(old_net_of) | set(new_net_of)):
            if old_net_of.get(pin) != new_net_of.get(pin):
                moved_pins += 1
                lines.append(f"pin {pin[0]}/{pin[1]}: {old_net_of.get(pin, '-')} -> {new_net_of.get(pin, '-')}")
        log(f"connections: {moved_pins} pins on another net or on none")

        kinds = collections.Counter(item.split()[-1] for item in rerouted)
        log(f"nets rerouted: {len(rerouted)} ({kinds['rerouted']} with new wiring, {kinds['added']} added, "
            f"{kinds['removed']} removed; {reordered} more differ in text only)")
        for item in rerouted[:20]:
            log(f"  {item}")
        if len(rerouted) > 20:
            log(f"  ... {len(rerouted) - 20} more in the report")
        lines.extend(rerouted)

        # Layers
        order = [name for name in layer_type if layer_type[name] in ("ROUTING", "CUT")]
        for layer in order + sorted(set(per_layer) - set(order)):
            added, removed = per_layer.get(layer, (0, 0))
            if added or removed:
                log(f"layer {layer}: {added} shapes added, {removed} removed")
            elif layer in per_layer or layer in args.held:
                log(f"layer {layer}: unchanged")
        changed_layers = sorted(layer for layer, (added, removed) in per_layer.items() if added or removed)
        log(f"layers with a changed shape: {' '.join(changed_layers) if changed_layers else 'none'}")
        for layer in args.held:
            if layer in changed_layers:
                failures.append(f"held layer {layer} has changed shapes")

        # Masks
        if args.gds:
            names = layer_names(args.lyt)
            log(f"comparing the masks of {args.gds[0]} and {args.gds[1]} on {args.threads} threads")
            pairs, changed_masks = compare_gds(args.gds[0], args.gds[1], names, args.threads)
            for name, (count, area) in changed_masks.items():
                log(f"mask {name}: changed, {count} polygons of XOR, {area:.4f} um2")
            log(f"masks: {len(pairs)} layers compared, changed: "
                f"{' '.join(changed_masks) if changed_masks else 'none'}")
            for layer in args.held:
                if layer not in names.values():
                    failures.append(f"held layer {layer} is not in the GDS layer map")
                elif layer in changed_masks:
                    failures.append(f"held mask {layer} changed")
    except Unreadable as error:
        failures.append(f"cannot compare: {error}")
    except (OSError, ValueError, IndexError) as error:
        failures.append(f"cannot compare: {type(error).__name__}: {error}")

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    main()
