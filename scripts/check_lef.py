#!/usr/bin/env python3
# Abstract against the layout

import argparse
import re
import sys

TOLERANCE = 0.001


def fail(message):
    print(f"check_lef: FAIL: {message}")
    return 1


def tech_layers(path):
    layers = {}
    name = None
    for line in open(path):
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"^\s+TYPE\s+(\w+)\s*;", line)
        if match and name and name not in layers:
            layers[name] = match.group(1)
    return {name: kind for name, kind in layers.items() if kind in ("ROUTING", "CUT")}


def read_def(path):
    text = open(path).read()
    micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / micron for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not section:
        sys.exit(fail(f"{path} has no BLOCKAGES section"))
    layers = {}
    placement = []
    for kind, x0, y0, x1, y1 in re.findall(
            r"- (LAYER \S+|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        box = [int(value) / micron for value in (x0, y0, x1, y1)]
        if kind == "PLACEMENT":
            placement.append(box)
        else:
            layers.setdefault(kind.split()[1], []).append(box)
    return die, layers, placement


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = [float(value) for value in words[-4:]]
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin:
                pin["shapes"].append((layer, box))
            else:
                sys.exit(fail(f"shape outside a pin or OBS: {line.strip()}"))
        elif words[0] in ("POLYGON", "PATH"):
            sys.exit(fail(f"unread shape: {line.strip()}"))
    return size, pins, obstructions


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def overlaps(first, second):
    return (first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE
            and first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE)


def edge_of(box, die, notch):
    x0, y0, x1, y1 = box
    if abs(x0 - die[0]) < TOLERANCE and y0 >= die[1] and y1 <= die[3]:
        return "west"
    if abs(y0 - die[1]) < TOLERANCE and x0 >= die[0] and x1 <= die[2]:
        return "south"
    if abs(x1 - notch[0]) < TOLERANCE and y0 >= notch[1] and y1 <= die[3]:
        return "notch west"
    if abs(y1 - notch[1]) < TOLERANCE and x0 >= notch[0] and x1 <= die[2]:
        return "notch south"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    layers = tech_layers(args.tech)
    die, layout_blockages, placement = read_def(args.layout)
    size, pins, obstructions = read_lef(args.lef)
    failures = 0
    print(f"check_lef: {args.lef}: {len(pins)} pins, obstructions on {len(obstructions)} layers")

    # Find the notch: the placement blockage in the box's north-east corner
    notch = [box for box in placement if abs(box[2] - die[2]) < TOLERANCE and abs(box[3] - die[3]) < TOLERANCE]
    if len(notch) != 1:
        return fail(f"{len(notch)} placement blockages reach the north-east corner, 1 expected")
    notch = notch[0]
    print(f"check_lef: notch from ({notch[0]:.3f}, {notch[1]:.3f}) to the corner")

    # Compare the size with the die
    if size is None or abs(size[0] - die[2] + die[0]) > TOLERANCE or abs(size[1] - die[3] + die[1]) > TOLERANCE:
        failures += fail(f"SIZE {size} is not the die {die}")

    # Check the notch on every routing and cut layer
    # The layout's obstruction may stand back from the notch's inner edges by up to 0.1 um.
    for layer, kind in layers.items():
        blocked = layout_blockages.get(layer, [])
        in_notch = [box for box in blocked if box[0] <= notch[0] + 0.1 and box[1] <= notch[1] + 0.1
                    and box[2] >= die[2] - TOLERANCE and box[3] >= die[3] - TOLERANCE]
        if not in_notch:
            failures += fail(f"the layout does not block the notch on {kind.lower()} layer {layer}")
            continue
        for box in in_notch:
            if not any(covers(outer, box) for outer in obstructions.get(layer, [])):
                failures += fail(f"the notch is open on {kind.lower()} layer {layer}")

    # Check every layout obstruction in the abstract
    for layer, boxes in layout_blockages.items():
        for box in boxes:
            if not any(covers(outer, box) for outer in obstructions.get(layer, [])):
                failures += fail(f"the layout's obstruction {box} on {layer} is missing")

    # Check the signal pins on their edges
    edges = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            failures += fail(f"pin {name} has {len(pin['shapes'])} shapes, 1 expected")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die, notch)
        if edge is None:
            failures += fail(f"pin {name} at {box} on {layer} lies on no edge")
            continue
        edges[edge] = edges.get(edge, 0) + 1
    print("check_lef: signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))

    # Check the supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            failures += fail(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            failures += fail(f"pin {name} has USE {pin['use']}, {use} expected")
        other = sorted({layer for layer, _ in pin["shapes"] if layer != args.supply_layer})
        if not pin["shapes"] or other:
            failures += fail(f"pin {name} has {len(pin['shapes'])} shapes, on {other or 'no layer'} besides {args.supply_layer}")
        for layer, box in pin["shapes"]:
            if covers(notch, box) and box[1] > notch[1] + TOLERANCE:
                failures += fail(f"pin {name} has a strap inside the notch at {box}")
        print(f"check_lef: {name}: {len(pin['shapes'])} straps on {args.supply_layer}")

        # Keep the layers above the straps open over them, so that the chip can feed them
        above = list(layers)[list(layers).index(args.supply_layer) + 1:]
        for layer in above:
            for _, box in pin["shapes"]:
                if any(overlaps(outer, box) for outer in obstructions.get(layer, [])):
                    failures += fail(f"{layer} is blocked over the {name} strap at {box}")
                    break

    if failures:
        print(f"check_lef: {failures} faults")
        return 1
    print("check_lef: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
