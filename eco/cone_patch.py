#!/usr/bin/env python3
"""Functional patch of a placed netlist from the netlist of its changed RTL.

Every net of both netlists is simulated on the same random words, with registers
matched by name, so that a net of the patched netlist can be taken from the
placed one wherever a net there computes the same. New registers are held at
their reset value for a second set of signatures: a changed net whose function
then equals a placed net marks the point where the change enters, and that
placed net's loads are moved onto a copy of the changed gate. What still
differs at a register, clock gate, macro or port is copied cone by cone.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

WORDS = 8
WORD = 1024
WIDTH = WORDS * WORD
ALL = (1 << WIDTH) - 1

FLOP = re.compile(r"^(SDFH|DFFHQN)")
SCAN_PINS = {"SE", "SI"}
TIES = {"TIEHIx1_ASAP7_75t_R": ALL, "TIELOx1_ASAP7_75t_R": 0}


def fail(message):
    print(f"cone patch: {message}", file=sys.stderr)
    sys.exit(1)


# liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                head = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                opened = line.count("{")
                if head:
                    kind, name = head.groups()
                    stack.append(kind)
                    opened -= 1
                    if kind == "cell":
                        cell = cells.setdefault(name, {"inputs": set(), "outputs": {}})
                    elif kind in ("pin", "bus") and len(stack) == 3 and cell is not None:
                        pin = name
                stack += ["group"] * opened
                if cell is not None and pin is not None and len(stack) == 3:
                    direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if direction:
                        if direction.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                        else:
                            cell["inputs"].add(pin)
                    function = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                    if function:
                        cell["outputs"][pin] = function.group(1)
                for _ in range(line.count("}")):
                    kind = stack.pop()
                    if kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    if kind == "cell":
                        cell = None
    for cell in cells.values():
        for out, function in cell["outputs"].items():
            if function is not None:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                cell["outputs"][out] = compile(expression, out, "eval")
    return cells


# structural verilog, as yosys and openroad write it
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][01])|(\d+)|([(){}.,;=:\[\]])|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, name, constant, number, punct, other = match.groups()
        if escaped is not None:
            # OpenDB keeps the brackets of an escaped name escaped
            yield ("id", escaped.replace("[", "\\[").replace("]", "\\]"))
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        elif punct is not None:
            yield ("p", punct)
        else:
            yield ("p", other)


class Netlist:
    def __init__(self, path, library):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        with open(path) as stream:
            self.parse(list(tokens(stream.read())))
        self.library = library
        self.resolve()

    def parse(self, items):
        position = 0
        count = len(items)

        def statement():
            nonlocal position
            start = position
            while items[position] != ("p", ";"):
                position += 1
            position += 1
            return items[start:position - 1]

        while position < count:
            kind, value = items[position]
            if value == "module":
                statement()
            elif value == "endmodule":
                position += 1
            elif value in ("input", "output", "wire", "inout"):
                body = statement()
                width = None
                names = []
                index = 1
                if len(body) > 1 and body[1] == ("p", "["):
                    high, low = int(body[2][1]), int(body[4][1])
                    width = (high, low)
                    index = 6
                for item in body[index:]:
                    if item[0] == "id":
                        names.append(item[1])
                bits = []
                for name in names:
                    if width:
                        high, low = width
                        step = 1 if low <= high else -1
                        bits += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                    else:
                        bits.append(name)
                if value == "input":
                    self.inputs += bits
                elif value == "output":
                    self.outputs += bits
            elif value == "assign":
                body = statement()
                self.alias[body[1][1]] = body[3][1]
            else:
                body = statement()
                master, name = body[0][1], body[1][1]
                connections = {}
                index = 2
                while index < len(body):
                    if body[index] == ("p", "."):
                        pin = body[index + 1][1]
                        index += 3
                        nets = []
                        depth = 0
                        while True:
                            item = body[index]
                            if item == ("p", "("):
                                depth += 1
                            elif item == ("p", ")"):
                                if depth == 0:
                                    break
                                depth -= 1
                            elif item[0] in ("id", "const"):
                                nets.append(item[1])
                            index += 1
                        if len(nets) == 1:
                            connections[pin] = nets[0]
                        elif nets:
                            for bit, net in enumerate(reversed(nets)):
                                connections[f"{pin}[{bit}]"] = net
                    index += 1
                self.cells[name] = (master, connections)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def resolve(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            cell = self.library.get(master)
            if cell is None:
                if connections:
                    fail(f"no liberty cell {master} for {name}")
                continue
            for pin, net in list(connections.items()):
                net = self.net(net)
                connections[pin] = net
                base = pin.split("[")[0]
                if pin in cell["outputs"] or base in cell["outputs"]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def flops(self):
        return {name for name, (master, _) in self.cells.items() if FLOP.match(master)}


def word(name, seed):
    """Random word of a source, the same in both netlists, in segments of different density."""
    generator = random.Random(f"{seed}:{name}")
    value = 0
    for segment in range(WORDS):
        draws = [generator.getrandbits(WORD) for _ in range(3)]
        kind = segment % 4
        bits = draws[0] if kind == 0 else draws[0] & draws[1] if kind == 1 else \
            draws[0] | draws[1] if kind == 2 else draws[0] & draws[1] & draws[2]
        if segment >= 4:
            bits = ~bits & ((1 << WORD) - 1) if kind == 3 else bits
        value |= bits << (segment * WORD)
    return value


class Simulation:
    """Signatures of every net of a netlist, with the values of some sources fixed."""

    def __init__(self, netlist, seed, fixed, substitute=None):
        self.netlist = netlist
        self.seed = seed
        self.fixed = fixed
        self.substitute = substitute or {}
        self.values = {}

    def source(self, name):
        if name in self.fixed:
            return self.fixed[name]
        return word(name, self.seed)

    def value(self, net):
        net = self.netlist.net(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.evaluate(current)
            if pending is None:
                stack.pop()
            else:
                stack.extend(pending)
        return self.values[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            self.values[net] = 0
            return None
        if net in ("1'b1", "1'h1"):
            self.values[net] = ALL
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            self.values[net] = 0
            return None
        name, pin = driver
        if name == "":
            self.values[net] = 0 if pin == "scan_en" else self.source("port:" + pin)
            return None
        master, connections = self.netlist.cells[name]
        if FLOP.match(master):
            self.values[net] = self.source("flop:" + name)
            return None
        if master in TIES:
            self.values[net] = TIES[master]
            return None
        cell = self.netlist.library[master]
        function = cell["outputs"].get(pin) or cell["outputs"].get(pin.split("[")[0])
        if not isinstance(function, type(compile("0", "", "eval"))):
            self.values[net] = self.source(f"out:{name}/{pin}")
            return None
        arguments = {}
        pending = []
        for input_pin in cell["inputs"]:
            input_net = connections.get(input_pin)
            if input_net is None:
                arguments[input_pin] = 0
                continue
            key = (name, input_pin)
            if key in self.substitute:
                input_net = self.substitute[key]
            input_net = self.netlist.net(input_net)
            if input_net in self.values:
                arguments[input_pin] = self.values[input_net]
            else:
                pending.append(input_net)
        if pending:
            return pending
        self.values[net] = eval(function, {}, arguments) & ALL
        return None


def observed(netlist):
    """Points that a functional change can reach, by a name that both netlists share."""
    points = {}
    for name, (master, connections) in netlist.cells.items():
        cell = netlist.library.get(master)
        if cell is None:
            continue
        if FLOP.match(master):
            points["D:" + name] = connections.get("D")
        elif master.startswith("ICG"):
            points["ENA:" + name] = connections.get("ENA")
        elif master.startswith("fake"):
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base not in cell["outputs"] and base != "clk":
                    points[f"MACRO:{name}/{pin}"] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points["PORT:" + port] = netlist.net(port)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--entry", nargs="+", required=True)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    placed = Netlist(args.placed, library)
    changed = Netlist(args.changed, library)

    # new registers: reset (Q low, so QN high) for the base signatures
    new_flops = sorted(changed.flops() - placed.flops())
    base_fixed = {"flop:" + name: ALL for name in new_flops}
    placed_sim = Simulation(placed, args.seed, {})
    base_sim = Simulation(changed, args.seed, base_fixed)
    new_sim = Simulation(changed, args.seed, {})

    placed_points = observed(placed)
    changed_points = observed(changed)
    shared = sorted(set(placed_points) & set(changed_points))
    lost = sorted(set(changed_points) - set(placed_points) - {"D:" + name for name in new_flops})
    if lost:
        fail(f"{len(lost)} points of the changed netlist are not in the placed one, such as {lost[:3]}")
    dropped = sorted(name for name in placed.flops() - changed.flops() if not name.startswith("spare_"))
    if dropped:
        fail(f"{len(dropped)} registers of the placed netlist are not in the changed one, such as {dropped[:3]}")
    undriven = sorted(net for net in changed.loads if net not in changed.driver and not net.startswith(("1'", "0'")))
    if undriven:
        fail(f"{len(undriven)} nets of the changed netlist are read but not driven, such as {undriven[:3]}")

    # placed nets by signature; buffer and inverter outputs of an equal net are not roots
    by_signature = defaultdict(list)
    for net in placed.driver:
        by_signature[placed_sim.value(net)].append(net)
    differing = [point for point in shared
                 if placed_sim.value(placed_points[point]) != new_sim.value(changed_points[point])]
    print(f"cone patch: {len(shared)} shared points, {len(differing)} differ, {len(new_flops)} new registers")

    def fanin(net):
        driver = changed.driver.get(net)
        if not driver or not driver[0]:
            return []
        master, connections = changed.cells[driver[0]]
        if FLOP.match(master) or master not in library:
            return []
        return [changed.net(connections[pin]) for pin in library[master]["inputs"] if pin in connections]

    # Entries are the named nets where the placed netlist has their base function, or past one that it lacks, the
    # first nets along its loads that it has.
    def counterpart(net):
        signature = base_sim.value(net)
        return signature not in (0, ALL) and (signature in by_signature or ~signature & ALL in by_signature)

    entries = {}
    names = set(changed.driver) | set(changed.alias)
    seeds = sorted({changed.net(name) for name in names if any(fnmatch.fnmatchcase(name, pattern)
                                                              for pattern in args.entry)})
    if not seeds:
        fail(f"no net of the changed netlist matches {' '.join(args.entry)}")
    visited = set()
    while seeds:
        net = seeds.pop()
        if net in visited or base_sim.value(net) == new_sim.value(net):
            continue
        visited.add(net)
        if counterpart(net):
            entries[net] = base_sim.value(net)
            continue
        for name, pin in changed.loads.get(net, []):
            master, connections = changed.cells[name]
            if FLOP.match(master) or master not in library or master.startswith(("ICG", "fake")):
                continue
            seeds += [changed.net(connections[out]) for out in library[master]["outputs"] if out in connections]
    print(f"cone patch: {len(entries)} nets where the change enters the placed netlist")

    cells = []
    moves = {}
    count = [0]

    def fresh(prefix):
        count[0] += 1
        return f"{prefix}_{count[0]}"

    flop_outputs = {changed.net(changed.cells[name][1]["QN"]): fresh("eco_net") for name in new_flops}
    flops = [{"name": name, "master": changed.cells[name][0],
              "qn": flop_outputs[changed.net(changed.cells[name][1]["QN"])]} for name in new_flops]

    def patched_netlist():
        patched = Netlist.__new__(Netlist)
        patched.library = library
        patched.inputs = placed.inputs
        patched.outputs = placed.outputs
        patched.alias = placed.alias
        patched.cells = {}
        for name, (master, connections) in placed.cells.items():
            connections = dict(connections)
            for pin in connections:
                if (name, pin) in moves:
                    connections[pin] = moves[(name, pin)]
            patched.cells[name] = (master, connections)
        for cell in cells:
            connections = dict(cell["inputs"])
            connections[cell["pin"]] = cell["output"]
            patched.cells[cell["name"]] = (cell["master"], connections)
        for flop in flops:
            connections = {"QN": flop["qn"]}
            if "d" in flop:
                connections["D"] = flop["d"]
            patched.cells[flop["name"]] = (flop["master"], connections)
        patched.resolve()
        return patched

    def signature_index(netlist, simulation):
        index = defaultdict(list)
        for net in netlist.driver:
            index[simulation.value(net)].append(net)
        return index

    def downstream_of(netlist, starts):
        reached = set()
        stack = list(starts)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in netlist.loads.get(net, []):
                master, connections = netlist.cells[name]
                if FLOP.match(master) or master not in library or master.startswith(("ICG", "fake")):
                    continue
                stack += [connections[out] for out in library[master]["outputs"] if out in connections]
        return reached

    def follows(net, signature):
        """A buffer's or inverter's output of a net of this function or its complement follows that net."""
        driver = placed.driver[net]
        if not driver[0]:
            return False
        master, connections = placed.cells[driver[0]]
        inputs = [placed.net(connections[pin]) for pin in library[master]["inputs"] if pin in connections]
        return len(inputs) == 1 and placed_sim.value(inputs[0]) in (signature, ~signature & ALL)

    roots = {net: [candidate for candidate in by_signature.get(signature, []) if not follows(candidate, signature)]
             for net, signature in entries.items()}
    complements = {net: [candidate for candidate in by_signature.get(~signature & ALL, [])
                         if not follows(candidate, ~signature & ALL)] for net, signature in entries.items()}

    class Builder:
        """Copies of changed nets, from the nets of the netlist as it stands, banned ones aside."""

        def __init__(self, index, banned):
            self.index = index
            self.banned = banned
            self.built = {}

        def available(self, signature):
            for candidate in self.index.get(signature, []):
                if candidate not in self.banned:
                    return candidate
            return self.built.get(signature)

        def gate(self, master, inputs, signature, pin="Y"):
            output = fresh("eco_net")
            cells.append({"name": fresh("eco_cell"), "master": master, "inputs": inputs, "pin": pin, "output": output})
            self.built[signature] = output
            return output

        def literal(self, signature):
            net = self.available(signature)
            if net is not None:
                return net
            inverse = self.available(~signature & ALL)
            if inverse is None:
                fail("no net for a literal")
            return self.gate("INVx1_ASAP7_75t_R", {"A": inverse}, signature)

        def cost(self, net, counted):
            net = changed.net(net)
            if net in counted or net in flop_outputs or self.available(new_sim.value(net)) is not None:
                return 0
            counted.add(net)
            driver = changed.driver.get(net)
            if not driver or not driver[0]:
                return 10 ** 6
            master, connections = changed.cells[driver[0]]
            if FLOP.match(master) or master not in library:
                return 10 ** 6
            return 1 + sum(self.cost(connections[pin], counted) for pin in library[master]["inputs"]
                           if pin in connections)

        def need(self, net):
            net = changed.net(net)
            if net in flop_outputs:
                return flop_outputs[net]
            signature = new_sim.value(net)
            found = self.available(signature)
            if found is not None:
                return found
            driver = changed.driver.get(net)
            if not driver or not driver[0]:
                fail(f"net {net} of the changed netlist has no driver and no equal in the placed one")
            name, pin = driver
            master, connections = changed.cells[name]
            if FLOP.match(master) or master not in library:
                fail(f"{master} {name} of the changed netlist has no equal in the placed one")
            inputs = {input_pin: self.need(connections[input_pin]) for input_pin in sorted(library[master]["inputs"])
                      if input_pin in connections}
            return self.gate(master, inputs, signature, pin)

    def changed_fanin(net, depth):
        found = []
        stack = [(changed.net(net), 0)]
        seen = set()
        while stack:
            current, level = stack.pop()
            if current in seen or level > depth:
                continue
            seen.add(current)
            if current != net and base_sim.value(current) != new_sim.value(current):
                found.append(current)
            for source in fanin(current):
                stack.append((source, level + 1))
        for net in flop_outputs:
            found.append(net)
        return found

    # Entries are taken in waves, each after the entries upstream of it in the placed netlist, since a placed net
    # behind an earlier entry's moved loads computes a new function already. An entry's new function is one gate of
    # its placed net and one signal of the change (F1 = F0 and M, F0 and not M, F0 or M, F0 or not M) where that is
    # cheaper than a copy of its cone.
    pending = list(entries)
    resubstituted = copied = settled = 0
    while pending:
        patched = patched_netlist()
        patched_sim = Simulation(patched, args.seed, {})
        starts = {net: roots[net] + complements[net] for net in pending}
        reach = {net: downstream_of(patched, starts[net]) - set(starts[net]) for net in pending}
        wave = [net for net in pending
                if not any(root in reach[other] for other in pending if other != net for root in starts[net])]
        if not wave:
            fail("entries form a loop")
        banned = set().union(*(reach[net] | set(starts[net]) for net in wave))
        builder = Builder(signature_index(patched, patched_sim), banned)
        for net in wave:
            new = new_sim.value(net)
            direct, inverse_roots = roots[net], complements[net]
            current = patched_sim.value(direct[0]) if direct else ~patched_sim.value(inverse_roots[0]) & ALL
            if current == new:
                settled += 1
                continue
            best = None
            for candidate in changed_fanin(net, 10):
                value = new_sim.value(candidate)
                for operation, polarity in (("and", True), ("and", False), ("or", True), ("or", False)):
                    other = value if polarity else ~value & ALL
                    if (current & other if operation == "and" else current | other) != new:
                        continue
                    cost = builder.cost(candidate, set()) + 1
                    if best is None or cost < best[0]:
                        best = (cost, candidate, operation, polarity)
            pair = None
            if best is None:
                # two signals of the change through a second gate: F1 = F0 and (A op B) or F0 or (A op B)
                candidates = changed_fanin(net, 10)
                values = [(candidate, new_sim.value(candidate)) for candidate in candidates]
                for first in range(len(values)):
                    for second in range(first + 1, len(values)):
                        for inner_operation in ("and", "or"):
                            for first_polarity in (True, False):
                                for second_polarity in (True, False):
                                    a = values[first][1] if first_polarity else ~values[first][1] & ALL
                                    b = values[second][1] if second_polarity else ~values[second][1] & ALL
                                    combined = a & b if inner_operation == "and" else a | b
                                    for operation in ("and", "or"):
                                        if (current & combined if operation == "and" else current | combined) != new:
                                            continue
                                        cost = builder.cost(values[first][0], set()) + \
                                            builder.cost(values[second][0], set()) + 2
                                        if pair is None or cost < pair[0]:
                                            pair = (cost, values[first][0], first_polarity, values[second][0],
                                                    second_polarity, inner_operation, operation, combined)
            if pair is not None and pair[0] <= builder.cost(net, set()):
                resubstituted += 1
                cost, first, first_polarity, second, second_polarity, inner_operation, operation, combined = pair
                inputs = []
                for candidate, polarity in ((first, first_polarity), (second, second_polarity)):
                    source = builder.need(candidate)
                    builder.built.setdefault(new_sim.value(candidate), source)
                    inputs.append(builder.literal(new_sim.value(candidate) if polarity else
                                                  ~new_sim.value(candidate) & ALL))
                inner_master = "AND2x2_ASAP7_75t_R" if inner_operation == "and" else "OR2x2_ASAP7_75t_R"
                builder.gate(inner_master, {"A": inputs[0], "B": inputs[1]}, combined)
                if direct:
                    master = "AND2x2_ASAP7_75t_R" if operation == "and" else "OR2x2_ASAP7_75t_R"
                    builder.gate(master, {"A": direct[0], "B": builder.literal(combined)}, new)
                else:
                    master = "OR2x2_ASAP7_75t_R" if operation == "and" else "AND2x2_ASAP7_75t_R"
                    builder.gate(master, {"A": inverse_roots[0], "B": builder.literal(~combined & ALL)}, ~new & ALL)
            elif best is None or best[0] > builder.cost(net, set()):
                before = len(cells)
                implemented = builder.need(net)
                copied += 1
                if args.verbose:
                    print(f"  copied entry {net}: {len(cells) - before} gates, best one-gate form {best}")
            else:
                resubstituted += 1
                cost, candidate, operation, polarity = best
                source = builder.need(candidate)
                builder.built.setdefault(new_sim.value(candidate), source)
                other = new_sim.value(candidate) if polarity else ~new_sim.value(candidate) & ALL
                # the gate takes the placed net in the polarity that its roots have
                if direct:
                    master = "AND2x2_ASAP7_75t_R" if operation == "and" else "OR2x2_ASAP7_75t_R"
                    builder.gate(master, {"A": direct[0], "B": builder.literal(other)}, new)
                else:
                    master = "OR2x2_ASAP7_75t_R" if operation == "and" else "AND2x2_ASAP7_75t_R"
                    builder.gate(master, {"A": inverse_roots[0], "B": builder.literal(~other & ALL)}, ~new & ALL)
            positive = builder.built.get(new)
            negative = builder.built.get(~new & ALL)
            if direct and positive is None:
                positive = builder.gate("INVx1_ASAP7_75t_R", {"A": negative}, new)
            if inverse_roots and negative is None:
                negative = builder.gate("INVx1_ASAP7_75t_R", {"A": positive}, ~new & ALL)
            for candidate in direct:
                for name, pin in placed.loads.get(candidate, []):
                    moves[(name, pin)] = positive
            for candidate in inverse_roots:
                for name, pin in placed.loads.get(candidate, []):
                    moves[(name, pin)] = negative
        pending = [net for net in pending if net not in wave]
    print(f"cone patch: {resubstituted} entries as one gate on their placed net, {copied} copied, {settled} already "
          f"right behind others; {len(cells)} gates, {len(moves)} load pins moved")

    # A point that still differs may take one gate on a placed net of its cone, shared with its neighbours (the turn
    # of a bank and its four registers): the loads of that net inside the points' cones move onto F0 and M or F0 or M,
    # M being a new register's output in either polarity.
    def cone_of(netlist, net, depth):
        members = {}
        stack = [(netlist.net(net), 0)]
        while stack:
            current, level = stack.pop()
            if current in members and members[current] <= level:
                continue
            members[current] = level
            driver = netlist.driver.get(current)
            if level >= depth or not driver or not driver[0]:
                continue
            master, connections = netlist.cells[driver[0]]
            if FLOP.match(master) or master not in library or master in TIES:
                continue
            for pin in library[master]["inputs"]:
                if pin in connections:
                    stack.append((netlist.net(connections[pin]), level + 1))
        return set(members)

    def evaluate_with(netlist, simulation, net, overrides, members, cache):
        net = netlist.net(net)
        if net in overrides:
            return overrides[net]
        if net not in members:
            return simulation.value(net)
        if net in cache:
            return cache[net]
        name, pin = netlist.driver.get(net, ("", ""))
        master, connections = netlist.cells.get(name, ("", {}))
        if not name or FLOP.match(master) or master not in library or master in TIES:
            cache[net] = simulation.value(net)
            return cache[net]
        arguments = {input_pin: evaluate_with(netlist, simulation, connections[input_pin], overrides, members, cache)
                     if input_pin in connections else 0 for input_pin in library[master]["inputs"]}
        cache[net] = eval(library[master]["outputs"][pin], {}, arguments) & ALL
        return cache[net]

    def inner_fixes(patched, patched_sim, wrong):
        signals = []
        for flop in flops:
            value = patched_sim.value(flop["qn"])
            signals += [(flop["qn"], True, value), (flop["qn"], False, ~value & ALL)]
        fixes = defaultdict(set)
        cones = {}
        for point in wrong:
            if not point.startswith("D:"):
                continue
            net = patched.cells[point[2:]][1]["D"]
            members = cone_of(patched, net, 6)
            cones[point] = members
            target = new_sim.value(changed_points[point])
            for inner in members:
                driver = patched.driver.get(inner)
                if not driver or not driver[0] or inner in flop_outputs.values():
                    continue
                base = patched_sim.value(inner)
                for source, polarity, value in signals:
                    for operation in ("and", "or"):
                        replaced = base & value if operation == "and" else base | value
                        if replaced == base:
                            continue
                        members_above = members - {inner}
                        if evaluate_with(patched, patched_sim, net, {inner: replaced}, members_above, {}) == target:
                            fixes[(inner, operation, source, polarity)].add(point)
        return fixes, cones

    def apply_inner(patched, key, points, cones):
        inner, operation, source, polarity = key
        value = patched_sim.value(source)
        literal_net = source
        if not polarity:
            literal_net = fresh("eco_net")
            cells.append({"name": fresh("eco_cell"), "master": "INVx1_ASAP7_75t_R", "inputs": {"A": source},
                          "pin": "Y", "output": literal_net})
        output = fresh("eco_net")
        master = "AND2x2_ASAP7_75t_R" if operation == "and" else "OR2x2_ASAP7_75t_R"
        cells.append({"name": fresh("eco_cell"), "master": master, "inputs": {"A": inner, "B": literal_net},
                      "pin": "Y", "output": output})
        inside = set().union(*(cones[point] for point in points))
        for name, pin in patched.loads.get(inner, []):
            cell_master, connections = patched.cells[name]
            outputs = [connections[out] for out in library.get(cell_master, {"outputs": {}})["outputs"]
                       if out in connections]
            if any(out in inside for out in outputs) or ("D:" + name in points and pin == "D"):
                moves[(name, pin)] = output
        return len(cells)

    # registers of the change, then whatever still differs, copied whole at its point
    for attempt in range(5):
        patched = patched_netlist()
        patched_sim = Simulation(patched, args.seed, {})
        builder = Builder(signature_index(patched, patched_sim), set())
        if attempt == 0:
            for flop in flops:
                flop["d"] = builder.need(changed.cells[flop["name"]][1]["D"])
            continue
        points = observed(patched)
        wrong = [point for point in changed_points
                 if patched_sim.value(points[point]) != new_sim.value(changed_points[point])]
        print(f"cone patch: {len(wrong)} points differ after {len(cells)} gates and {len(moves)} moves")
        if args.verbose:
            for point in wrong:
                print("  wrong", point)
        if not wrong:
            break
        if attempt == 1:
            fixes, cones = inner_fixes(patched, patched_sim, wrong)
            covered = set()
            for key, points in sorted(fixes.items(), key=lambda item: -len(item[1])):
                points = points - covered
                if len(points) < 2:
                    continue
                saved = (list(cells), dict(moves))
                apply_inner(patched, key, points, cones)
                trial = patched_netlist()
                trial_sim = Simulation(trial, args.seed, {})
                trial_points = observed(trial)
                broken = [point for point in changed_points if point not in wrong and
                          trial_sim.value(trial_points[point]) != new_sim.value(changed_points[point])]
                still = [point for point in points if
                         trial_sim.value(trial_points[point]) != new_sim.value(changed_points[point])]
                if broken or still:
                    cells[:] = saved[0]
                    moves.clear()
                    moves.update(saved[1])
                    continue
                covered |= points
            print(f"cone patch: {len(covered)} points mended by one gate inside their cones")
            continue
        for point in wrong:
            kind, name = point.split(":", 1)
            before = len(cells)
            net = builder.need(changed_points[point])
            if args.verbose:
                print(f"  copied point {point}: {len(cells) - before} gates")
            if kind == "D":
                moves[(name, "D")] = net
            elif kind == "ENA":
                moves[(name, "ENA")] = net
            elif kind == "MACRO":
                instance, pin = name.split("/")
                moves[(instance, pin)] = net
            else:
                fail(f"port {name} differs")
    else:
        fail(f"{len(wrong)} points still differ, such as {wrong[:3]}")

    # gates left without a load
    loaded = set()
    for name, (master, connections) in patched.cells.items():
        for pin, net in connections.items():
            if master in library and pin.split("[")[0] in library[master]["inputs"]:
                loaded.add(net)
    loaded |= {patched.net(port) for port in patched.outputs}
    dead = []
    for name, (master, connections) in patched.cells.items():
        if master not in library or FLOP.match(master) or master.startswith(("ICG", "fake")) or name.startswith("spare_"):
            continue
        outputs = [connections[pin] for pin in library[master]["outputs"] if pin in connections]
        if outputs and not any(net in loaded for net in outputs):
            dead.append(name)

    def tcl(value):
        return "{" + str(value) + "}"

    with open(args.out, "w") as report:
        report.write("set eco_flops {\n")
        for flop in flops:
            report.write(f"  {{{tcl(flop['name'])} {flop['master']} {tcl(flop['d'])} {tcl(flop['qn'])}}}\n")
        report.write("}\nset eco_cells {\n")
        for cell in cells:
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in cell["inputs"].items())
            report.write(f"  {{{cell['name']} {cell['master']} {{{pins}}} {cell['pin']} {tcl(cell['output'])}}}\n")
        report.write("}\nset eco_moves {\n")
        for (name, pin), net in sorted(moves.items()):
            report.write(f"  {{{tcl(name)} {pin} {tcl(net)}}}\n")
        report.write("}\nset eco_dead {\n")
        for name in dead:
            report.write(f"  {tcl(name)}\n")
        report.write("}\n")
    print(f"cone patch: {len(flops)} registers, {len(cells)} gates, {len(moves)} pins moved, {len(dead)} dead gates, "
          f"every point of the changed netlist matched")


if __name__ == "__main__":
    main()
