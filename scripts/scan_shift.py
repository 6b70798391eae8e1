#!/usr/bin/env python3
# Scan chain trace and shift check

import argparse
import glob
import json
import os
import re
import subprocess
import sys

CHAINS = 16
TM_CHAINS = 14
MARKER = [1, 1, 1, 1, 0]
CHAIN_BITS = 4
REPEAT = [0, 0, 1, 1]
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
# Cells that pass a scan bit on unchanged or inverted: buffers, hold delay cells, inverters
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^INV")
# Gates that a scan-mux correction puts on a scan input, with their functions: in shift the
# scan enable or a tie holds their other inputs, so they pass the scan bit on
GATE_FUNCTIONS = {
    "AND2": lambda v: v["A"] & v["B"],
    "OR2": lambda v: v["A"] | v["B"],
    "NAND2": lambda v: 1 - (v["A"] & v["B"]),
    "NOR2": lambda v: 1 - (v["A"] | v["B"]),
    "AO22": lambda v: (v["A1"] & v["A2"]) | (v["B1"] & v["B2"]),
    "AOI22": lambda v: 1 - ((v["A1"] & v["A2"]) | (v["B1"] & v["B2"])),
    "AO32": lambda v: (v["A1"] & v["A2"] & v["A3"]) | (v["B1"] & v["B2"]),
}
GATE_KIND = re.compile(r"^(AND2|OR2|NAND2|NOR2|AO22|AOI22|AO32)x")


def fail(text):
    print(f"scan_shift: FAIL: {text}")
    sys.exit(1)


