#!/usr/bin/env python3
# Hold buffer count of a placed or routed DEF

import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
MACROS = ("fakeram", "fakeregfile")


def read_def(path):
    """Return {instance: master} and {net: [(instance, pin)]} from a DEF."""
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section == "COMPONENTS" and word == "-":
                fields = line.split()
                components[fields[1]] = fields[2]
            elif section == "NETS":
                if word == "-":
                    net = line.split()[1]
                    nets[net] = []
                if net is not None:
                    nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
    return components, nets


def sink_kind(buffer, components, nets, output_net):
    """Follow a chain of hold buffers to the pin that it pads, and name its kind."""
    seen = set()
    current = buffer
    for _ in range(32):
        seen.add(current)
        loads = [(owner, pin) for owner, pin in nets.get(output_net.get(current), []) if (owner, pin) != (current, "Y")]
        following = [owner for owner, pin in loads if HOLD_NAME.match(owner) and owner not in seen]
        others = [(owner, pin) for owner, pin in loads if not HOLD_NAME.match(owner)]
        if others:
            owner, pin = others[0]
            master = components.get(owner, "")
            if master.startswith(MACROS):
                return "macro input"
            if pin in ("SI", "SE"):
                return f"scan {pin}"
            if master.startswith(("SDF", "DFF", "ICG")):
                return f"register {pin}"
            return "other"
        if not following:
            return "unloaded"
        current = following[0]
    return "other"


def main(arguments):
    if len(arguments) != 1:
        print("usage: count_hold_buffers.py DEF")
        return 2
    path = arguments[0]
    print(f"count_hold_buffers: reading {path}")
    try:
        components, nets = read_def(path)
    except OSError as error:
        print(f"count_hold_buffers: FAIL: {error}")
        return 2
    if not components or not nets:
        print(f"count_hold_buffers: FAIL: {path} has no components or no nets")
        return 2

    output_net = {}
    for net, members in nets.items():
        for owner, pin in members:
            if pin == "Y" and HOLD_NAME.match(owner):
                output_net[owner] = net
    buffers = [name for name in components if HOLD_NAME.match(name)]
    kinds = {}
    for buffer in buffers:
        kind = sink_kind(buffer, components, nets, output_net)
        kinds[kind] = kinds.get(kind, 0) + 1

    detail = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"count_hold_buffers: {len(buffers)} hold buffers of {len(components)} instances ({detail or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
