#!/usr/bin/env python3
# Hold buffer count of a placed or routed DEF

import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
MACROS = ("fakeram", "fakeregfile")
REPEATERS = ("BUF", "INV", "HB")
PROPERTY = re.compile(r"(?:^|\s)\+\s")
KINDS = ("scan input", "port input", "macro input", "other")


class DefError(Exception):
    pass


def read_def(path):
    """Return {instance: master}, {net: [(instance, pin)]} and the input ports of a DEF."""
    components = {}
    nets = {}
    inputs = set()
    declared = {}
    ended = set()
    section = None
    net = None
    port = None
    connections = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            word = words[0] if words else ""
            if word in ("COMPONENTS", "NETS", "PINS") and len(words) >= 2:
                section = word
                declared[word] = int(words[1])
                continue
            if word == "END":
                if section and len(words) >= 2 and words[1] == section:
                    ended.add(section)
                section = None
                continue
            if section == "COMPONENTS" and word == "-":
                components[words[1]] = words[2]
            elif section == "PINS":
                if word == "-":
                    port = words[1]
                if "+ DIRECTION INPUT" in line:
                    inputs.add(port)
            elif section == "NETS":
                if word == "-":
                    net = words[1]
                    nets[net] = []
                    connections = True

                # Read pins up to the first property, since routed wires hold points in parentheses too
                if net is not None and connections:
                    pins = PROPERTY.split(line, 1)
                    nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins[0]))
                    connections = len(pins) == 1

    # A cut or hand-edited file must not pass as a smaller count
    for name, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in ended:
            raise DefError(f"no END {name}, the file is cut short or has no such section")
        if declared[name] != found:
            raise DefError(f"{name} declares {declared[name]} entries and holds {found}")
    return components, nets, inputs


def padded_pin(buffer, components, nets, output_net):
    """Follow a string of hold buffers downstream to the pin that it pads.

    A repeater that is the string's only load, and drives one pin itself, is passed through,
    because placement repair buffers long scan and port wires before hold repair runs.
    """
    seen = set()
    current = buffer
    for _ in range(64):
        seen.add(current)
        loads = [(owner, pin) for owner, pin in nets.get(output_net.get(current), []) if (owner, pin) != (current, "Y")]
        following = [owner for owner, pin in loads if HOLD_NAME.match(owner) and owner not in seen]
        others = [(owner, pin) for owner, pin in loads if not HOLD_NAME.match(owner)]
        if others:
            owner, pin = others[0]
            onward = [(item, item_pin) for item, item_pin in nets.get(output_net.get(owner), []) if item != owner]
            repeater = components.get(owner, "").startswith(REPEATERS) and pin == "A"
            if repeater and len(loads) == 1 and len(onward) == 1 and owner not in seen:
                current = owner
                continue
            return others[0]
        if not following:
            return None
        current = following[0]
    return None


def from_input_port(buffer, components, nets, input_net, inputs):
    """Whether the string that holds this buffer starts at an input port, through repeaters."""
    current = buffer
    seen = set()
    for _ in range(64):
        seen.add(current)
        net = input_net.get(current)
        if net is None:
            return False
        members = nets.get(net, [])
        if any(owner == "PIN" and pin in inputs for owner, pin in members):
            return True
        drivers = [owner for owner, pin in members
                   if pin == "Y" and owner not in seen and components.get(owner, "").startswith(REPEATERS)]
        if not drivers:
            return False
        current = drivers[0]
    return False


def kind_of(buffer, components, nets, output_net, input_net, inputs):
    target = padded_pin(buffer, components, nets, output_net)
    if target is None:
        return "unloaded"
    owner, pin = target
    master = components.get(owner, "")
    if pin == "SI" and master.startswith("SDF"):
        return "scan input"
    if master.startswith(MACROS):
        return "macro input"
    if from_input_port(buffer, components, nets, input_net, inputs):
        return "port input"
    return "other"


def main(arguments):
    if len(arguments) != 1:
        print("usage: count_hold_buffers.py DEF")
        return 2
    path = arguments[0]
    print(f"count_hold_buffers: reading {path}")
    try:
        components, nets, inputs = read_def(path)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"count_hold_buffers: FAIL: {path}: {error}")
        return 2
    if not components or not nets:
        print(f"count_hold_buffers: FAIL: {path} has no components or no nets")
        return 2

    # Index the repeaters' pins
    output_net = {}
    input_net = {}
    for net, members in nets.items():
        for owner, pin in members:
            if pin == "Y":
                output_net[owner] = net
            elif pin == "A":
                input_net[owner] = net

    # Name each buffer by the pin at the end of its string and the port at its start
    buffers = [name for name in components if HOLD_NAME.match(name)]
    kinds = dict.fromkeys(KINDS, 0)
    for buffer in buffers:
        kind = kind_of(buffer, components, nets, output_net, input_net, inputs)
        kinds[kind] = kinds.get(kind, 0) + 1

    detail = ", ".join(f"{kind} {count}" for kind, count in kinds.items())
    print(f"count_hold_buffers: {len(buffers)} hold buffers of {len(components)} instances ({detail})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