def read_netlist(path):
    """Return the cell instances of a flat Verilog netlist as (master, name, pins)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    statement = re.compile(r"(?:\\\S+|[^;])+;", re.S)
    for match in statement.finditer(text):
        words = match.group(0).strip()
        cell = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;$", words, re.S)
        if not cell or cell.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", cell.group(3)):
            pins[pin] = net.strip()
        instances.append((cell.group(1), cell.group(2), pins))
    if not instances:
        fail(f"no cell instances in {path}")
    return instances


def trace(path):
    """Follow every chain from scan_in[i] to scan_out[i] through buffers, inverters and flops."""
    instances = read_netlist(path)
    loads = {}
    for kind, name, pins in instances:
        for pin, net in pins.items():
            if pin != "Y" and pin != "QN":
                loads.setdefault(net, []).append((kind, name, pin, pins))

    # Values that shift holds: the scan enable at 1 through buffers and inverters, ties at 0
    held = {"scan_en": 1}
    for kind, name, pins in instances:
        if kind.startswith("TIELO") and "L" in pins:
            held[pins["L"]] = 0
        if kind.startswith("TIEHI") and "H" in pins:
            held[pins["H"]] = 1
    stack = ["scan_en"]
    while stack:
        net = stack.pop()
        for kind, name, pin, pins in loads.get(net, []):
            if pin == "A" and "Y" in pins and (PASS_CELL.match(kind) or INVERT_CELL.match(kind)) and pins["Y"] not in held:
                held[pins["Y"]] = held[net] ^ bool(INVERT_CELL.match(kind))
                stack.append(pins["Y"])

    # Whether a correction gate passes a scan bit in shift, and whether it inverts it
    def passes(kind, pin, pins):
        function = GATE_FUNCTIONS[GATE_KIND.match(kind).group(1)]
        values = {}
        entering = [other for other, net in pins.items() if net == pins[pin] and other != "Y"]
        for other, net in pins.items():
            if other == "Y" or other in entering:
                continue
            if net not in held:
                return None
            values[other] = held[net]
        outputs = []
        for bit in (0, 1):
            values.update({other: bit for other in entering})
            outputs.append(function(values))
        if outputs == [0, 1]:
            return False
        if outputs == [1, 0]:
            return True
        return None
    flops = [name for kind, name, pins in instances if FLOP.match(kind)]
    plain = [name for kind, name, pins in instances if FLOP.match(kind) and not SCAN_FLOP.match(kind)]
    gates = [name for kind, name, pins in instances if CLOCK_GATE.match(kind)]

    # Walk from a net to the scan inputs and the scan output that it reaches
    def reach(net, inverted, seen):
        found = []
        if net == f"scan_out[{index}]":
            found.append(("port", net, inverted))
        for kind, name, pin, pins in loads.get(net, []):
            if pin == "SI" and SCAN_FLOP.match(kind):
                found.append(("flop", name, inverted, pins))
            elif pin == "A" and (PASS_CELL.match(kind) or INVERT_CELL.match(kind)) and "Y" in pins:
                if name in seen:
                    continue
                seen.add(name)
                found += reach(pins["Y"], inverted ^ bool(INVERT_CELL.match(kind)), seen)
            elif GATE_KIND.match(kind) and "Y" in pins and name not in seen:
                inverting = passes(kind, pin, pins)
                if inverting is not None:
                    seen.add(name)
                    found += reach(pins["Y"], inverted ^ inverting, seen)
        return found

    chains = []
    on_chain = {}
    for index in range(CHAINS):
        chain = {"index": index, "clock": "tm_clk" if index < TM_CHAINS else "fab_clk", "flops": [],
                 "inversions": 0, "problem": None}
        net = f"scan_in[{index}]"
        inverted = False
        while True:
            found = reach(net, inverted, set())
            if len(found) != 1:
                names = ", ".join(item[1] for item in found[:4]) or "nothing"
                chain["problem"] = f"after {len(chain['flops'])} flops, {net} reaches {names}"
                break
            step = found[0]
            if step[0] == "port":
                chain["inversions"] = int(step[2]) + len(chain["flops"])
                break
            name, inverted, pins = step[1], step[2], step[3]
            if name in on_chain:
                chain["problem"] = f"{name} is on chains {on_chain[name]} and {index}"
                break
            on_chain[name] = index
            chain["flops"].append(name)
            net = pins["QN"]
            inverted = False
        chains.append(chain)

    return {"netlist": path, "flop_count": len(flops), "plain_flops": plain, "chains": chains,
            "clock_gates": len(gates)}


def command_models(arguments):
    """Write cell models from the Liberty functions, then the clock gates and empty physical cells."""
    libraries = []
    for flavour in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{arguments.kit}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} library in {arguments.kit}/lib/NLDM")
            libraries.append(found[0])
    liberty_models = os.path.join(arguments.out, "cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {liberty_models}"
    try:
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    except OSError as error:
        fail(f"yosys could not start: {error}")
    if run.returncode != 0:
        fail(f"yosys could not write the cell models: {(run.stderr or run.stdout).strip()[-400:]}")

    known = set(re.findall(r"^module\s+(\S+?)\s*\(", open(liberty_models).read(), re.M))
    for path in arguments.macro_models:
        known |= set(re.findall(r"^module\s+(\S+?)\s*[(#]", open(path).read(), re.M))
    instances = read_netlist(arguments.netlist)
    used = {}
    for kind, name, pins in instances:
        used.setdefault(kind, set()).update(pins)
    added = []
    with open(os.path.join(arguments.out, "extra_cells.v"), "w") as handle:
        handle.write("// Clock gate and physical cell models, written by scripts/scan_shift.py\n\n")
        for kind in sorted(set(used) - known):
            if CLOCK_GATE.match(kind):
                # Latch the enable while the clock is low and pass the clock while it is latched
                handle.write(f"module {kind} (input CLK, input ENA, input SE, output GCLK);\n"
                             "  reg enable_latched;\n"
                             "  always @(CLK or ENA or SE) if (!CLK) enable_latched <= ENA | SE;\n"
                             "  assign GCLK = CLK & enable_latched;\n"
                             "endmodule\n\n")
            elif not used[kind]:
                handle.write(f"module {kind}; endmodule\n\n")
            else:
                fail(f"no model for {kind} (pins {', '.join(sorted(used[kind]))})")
            added.append(kind)
    print(f"scan_shift: {len(libraries)} libraries, {len(used)} cell types in {arguments.netlist}, "
          f"{len(added)} models added ({', '.join(added) or 'none'})")


def pattern(chain, length):
    """Return the bits that the bench shifts into a chain: marker, chain number, 0011 repeated."""
    bits = list(MARKER) + [(chain >> place) & 1 for place in reversed(range(CHAIN_BITS))]
    while len(bits) < length:
        bits += REPEAT
    return bits[:length]


def command_trace(arguments):
    result = trace(arguments.netlist)
    longest = {"tm_clk": 0, "fab_clk": 0}
    for chain in result["chains"]:
        longest[chain["clock"]] = max(longest[chain["clock"]], len(chain["flops"]))
    for chain in result["chains"]:
        if chain["problem"]:
            print(f"scan_shift: chain {chain['index']:2d} not traced: {chain['problem']}")
    result["longest"] = longest
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)

    # Plusargs for the bench: the pattern outlasts the longest chain of the domain
    cycles = {clock: 2 * length + len(MARKER) + CHAIN_BITS + 8 for clock, length in longest.items()}
    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+tm_cycles={cycles['tm_clk']} +fab_cycles={cycles['fab_clk']}\n")
    print(f"scan_shift: traced {sum(len(c['flops']) for c in result['chains'])} of {result['flop_count']} flops "
          f"in {arguments.netlist}, {result['clock_gates']} clock gates")


def read_stream(path):
    """Return the scan_out bits that the bench printed, by domain and cycle."""
    streams = {"tm": {}, "fab": {}}
    finished = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"^SHIFT (tm|fab) (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            streams[match.group(1)][int(match.group(2))] = match.group(3).lower()
        elif line.strip() == "SHIFT DONE":
            finished = True
    if not finished:
        fail(f"the simulation log {path} has no SHIFT DONE line")
    return streams


def command_check(arguments):
    result = json.load(open(arguments.chains))
    streams = read_stream(arguments.log)
    failures = 0
    rows = []
    total = 0
    for chain in result["chains"]:
        index = chain["index"]
        domain = "tm" if chain["clock"] == "tm_clk" else "fab"
        stream = streams[domain]
        if not stream:
            fail(f"no {domain} cycles in {arguments.log}")
        cycles = max(stream) + 1
        width = TM_CHAINS if domain == "tm" else CHAINS - TM_CHAINS
        bit = index if domain == "tm" else index - TM_CHAINS

        # The bench prints the highest chain first
        observed = []
        for cycle in range(cycles):
            word = stream.get(cycle)
            if word is None or len(word) != width:
                fail(f"{domain} cycle {cycle} missing or malformed in {arguments.log}")
            observed.append(word[width - 1 - bit])

        # Measure the delay from the first known bit and match the whole pattern
        measured = next((cycle for cycle, value in enumerate(observed) if value in "01"), None)
        length = len(chain["flops"])
        bits = pattern(index, cycles)
        shifted = None
        if measured is None:
            shifted = "scan_out never known"
        else:
            invert = 1 if observed[measured] != str(bits[0]) else 0
            wrong = [cycle for cycle in range(measured, cycles)
                     if observed[cycle] != str(bits[cycle - measured] ^ invert)]
            if wrong:
                shifted = f"pattern broken at cycle {wrong[0]} ({len(wrong)} of {cycles - measured} bits wrong)"
            elif measured != length:
                shifted = f"pattern after {measured} cycles, chain has {length} flops"
            elif cycles - measured < length + len(MARKER) + CHAIN_BITS:
                shifted = "pattern did not flush the whole chain"
            elif invert != chain["inversions"] % 2:
                shifted = f"polarity {'inverted' if invert else 'true'}, netlist gives {chain['inversions']} inversions"
        problem = "; ".join(text for text in (chain["problem"] and "trace: " + chain["problem"],
                                                shifted and "shift: " + shifted) if text)
        total += length
        rows.append((index, chain["clock"], length, measured, chain["inversions"] % 2, problem))
        if problem:
            failures += 1

    print("scan_shift: chain  clock    flops  shift  inverts  result")
    for index, clock, length, measured, inverts, problem in rows:
        shown = "-" if measured is None else measured
        print(f"scan_shift: {index:5d}  {clock:7s} {length:5d}  {shown!s:>5}  {'yes' if inverts else 'no':>7}  "
              f"{'FAIL: ' + problem if problem else 'ok'}")
    print(f"scan_shift: {total} flops on chains, {result['flop_count']} flops in the netlist")
    if result["plain_flops"]:
        print(f"scan_shift: FAIL: {len(result['plain_flops'])} flops without scan, "
              f"such as {result['plain_flops'][0]}")
        failures += 1
    if total != result["flop_count"]:
        print(f"scan_shift: FAIL: chains hold {total} flops, the netlist {result['flop_count']}")
        failures += 1
    if failures:
        print(f"scan_shift: FAIL: {failures} problem(s)")
        sys.exit(1)
    print(f"scan_shift: PASS: {CHAINS} chains shift the pattern through all {total} flops")


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift check")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--plusargs", required=True)
    modelling = commands.add_parser("models")
    modelling.add_argument("netlist")
    modelling.add_argument("--kit", required=True)
    modelling.add_argument("--macro-models", nargs="*", default=[])
    modelling.add_argument("--out", required=True, help="folder for cells.v and extra_cells.v")
    checking = commands.add_parser("check")
    checking.add_argument("--chains", required=True)
    checking.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        command_trace(arguments)
    elif arguments.command == "models":
        command_models(arguments)
    else:
        command_check(arguments)


if __name__ == "__main__":
    main()
