#!/usr/bin/env python3
# Functional ECO patch from two syntheses

import argparse
import collections
import fnmatch
import gzip
import hashlib
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)|^fake")
PATTERNS = 4096
DRIVE = re.compile(r"x\d+(p\d+)?_ASAP7_75t_[A-Z]+$")


def function(cell):
    """Cell name without drive strength and threshold voltage"""
    return DRIVE.sub("", cell)


def say(text):
    print("eco_diff: " + text, flush=True)


def fail(text):
    print("eco_diff: " + text, file=sys.stderr, flush=True)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, index = text[1:].partition(" ")
        return name + index.strip()
    return text.replace(" ", "")


def read_liberty(paths):
    """Output pins of every cell, buses by name, and each output's function"""
    outputs = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return outputs, functions


def compile_function(text):
    """Liberty function as a Python expression over pin words"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|]|[01]", text)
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
        elif token == "0":
            words.append("0")
        elif token == "1":
            words.append("ALL")
        else:
            words.append("v[%r]" % token)
    return compile("(" + " ".join(words) + ") & ALL", text, "eval")


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), buses split into bits, MSB first as written"""
    instances = {}
    ports = {"input": set(), "output": set()}
    with open(path) as netlist:
        text = netlist.read()
    header = text.index(");")
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in match.group(5).split(","):
            name = net_name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    ports[match.group(1)].add("%s[%d]" % (name, bit))
            else:
                ports[match.group(1)].add(name)
    for match in INSTANCE.finditer(text, header + 2):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in PIN.finditer(body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{} ").split(",")]
                for position, bit in enumerate(bits):
                    pins["%s[%d]" % (pin.group(1), len(bits) - 1 - position)] = bit
            elif value:
                pins[pin.group(1)] = net_name(value)
        instances[name] = (cell, pins)
    if not instances:
        fail("%s: no instances read" % path)
    return instances, ports


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                fail("%s: no Liberty view gives the pins of %s (%s)" % (path, cell, name))
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in outputs[cell] or base in outputs[cell]:
                    if net in self.driver:
                        fail("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        self.keys = {}
        self.words = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def inputs(self, name):
        cell, pins = self.instances[name]
        return sorted((p, n) for p, n in pins.items() if self.driver.get(n) != (name, p))

    def leaf(self, net):
        """Leaf of a net, or None where a gate drives it"""
        if re.fullmatch(r"\d+'b[01]", net):
            return "const:" + net[-1]
        if net not in self.driver:
            return ("port:" if net in self.ports["input"] else "open:") + net
        name, pin = self.driver[net]
        if self.sequential(name):
            return "leaf:%s/%s" % (name, pin)
        return None

    def evaluate(self, nets, functions, stimulus, words=None):
        """Structural key and simulated word of each net, from the leaves up"""
        words = self.words if words is None else words
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in words:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.keys[net] = leaf
                words[net] = stimulus(leaf)
                stack.pop()
                continue
            name, pin = self.driver[net]
            cell = self.instances[name][0]
            inputs = self.inputs(name)
            missing = [n for _, n in inputs if n not in words]
            if missing:
                stack.extend(missing)
                continue
            digest = hashlib.sha1(function(cell).encode())
            for p, n in inputs:
                digest.update(("|%s=%s" % (p, self.keys[n])).encode())
            values = {p: words[n] for p, n in inputs}
            for output, output_net in self.instances[name][1].items():
                if self.driver.get(output_net) != (name, output):
                    continue
                if (cell, output) not in functions:
                    fail("%s: no function for %s/%s" % (self.path, cell, output))
                self.keys[output_net] = "gate:%s/%s" % (digest.hexdigest()[:20], output)
                words[output_net] = eval(functions[(cell, output)], {"ALL": stimulus.all, "v": values})
            stack.pop()


class Stimulus:
    """Words at the leaves, the same in both netlists for one seed

    Each register bus is, pattern by pattern, random (half the patterns), all ones, all
    zeros, all ones over k random low bits, all ones but one bit, or all zeros but one bit,
    so that rare conditions such as a counter at its top, and each bit of a wide test, occur.
    """

    def __init__(self, seed, patterns=PATTERNS):
        self.seed = seed
        self.patterns = patterns
        self.all = (1 << patterns) - 1
        self.buses = {}
        self.values = {}

    def random(self, text):
        return random.Random(int(hashlib.sha1((self.seed + text).encode()).hexdigest()[:16], 16))

    def bus(self, name):
        if name not in self.buses:
            generator = self.random(name)
            ones = zeros = 0
            low = collections.defaultdict(int)
            clear = collections.defaultdict(int)
            single = collections.defaultdict(int)
            for index in range(self.patterns):
                mode = generator.randrange(16)
                bit = 1 << index
                if mode in (8, 9):
                    ones |= bit
                elif mode == 10:
                    zeros |= bit
                elif mode in (11, 12):
                    low[generator.randrange(33)] |= bit
                elif mode in (13, 14):
                    clear[generator.randrange(36)] |= bit
                elif mode == 15:
                    single[generator.randrange(36)] |= bit
            low_all = 0
            for mask in low.values():
                low_all |= mask
            clear_all = 0
            for mask in clear.values():
                clear_all |= mask
            single_all = 0
            for mask in single.values():
                single_all |= mask
            self.buses[name] = (ones, zeros, low, low_all, clear, clear_all, single, single_all)
        return self.buses[name]

    def __call__(self, leaf):
        if leaf in self.values:
            return self.values[leaf]
        if leaf.startswith("const:"):
            return self.all if leaf.endswith("1") else 0
        name = leaf.split(":", 1)[1]
        bus = re.sub(r"\[\d+\](\$\w+)?(/\w+(\[\d+\])?)?$", "", name)
        bit = re.search(r"\[(\d+)\](\$\w+)?(/\w+(\[\d+\])?)?$", name)
        bit = int(bit.group(1)) if bit else 0
        ones, zeros, low, low_all, clear, clear_all, single, single_all = self.bus(bus)
        low_random = 0
        for width, mask in low.items():
            if width > bit:
                low_random |= mask
        forced_one = ones | (low_all & ~low_random) | (clear_all & ~clear.get(bit, 0)) | single.get(bit, 0)
        forced = ones | zeros | low_all | clear_all | single_all
        value = (self.random(leaf).getrandbits(self.patterns) & (~forced | low_random)) | forced_one
        value &= self.all
        if leaf.endswith("/QN"):
            value = ~value & self.all
        self.values[leaf] = value
        return value


def def_components(path):
    names = set()
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    if not names:
        fail("%s: no components" % path)
    return names


def cone(netlist, net, limit=400):
    """Nets in the fan-in of a net, nearest first, up to a limit"""
    seen = [net]
    index = 0
    while index < len(seen) and len(seen) < limit:
        current = seen[index]
        index += 1
        if netlist.leaf(current) is not None:
            continue
        gate = netlist.driver[current][0]
        for _, input_net in netlist.inputs(gate):
            if input_net not in seen:
                seen.append(input_net)
    return seen


def correct(old, new, old_net, new_net, favourites, placed, cost, depth):
    """The shallowest, then cheapest, single gate that turns the old next state into the new"""
    if old_net not in old.driver or old.leaf(old_net) is not None:
        return None
    was = old.words[old_net]
    want = new.words[new_net]
    nets = [n for n in favourites if n in new.words] + cone(new, new_net)[1:]
    nets = [n for n in dict.fromkeys(nets) if new.leaf(n) is None or not new.leaf(n).startswith("open:")]
    nets.sort(key=lambda n: (depth(n), cost(n)))
    cheap = list(dict.fromkeys([n for n in favourites if n in new.words] + nets[:100]))
    choices = []
    if was & ~want == 0:
        need = want & ~was
        for net in nets:
            word = new.words[net]
            if word & ~want == 0 and need & ~word == 0:
                choices.append(((depth(net), cost(net)), "OR2x2_ASAP7_75t_L", {"A": "old:" + old_net, "B": net}))
                break
        covering = [n for n in cheap + nets if need & ~new.words[n] == 0]
        covering = list(dict.fromkeys(covering))[:80]
        for first in covering:
            for second in covering:
                word = new.words[first] & new.words[second]
                if first != second and word & ~want == 0 and need & ~word == 0:
                    choices.append(((max(depth(first), depth(second)), cost(first) + cost(second)), "AO21x1_ASAP7_75t_L",
                                    {"A1": first, "A2": second, "B": "old:" + old_net}))
    elif want & ~was == 0:
        need = was & ~want
        for net in nets:
            word = new.words[net]
            if want & ~word == 0 and need & word == 0:
                choices.append(((depth(net), cost(net)), "AND2x2_ASAP7_75t_L", {"A": "old:" + old_net, "B": net}))
                break
        clear = [n for n in cheap + nets if need & new.words[n] == 0]
        clear = list(dict.fromkeys(clear))[:80]
        for first in clear:
            for second in clear:
                word = new.words[first] | new.words[second]
                if first != second and want & ~word == 0 and need & word == 0:
                    choices.append(((max(depth(first), depth(second)), cost(first) + cost(second)), "OA21x2_ASAP7_75t_L",
                                    {"A1": first, "A2": second, "B": "old:" + old_net}))
    if not choices:
        return None
    choices.sort(key=lambda choice: choice[0])
    return choices[0][1], choices[0][2]


def left_dead(old, changed, reads):
    """Old gates that lose every reader once the changed pins are rewired"""
    readers = {net: set(r) for net, r in old.readers.items()}
    sweep = []
    for name, pin in changed:
        net = old.instances[name][1].get(pin)
        if net is not None:
            readers[net].discard((name, pin))
            sweep.append(net)
    for net, reader in reads:
        readers.setdefault(net, set()).add(reader)
    dead = set()
    while sweep:
        net = sweep.pop()
        if readers.get(net) or net in old.ports["output"] or net not in old.driver:
            continue
        gate, _ = old.driver[net]
        if old.sequential(gate) or gate in dead:
            continue
        cell, pins = old.instances[gate]
        if any(readers.get(n) for p, n in pins.items() if old.driver.get(n) == (gate, p)):
            continue
        dead.add(gate)
        for pin, input_net in old.inputs(gate):
            readers[input_net].discard((gate, pin))
            sweep.append(input_net)
    return dead


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="layout", required=True, help="start database's DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers whose next state the change may alter")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout drives and the RTL ties, such as scan outputs")
    parser.add_argument("--patterns", type=int, default=PATTERNS,
                        help="words that choose the patch; the check takes %d others" % PATTERNS)
    parser.add_argument("--new-registers", nargs="*", default=[],
                        help="patterns of registers that only the new netlist has, to be made from spare flops")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="patterns of start-netlist cells outside the function, such as spare cells")
    parser.add_argument("--override", nargs="*", default=[],
                        help="patterns of scan registers whose one-gate correction is made through their scan "
                             "enable and scan input, leaving the data path as it is")
    parser.add_argument("--correct", action="store_true",
                        help="correct the old next state by one gate where that serves")
    parser.add_argument("--patch", required=True, help="patch file for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--unread", help="file for the old gates whose outputs lose every reader")
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty)
    say("reading %s and %s" % (args.old, args.new))
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    placed = def_components(args.layout)

    # Pair sequential cells and ports by name
    def matches_any(name, patterns):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    old_sequential = {n for n in old.instances if old.sequential(n) and not matches_any(n, args.ignore)}
    new_sequential = {n for n in new.instances if new.sequential(n)}
    added_registers = {n for n in new_sequential - old_sequential if matches_any(n, args.new_registers)}
    if added_registers:
        say("%d registers only in the new netlist, as allowed: %s" % (
            len(added_registers), " ".join(sorted(added_registers)[:4])))
    if old_sequential != new_sequential - added_registers:
        fail("registers differ: %d only in the old netlist, %d only in the new, such as %s" % (
            len(old_sequential - new_sequential), len(new_sequential - old_sequential),
            sorted(old_sequential ^ new_sequential)[:3]))
    if old.ports != new.ports:
        fail("ports differ")
    for name in sorted(new_sequential - added_registers):
        missing = [pin for pin in new.instances[name][1] if pin not in old.instances[name][1]]
        if missing:
            fail("register %s lacks pins %s in the start netlist" % (name, missing))
        if name not in placed:
            fail("register %s is not in the start database" % name)

    # Simulate both netlists on the same words at the leaves
    stimulus = Stimulus("select:", args.patterns)

    # Walk the registers in name order, since the walk orders equal nets and so chooses among them
    sinks = [n for name in sorted(new_sequential) for _, n in new.inputs(name)] + sorted(new.ports["output"])
    new.evaluate(sinks, functions, stimulus)
    old.evaluate([n for name in sorted(old_sequential) for _, n in old.inputs(name)] + sorted(old.ports["output"]),
                 functions, stimulus)

    # Register pins and output ports whose function changed
    changed = []
    # A new register keeps the clock of the spare flop that it takes, so only its data pin counts
    for name in sorted(new_sequential):
        if name in added_registers:
            changed.extend((name, pin) for pin, net in new.inputs(name) if pin == "D")
            continue
        old_pins = old.instances[name][1]
        for pin, net in new.inputs(name):
            if pin not in old_pins or old.words[old_pins[pin]] != new.words[net]:
                changed.append((name, pin))
    for port in sorted(new.ports["output"]):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if new.words[port] != old.words[port]:
            fail("output port %s changed function" % port)
    registers = sorted({name for name, _ in changed})
    unexpected = [r for r in registers if not any(fnmatch.fnmatchcase(r, p) for p in args.registers)]
    if unexpected:
        fail("%d registers changed beyond %s, such as %s" % (len(unexpected), " ".join(args.registers), unexpected[:5]))
    say("%d register pins on %d registers changed function" % (len(changed), len(registers)))

    # Old nets by structure and by simulated word, where the start database still has their driver
    # A word is trusted only if it is neither nearly always 0 nor nearly always 1.
    # Nets of the old next-state logic come first, so that its gates serve again where they
    # can, and fewer of them, with the nets around them, are removed.
    old_cone = left_dead(old, [(n, p) for n, p in changed if n not in added_registers], [])
    by_key = {}
    by_word = {}
    ordered = sorted(old.keys, key=lambda n: n not in old.driver or old.driver[n][0] not in old_cone)
    for net in ordered:
        key = old.keys[net]
        if key.startswith("open:"):
            continue
        if key.startswith("gate:") and old.driver[net][0] not in placed:
            continue
        by_key.setdefault(key, net)
        ones = bin(old.words[net]).count("1")
        if stimulus.patterns // 64 <= ones <= stimulus.patterns - stimulus.patterns // 64:
            by_word.setdefault(old.words[net], []).append(net)

    # A net of equal words is taken only if it also reads the same leaves, since two
    # functions of other inputs can agree on every word where one of them is rare.
    supports = {}
    matches = {}

    def support(netlist, net):
        key = (id(netlist), net)
        if key not in supports:
            leaves = set()
            seen = {net}
            stack = [net]
            while stack and len(leaves) <= 4000:
                current = stack.pop()
                leaf = netlist.leaf(current)
                if leaf is not None:
                    leaves.add(leaf)
                    continue
                for _, input_net in netlist.inputs(netlist.driver[current][0]):
                    if input_net not in seen:
                        seen.add(input_net)
                        stack.append(input_net)
            supports[key] = frozenset(leaves) if not stack else None
        return supports[key]

    def same_function(net):
        if net not in matches:
            matches[net] = None
            wanted = support(new, net)
            for candidate in by_word.get(new.words[net], []):
                if wanted is not None and support(old, candidate) == wanted:
                    matches[net] = candidate
                    break
        return matches[net]

    def existing(net):
        key = old.keys[net]
        if key.startswith("const:"):
            return "c:" + key[-1]
        if key.startswith("port:"):
            return "p:" + key[5:]
        if key.startswith("leaf:"):
            return "t:" + key[5:]
        return "t:%s/%s" % old.driver[net]

    # Walk the changed cones of the new netlist down to nets that the database already has
    added = {}
    reference = {}
    reused = collections.Counter()

    # Nets take a name of their own, since a netlist reader refuses a cell and a net of one name
    def new_net(net):
        return "n:%snet_%s" % (args.prefix, re.sub(r"[^\w]", "_", net).strip("_"))

    # Correct the old next state where one gate can: new = old | s, old | (a & b), old & s or
    # old & (a | b), with s, a and b taken from the new netlist's cone of that pin. The old
    # next-state logic then stays, and only the correction and its inputs' cones are added.
    # The old next state is the net on the register's pin in the database (d:REGISTER/PIN),
    # which may come through buffers that the layout added.
    # The shallowest inputs are taken first, since the correction lengthens the old path.
    corrections = {}
    costs = {}

    def cost(net):
        """New gates that a net of the new netlist needs, counted along its cone"""
        if net in costs:
            return costs[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in costs:
                stack.pop()
                continue
            key = new.keys[current]
            if key in by_key or not key.startswith("gate:") or same_function(current) is not None:
                costs[current] = 0
                stack.pop()
                continue
            inputs = [n for _, n in new.inputs(new.driver[current][0])]
            missing = [n for n in inputs if n not in costs]
            if missing:
                stack.extend(missing)
                continue
            costs[current] = 1 + sum(costs[n] for n in inputs)
            stack.pop()
        return costs[net]

    depths = {}

    def depth(net):
        """Gate levels of a net of the new netlist above its leaves"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            if new.leaf(current) is not None:
                depths[current] = 0
                stack.pop()
                continue
            inputs = [n for _, n in new.inputs(new.driver[current][0])]
            missing = [n for n in inputs if n not in depths]
            if missing:
                stack.extend(missing)
                continue
            depths[current] = 1 + max([depths[n] for n in inputs] or [0])
            stack.pop()
        return depths[net]

    if args.correct:
        favourites = []
        for name, pin in changed:
            if name in added_registers:
                continue
            old_net = old.instances[name][1][pin]
            new_net_name = new.instances[name][1][pin]
            found = correct(old, new, old_net, new_net_name, favourites, placed, cost, depth)
            if found is None:
                continue
            cell, terms = found
            favourites[:0] = [n for n in terms.values() if not n.startswith("old:")]
            del favourites[12:]
            gate = "fix_%s_%s" % (name, pin)
            output = "fix:%s/%s" % (name, pin)
            reference["old:" + old_net] = "d:%s/%s" % (name, pin)
            terms = {p: n for p, n in terms.items()}
            terms["Y"] = output
            added[gate] = (cell, terms)
            reference[output] = new_net(gate)
            corrections[(name, pin)] = output
        say("%d of %d changed pins corrected by one gate on the old next state" % (len(corrections), len(changed)))

    # Make a correction of a scan register through its scan mux instead, where a late data path
    # leaves no room for a gate: the correction's condition joins the scan enable, and the scan
    # input gives the corrected value while the scan enable is low. In shift the register works
    # as before, and in function it takes the value K whenever the condition holds.
    overrides = {}

    def condition_for(name, pin):
        """Gate and value of a condition that alone turns the old next state into the new"""
        was = old.words[old.instances[name][1][pin]]
        want = new.words[new.instances[name][1][pin]]
        differ = was ^ want
        nets = [n for gate in added for p, n in added[gate][1].items()
                if p != "Y" and not n.startswith(("old:", "ovr:")) and n in new.words]
        nets += cone(new, new.instances[name][1][pin], 300)[1:]
        nets = [n for n in dict.fromkeys(nets) if new.leaf(n) is None or not new.leaf(n).startswith("open:")]
        every = stimulus.all
        for value in (0, 1):
            allowed = want if value else ~want & every
            for first in nets:
                a = new.words[first]
                if differ & ~a == 0 and a & ~allowed == 0:
                    return value, None, {"A": first}
                if differ & a == 0 and ~a & every & ~allowed == 0:
                    return value, "INVx1_ASAP7_75t_L", {"A": first}
            for first in nets[:120]:
                for second in nets[:120]:
                    a, b = new.words[first], new.words[second]
                    for cell, word in (("AND2x2_ASAP7_75t_L", a & b), ("NOR2x1_ASAP7_75t_L", ~(a | b) & every)):
                        if first < second and differ & ~word == 0 and word & ~allowed == 0:
                            return value, cell, {"A": first, "B": second}
        return None

    for name, pin in changed:
        if pin == "D" and name not in added_registers and (name, pin) not in corrections \
                and matches_any(name, args.override):
            found = condition_for(name, pin)
            if found is None:
                fail("no condition of one gate makes register %s's change through its scan mux" % name)
            value, cell, terms = found
            gate = "fix_%s_%s" % (name, pin)
            output = "fix:%s/%s" % (name, pin)
            if cell is None:
                terms = {"A": "old:" + old.instances[name][1][pin], "B": terms["A"]}
                cell = "OR2x2_ASAP7_75t_L" if value else "AND2x2_ASAP7_75t_L"
                if not value:
                    fail("register %s: a condition that clears needs its complement" % name)
            else:
                # The condition gate goes in as the correction's own gate, read back below
                added["ovr_condition_%s" % name] = (cell, dict(terms, Y="ovr:%s/condition" % name))
                reference["ovr:%s/condition" % name] = new_net("ovr_condition_%s" % name)
                cell = "OR2x2_ASAP7_75t_L" if value else "AND2x2_ASAP7_75t_L"
                terms = {"A": "old:" + old.instances[name][1][pin], "B": "ovr:%s/condition" % name}
                if not value:
                    fail("register %s: a condition that clears needs its complement" % name)
            terms["Y"] = output
            added[gate] = (cell, terms)
            reference[output] = new_net(gate)
            corrections[(name, pin)] = output

    for (name, pin), output in list(corrections.items()):
        if pin != "D" or not matches_any(name, args.override):
            continue
        gate = "fix_%s_%s" % (name, pin)
        cell, terms = added.pop(gate)
        del reference[output]
        del corrections[(name, pin)]
        inputs = {p: n for p, n in terms.items() if p != "Y" and not n.startswith("old:")}
        condition = "ovr:%s/condition" % name
        if cell.startswith("OR2"):
            value = 1
            condition = [n for p, n in terms.items() if p != "Y" and not n.startswith("old:")][0]
        elif cell.startswith("AO21"):
            value = 1
            added["ovr_condition_%s" % name] = ("AND2x2_ASAP7_75t_L", {"A": inputs["A1"], "B": inputs["A2"], "Y": condition})
        elif cell.startswith("AND2"):
            value = 0
            added["ovr_condition_%s" % name] = ("INVx1_ASAP7_75t_L", {"A": inputs["B"] if "B" in inputs else inputs["A"],
                                                                     "Y": condition})
        elif cell.startswith("OA21"):
            value = 0
            added["ovr_condition_%s" % name] = ("NOR2x1_ASAP7_75t_L", {"A": inputs["A1"], "B": inputs["A2"], "Y": condition})
        else:
            fail("correction %s of %s has no scan form" % (cell, name))
        if condition.startswith("ovr:"):
            reference[condition] = new_net("ovr_condition_%s" % name)
        pins = old.instances[name][1]
        if "SE" not in pins or "SI" not in pins:
            fail("register %s has no scan pins for an override" % name)
        enable, scan_in = "old:" + pins["SE"], "old:" + pins["SI"]
        reference[enable] = "d:%s/SE" % name
        reference[scan_in] = "d:%s/SI" % name
        added["ovr_enable_%s" % name] = ("OR2x2_ASAP7_75t_L", {"A": enable, "B": condition, "Y": "ovr:%s/SE" % name})
        reference["ovr:%s/SE" % name] = new_net("ovr_enable_%s" % name)
        if value:
            added["ovr_shift_%s" % name] = ("INVx1_ASAP7_75t_L", {"A": enable, "Y": "ovr:%s/shift" % name})
            reference["ovr:%s/shift" % name] = new_net("ovr_shift_%s" % name)
            added["ovr_input_%s" % name] = ("OR2x2_ASAP7_75t_L", {"A": scan_in, "B": "ovr:%s/shift" % name,
                                                                  "Y": "ovr:%s/SI" % name})
        else:
            added["ovr_input_%s" % name] = ("AND2x2_ASAP7_75t_L", {"A": scan_in, "B": enable, "Y": "ovr:%s/SI" % name})
        reference["ovr:%s/SI" % name] = new_net("ovr_input_%s" % name)
        overrides[name] = value
    if overrides:
        say("%d corrections made through the scan mux: %s" % (len(overrides), " ".join(sorted(overrides))))

    stack = [new.instances[name][1][pin] for name, pin in changed
             if (name, pin) not in corrections and name not in overrides]
    for gate, (cell, terms) in list(added.items()):
        stack.extend(n for p, n in terms.items() if p != "Y" and not n.startswith(("old:", "ovr:")))
    while stack:
        net = stack.pop()
        if net in reference:
            continue
        key = new.keys[net]
        if key.startswith("open:"):
            fail("net %s of the new netlist has no driver" % net)
        if key in by_key:
            reference[net] = existing(by_key[key])
            reused["structure"] += 1
            continue
        if not key.startswith("const:") and same_function(net) is not None:
            reference[net] = existing(same_function(net))
            reused["function"] += 1
            continue
        if key.startswith("leaf:") and key[5:].split("/")[0] in added_registers:
            reference[net] = "t:" + key[5:]
            continue
        if not key.startswith("gate:"):
            fail("leaf %s has no counterpart in the start netlist" % key)
        gate = new.driver[net][0]
        reference[net] = new_net(net)
        if gate not in added:
            added[gate] = new.instances[gate]
            for _, input_net in new.inputs(gate):
                stack.append(input_net)

    # Buffer each net that many corrections read, such as a counter's all-ones test or the
    # reset, as a small tree: leaves of up to 24 readers in register order, so that a leaf
    # serves neighbouring bits, under levels of up to 12 buffers. A net of the database keeps
    # one new reader, so that its own readers keep their timing.
    readers = collections.defaultdict(list)
    for gate, (cell, terms) in sorted(added.items()):
        if gate.startswith("fix_"):
            for pin, net in sorted(terms.items()):
                if pin != "Y" and not reference[net].startswith("d:"):
                    readers[net].append((gate, pin))
    trees = 0
    for net, pins in sorted(readers.items()):
        if len(pins) < 4 and not (reference[net].startswith("t:") and len(pins) > 1):
            continue
        label = re.sub(r"[^\w]", "_", net).strip("_")
        level = []
        for index in range(0, len(pins), 24):
            output = "buffered:%s:%d" % (net, len(level))
            gate = "buf_%s_%d" % (label, len(level))
            added[gate] = ["BUFx4_ASAP7_75t_L", output]
            reference[output] = new_net(gate)
            for fix, pin in pins[index:index + 24]:
                cell, terms = added[fix]
                added[fix] = (cell, dict(terms, **{pin: output}))
            level.append(gate)
        depth = 0
        while len(level) > (1 if reference[net].startswith("t:") else 4):
            depth += 1
            upper = []
            for index in range(0, len(level), 12):
                output = "buffered:%s:%d:%d" % (net, depth, len(upper))
                gate = "buf_%s_%d_%d" % (label, depth, len(upper))
                added[gate] = ["BUFx12f_ASAP7_75t_L", output]
                reference[output] = new_net(gate)
                for child in level[index:index + 12]:
                    added[child][1:] = [output, added[child][1]]
                upper.append(gate)
            level = upper
        for top in level:
            added[top][1:] = [net, added[top][1]]
        trees += 1
    for gate, value in list(added.items()):
        if isinstance(value, list):
            cell, source, output = value
            added[gate] = (cell, {"A": source, "Y": output})
    say("%d shared correction inputs buffered" % trees)

    # Check the patch on other words
    # The choices above rest on one set of words, so the patched next state of every changed
    # pin is simulated again on words of another seed and must equal the new netlist's. The
    # equivalence checks then prove the routed netlist.
    check = Stimulus("check:")
    new_words = {}
    old_words = {}
    new.evaluate([new.instances[name][1][pin] for name, pin in changed], functions, check, new_words)
    drivers = {}
    for gate, (cell, terms) in added.items():
        for pin, net in terms.items():
            if pin in outputs[cell] or pin.split("[")[0] in outputs[cell]:
                drivers[reference.get(net) or new_net(net)] = (gate, pin)

    def patched(target):
        stack = [target]
        while stack:
            current = stack[-1]
            if current in patched_words:
                stack.pop()
                continue
            kind, name = current[0], current[2:]
            if kind == "c":
                patched_words[current] = check.all if name == "1" else 0
            elif kind == "t" and name.rpartition("/")[0] in added_registers:
                patched_words[current] = check("leaf:" + name)
            elif kind in "td":
                instance, _, pin = name.rpartition("/")
                net = old.instances[instance][1][pin]
                old.evaluate([net], functions, check, old_words)
                patched_words[current] = old_words[net]
            elif kind == "p":
                old.evaluate([name], functions, check, old_words)
                patched_words[current] = old_words[name]
            else:
                gate, output = drivers[current]
                cell, terms = added[gate]
                inputs = {p: reference.get(n) or new_net(n) for p, n in terms.items() if (p, n) and p != output
                          and not (p in outputs[cell] or p.split("[")[0] in outputs[cell])}
                missing = [r for r in inputs.values() if r not in patched_words]
                if missing:
                    stack.extend(missing)
                    continue
                values = {p: patched_words[r] for p, r in inputs.items()}
                patched_words[current] = eval(functions[(cell, output)], {"ALL": check.all, "v": values})
            stack.pop()
        return patched_words[target]

    patched_words = {}
    wrong = []
    for name, pin in changed:
        if name in overrides:
            # The scan flop takes SI when SE is high: the same as before in shift, the new
            # netlist's next state in function
            enable = patched(reference["ovr:%s/SE" % name])
            scan_in = patched(reference["ovr:%s/SI" % name])
            was_enable = patched("d:%s/SE" % name)
            was_in = patched("d:%s/SI" % name)
            data = patched("d:%s/D" % name)
            got = (enable & scan_in) | (~enable & data & check.all)
            want = (was_enable & was_in) | (~was_enable & new_words[new.instances[name][1][pin]] & check.all)
            if got != want:
                wrong.append(name)
            continue
        target = reference[corrections.get((name, pin), new.instances[name][1][pin])]
        if patched(target) != new_words[new.instances[name][1][pin]]:
            wrong.append(name)
    if wrong:
        fail("the patch gives another next state than the new netlist at %d registers on words of another "
             "seed, such as %s" % (len(wrong), wrong[:5]))
    say("the patched next state of all %d changed pins equals the new netlist's on words of another seed"
        % len(changed))

    # Old gates left without readers once the changed pins are rewired
    reads = []
    for gate, (cell, pins) in added.items():
        for pin, net in pins.items():
            target = reference.get(net, "")
            if target.startswith("t:"):
                name, _, driver_pin = target[2:].rpartition("/")
                if name not in added_registers:
                    reads.append((old.instances[name][1][driver_pin], (args.prefix + gate, pin)))
            elif target.startswith("d:"):
                reads.append((net[4:], (args.prefix + gate, pin)))
    for name, pin in changed:
        if name in overrides:
            continue
        target = reference[corrections.get((name, pin), new.instances[name][1][pin])]
        if target.startswith("t:"):
            driver, _, driver_pin = target[2:].rpartition("/")
            if driver not in added_registers:
                reads.append((old.instances[driver][1][driver_pin], (name, pin)))
    rewired = [(n, p) for n, p in changed if n not in added_registers and n not in overrides]
    rewired += [(n, p) for n in sorted(overrides) for p in ("SE", "SI")]
    dead = left_dead(old, rewired, reads)

    # Write the patch: new cells with their pins, then the rewired register pins
    with open(args.patch, "w") as patch:
        patch.write("# Generated by flow/eco_diff.py from %s and %s\n" % (args.old, args.new))
        for gate in sorted(added):
            cell, pins = added[gate]
            terms = []
            for pin, net in sorted(pins.items()):
                terms.append("{%s %s}" % (pin, reference.get(net) or new_net(net)))
            name = args.prefix + re.sub(r"[^\w]", "_", gate).strip("_")
            patch.write("cell {%s} %s {%s}\n" % (name, cell, " ".join(terms)))
        for name in sorted(added_registers):
            cell, pins = new.instances[name]
            patch.write("register {%s} %s {%s}\n" % (name, cell, pins.get("CLK", "")))
        for name, pin in changed:
            if name in overrides:
                for scan_pin in ("SE", "SI"):
                    patch.write("connect {%s} %s {%s}\n" % (name, scan_pin, reference["ovr:%s/%s" % (name, scan_pin)]))
                continue
            net = corrections.get((name, pin), new.instances[name][1][pin])
            patch.write("connect {%s} %s {%s}\n" % (name, pin, reference[net]))

    # Old gates whose outputs the rewired pins leave without any reader, for a change that
    # keeps every cell in place and disconnects them instead
    if args.unread:
        with open(args.unread, "w") as unread:
            unread.write("# Generated by flow/eco_diff.py: outputs of old gates left without readers\n")
            for gate in sorted(dead):
                cell, pins = old.instances[gate]
                for pin, net in sorted(pins.items()):
                    if old.driver.get(net) == (gate, pin) and not any(r[0] in dead for r in old.readers[net]):
                        unread.write("%s %s %s\n" % (gate, pin, cell))

    with open(args.report, "w") as report:
        report.write("# Generated by flow/eco_diff.py\n")
        report.write("register pins changed: %d on %d registers\n" % (len(changed), len(registers)))
        groups = collections.Counter(re.sub(r"\[\d+\](\$\w+)?$", "", r) for r in registers)
        for group, count in sorted(groups.items()):
            report.write("  %s: %d\n" % (group, count))
        report.write("nets taken from the start netlist: %d by structure, %d by function\n" % (
            reused["structure"], reused["function"]))
        report.write("synthesis gates added: %d\n" % len(added))
        report.write("synthesis gates left without readers: %d\n" % len(dead))
        cells = collections.Counter(function(cell) for cell, _ in added.values())
        report.write("added by cell: %s\n" % ", ".join("%s %d" % item for item in sorted(cells.items())))
    say("%d gates to add, %d synthesis gates left without readers" % (len(added), len(dead)))


if __name__ == "__main__":
    main()
