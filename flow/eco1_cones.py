#!/usr/bin/env python3
"""Compare the released and the patched synthesis endpoint by endpoint, and write the odb edit script that
copies the changed fan-in cones into the released layout and stitches the new flops into its scan chains."""

import argparse
import bisect
import collections
import gzip
import hashlib
import os
import random
import re
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, FLOW)
sys.path.insert(0, os.path.join(FLOW, "scan_shift"))

from check_floorplan import read_settings
from lef_reader import read_lef
from scan_chains import BUFFER, Netlist, trace

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
PLAIN_FLOP = re.compile(r"^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$")
CLOCK_GATE = re.compile(r"^ICG")
CONSTANT = re.compile(r"^1'b([01])$")
TEST_PINS = ("CLK", "SE")
PREFIX = "eco1"
PATTERNS = 4096
ALL_PATTERNS = (1 << PATTERNS) - 1
PROOF_CANDIDATES = 4
PROOF_CUT = 18
PROOF_STEPS = 64


def register_name(name):
    # the synthesis names a register after its RTL name and its inferred kind, and the
    # kind changes when the patch adds an enable or a reset value
    return REGISTER_SUFFIX.sub("", name)


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_functions(paths):
    """Inputs and the truth table of each output of every combinational cell, by cell name without its
    threshold flavor; a cell that holds state, or has an output without a function, maps to None."""
    functions = {}
    for path in paths:
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        for cell, following in zip(cells, cells[1:] + [None]):
            name = FLAVOR.sub("", cell.group(1))
            body = text[cell.end():following.start() if following else len(text)]
            if name in functions:
                continue
            if re.search(r"^\s*(ff|latch|statetable|bus)\s*\(", body, re.M):
                functions[name] = None
                continue
            inputs = []
            outputs = {}
            pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
            for pin, after in zip(pins, pins[1:] + [None]):
                section = body[pin.end():after.start() if after else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", section)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", section)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            if not outputs or None in outputs.values():
                functions[name] = None
                continue
            inputs.sort()
            functions[name] = (tuple(inputs), {pin: truth_table(expression, inputs)
                                               for pin, expression in outputs.items()})
    return functions


def truth_table(expression, inputs):
    code = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if re.search(r"[^\w\s()]", code):
        raise ValueError(f"unknown operator in cell function {expression!r}")
    compiled = compile(code.strip(), expression, "eval")
    table = 0
    for row in range(1 << len(inputs)):
        values = {pin: bool(row >> position & 1) for position, pin in enumerate(inputs)}
        if eval(compiled, {"__builtins__": {}}, values):
            table |= 1 << row
    return table


class Table:
    """Nodes shared by all netlists, where equal numbers mean equal functions of the named leaves.
    A node is hashed by its cell function over its operands' numbers, and a gate that synthesis built
    another way joins an earlier node once their equality is proven. Random patterns on the leaves
    only pick the node to try; the proof is exhaustive over a cut of proven nodes."""

    def __init__(self):
        self.keys = []
        self.numbers = {}
        self.permuted = {}
        self.signatures = []
        self.equal = []
        self.classes = {}
        self.proven = 0

    def node(self, key):
        number = self.numbers.get(key)
        if number is None:
            number = self.numbers[key] = len(self.keys)
            self.keys.append(key)
            self.equal.append(number)
            if key[0] == "gate":
                self.signatures.append(evaluate(key[1], [self.signatures[operand] for operand in key[2]]))
            else:
                self.signatures.append(leaf_patterns(key))
            if key[0] == "gate" and key[2]:
                # synthesis often builds the complement of a node, so a class holds both
                signature = self.signatures[number]
                candidates = self.classes.setdefault(min(signature, signature ^ ALL_PATTERNS), [])
                for candidate in candidates[:PROOF_CANDIDATES]:
                    inverted = self.signatures[candidate] != signature
                    if self.prove(number, candidate, inverted):
                        self.equal[number] = self.gate(0b01, [candidate]) if inverted else candidate
                        self.proven += 1
                        break
                else:
                    candidates.append(number)
        return self.equal[number]

    def gate(self, table, operands):
        # operands are put in number order, so that swapped pins and any cell with the
        # same function give the same node
        order = tuple(sorted(range(len(operands)), key=operands.__getitem__))
        canonical = self.permuted.get((table, order))
        if canonical is None:
            canonical = 0
            for row in range(1 << len(order)):
                source = sum(1 << original for position, original in enumerate(order) if row >> position & 1)
                canonical |= (table >> source & 1) << row
            self.permuted[(table, order)] = canonical
        operands = tuple(operands[position] for position in order)
        if len(operands) == 1 and canonical == 0b10:
            return operands[0]
        if len(operands) == 1 and canonical == 0b01:
            inner = self.keys[operands[0]]
            if inner[0] == "gate" and inner[1] == 0b01 and len(inner[2]) == 1:
                return inner[2][0]
        return self.node(("gate", canonical, operands))

    def constant(self, number):
        key = self.keys[number]
        return key[0] == "gate" and not key[2]

    def prove(self, first, second, inverted):
        """Whether two nodes are equal, or complements, as functions of a common cut, the latest
        node of the cut being opened up until they are or the cut grows too wide."""
        cut = set(self.keys[first][2]) | set(self.keys[second][2])
        for _ in range(PROOF_STEPS):
            if len(cut) <= PROOF_CUT and self.equal_over(first, second, cut, inverted):
                return True
            inner = [number for number in cut if self.keys[number][0] == "gate" and self.keys[number][2]]
            if not inner:
                return False
            latest = max(inner)
            cut.discard(latest)
            cut.update(self.keys[latest][2])
            if len(cut) > 2 * PROOF_CUT:
                return False
        return False

    def equal_over(self, first, second, cut, inverted):
        rows = 1 << len(cut)
        every = (1 << rows) - 1
        values = {}
        for position, number in enumerate(sorted(cut)):
            value = ((1 << (1 << position)) - 1) << (1 << position)
            width = 2 << position
            while width < rows:
                value |= value << width
                width *= 2
            values[number] = value
        stack = [first, second]
        while stack:
            number = stack[-1]
            if number in values:
                stack.pop()
                continue
            operands = self.keys[number][2]
            pending = [operand for operand in operands if operand not in values]
            if pending:
                stack.extend(pending)
                continue
            values[number] = evaluate(self.keys[number][1], [values[operand] for operand in operands], every)
            stack.pop()
        return values[first] == (values[second] ^ every if inverted else values[second])


def leaf_patterns(key):
    # a quarter of the patterns each at 1/2, 1/2, 1/8 and 7/8 ones, so that rarely
    # true conditions are still met
    source = random.Random(hashlib.sha256(repr(key).encode()).digest())
    quarter = PATTERNS // 4
    value = 0
    for mix in ("half", "half", "low", "high"):
        first, second, third = (source.getrandbits(quarter) for _ in range(3))
        part = first & second & third if mix == "low" else first | second | third if mix == "high" else first
        value = value << quarter | part
    return value


def evaluate(table, operands, every=ALL_PATTERNS):
    """The cell's outputs for all patterns at once, by expansion on its last input."""
    if not operands:
        return every if table & 1 else 0
    half = 1 << (len(operands) - 1)
    low = table & ((1 << half) - 1)
    high = table >> half
    if low == high:
        return evaluate(low, operands[:-1], every)
    last = operands[-1]
    return (last & evaluate(high, operands[:-1], every)) | (~last & every & evaluate(low, operands[:-1], every))


class Graph:
    """A flat netlist whose nets are numbered by the function of their fan-in cone."""

    def __init__(self, path, outputs, functions, table, tag):
        self.netlist = Netlist(path, outputs)
        self.functions = functions
        self.table = table
        self.tag = tag
        self.driver = {}
        self.pins = {}
        for name, (cell, pins) in self.netlist.instances.items():
            connections = {}
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    net = self.netlist.find(net)
                    connections[bit] = net
                    if pin in outputs.get(cell, ()):
                        self.driver[net] = (name, bit)
            self.pins[name] = connections
        self.numbers = {}
        self.elements = {register_name(name): name for name, pins in self.pins.items()
                         if pins and self.function(name) is None}

    def cell(self, name):
        return self.netlist.instances[name][0]

    def function(self, name):
        return self.functions.get(FLAVOR.sub("", self.cell(name)))

    def kind(self, name):
        cell = self.cell(name)
        return "gate" if CLOCK_GATE.match(cell) else "macro" if not FLAVOR.search(cell) else "flop"

    def outputs_of(self, name):
        function = self.function(name)
        if function is not None:
            return function[1].keys()
        return {pin for pin in self.pins[name] if self.driver.get(self.pins[name][pin]) == (name, pin)}

    def number(self, net):
        stack = [net]
        expanding = set()
        while stack:
            current = stack[-1]
            if current in self.numbers:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                constant = CONSTANT.match(current)
                if constant:
                    key = ("gate", int(constant.group(1)), ())
                elif self.netlist.ports.get(current) == "input":
                    key = ("port", current)
                else:
                    key = ("open", self.tag, current)
                self.numbers[current] = self.table.node(key)
                stack.pop()
                continue
            name, pin = driver
            function = self.function(name)
            if function is None:
                self.numbers[current] = self.table.node(("leaf", register_name(name), pin))
                stack.pop()
                continue
            inputs = [self.pins[name].get(input_pin) for input_pin in function[0]]
            pending = [net for net in inputs if net is not None and net not in self.numbers]
            if pending:
                if current in expanding or expanding.intersection(pending):
                    raise SystemExit(f"combinational loop through {name} in {self.tag}")
                expanding.add(current)
                stack.extend(pending)
                continue
            operands = [self.numbers[net] if net is not None else self.table.node(("open", self.tag, name, input_pin))
                        for net, input_pin in zip(inputs, function[0])]
            self.numbers[current] = self.table.gate(function[1][pin], operands)
            stack.pop()
        return self.numbers[net]

    def endpoints(self):
        """Inputs of registers, clock gates and macros, and the output ports, each with its net."""
        ends = {}
        for element, name in self.elements.items():
            outputs = self.outputs_of(name)
            for pin, net in self.pins[name].items():
                if pin not in outputs:
                    ends[(element, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                ends[("port", port)] = self.netlist.find(port)
        return ends

    def cone(self, nets):
        """Combinational cells in the fan-in of the nets, down to the named leaves."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and self.function(driver[0]) is not None and driver[0] not in cells:
                cells.add(driver[0])
                stack.extend(self.pins[driver[0]].get(pin) for pin in self.function(driver[0])[0]
                             if self.pins[driver[0]].get(pin))
        return cells


def closest(names, name):
    """The names of a sorted list that share the longest prefix with name."""
    position = bisect.bisect_left(names, name)

    def shared(index):
        return len(os.path.commonprefix([name, names[index]]))

    best = max(shared(index) for index in (position - 1, position) if 0 <= index < len(names))
    low, high = position, position
    while low > 0 and shared(low - 1) >= best:
        low -= 1
    while high < len(names) and shared(high) >= best:
        high += 1
    return names[low:high]


class Patch:
    def __init__(self, new, layout, table):
        self.new = new
        self.layout = layout
        self.table = table
        self.used = set(layout.pins) | set(layout.netlist.ports)
        for pins in layout.pins.values():
            self.used.update(pins.values())
        self.nets = []
        self.cells = []
        self.made = {}
        # the layout's nets by function, the net at a driver before any buffer first
        self.available = {}
        for net, (name, pin) in layout.driver.items():
            number = layout.number(net)
            function = layout.function(name)
            root = function is None or len(function[0]) != 1 or number != layout.number(layout.pins[name][function[0][0]])
            if root or (number) not in self.available:
                self.available[(number)] = net
        for port, direction in layout.netlist.ports.items():
            if direction == "input":
                self.available[(layout.number(layout.netlist.find(port)))] = layout.netlist.find(port)
        # released clock and test pins by kind, pin and function, for the new cells' siblings
        self.siblings = collections.defaultdict(list)
        for element, name in layout.elements.items():
            for pin in TEST_PINS:
                net = layout.pins[name].get(pin)
                if net:
                    self.siblings[(layout.kind(name), pin, layout.number(net))].append(element)
        for names in self.siblings.values():
            names.sort()

    def fresh(self, name):
        path, dot, leaf = name.rpartition(".")
        candidate = f"{path}{dot}{PREFIX}{leaf}"
        count = 0
        while candidate in self.used:
            count += 1
            candidate = f"{path}{dot}{PREFIX}_{count}{leaf}"
        self.used.add(candidate)
        return candidate

    def new_net(self, net):
        name = self.fresh(net)
        self.nets.append(name)
        return name

    def sibling(self, element, kind, pin, number):
        names = self.siblings.get((kind, pin, number))
        if not names:
            return None
        counts = collections.Counter(self.layout.pins[self.layout.elements[name]][pin]
                                     for name in closest(names, element))
        return max(sorted(counts), key=counts.get)

    def add_element(self, element):
        name = self.new.elements[element]
        cell = self.new.cell(name)
        match = PLAIN_FLOP.match(cell)
        if match:
            master = f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}"
        elif CLOCK_GATE.match(cell):
            master = cell
        else:
            raise SystemExit(f"the patch adds {name} ({cell}), which the stage cannot place in the scan chains")
        connections = {}
        for pin in self.new.outputs_of(name):
            net = self.new.pins[name][pin]
            self.made[net] = connections[pin] = self.new_net(net)
        self.cells.append([name, master, connections])
        return self.cells[-1]

    def realize(self, net):
        """Layout net that carries the function of the patched netlist's net; gates that no layout net
        matches are copied."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.made:
                stack.pop()
                continue
            number = self.new.number(current)
            if (number) in self.available and not self.table.constant(number):
                self.made[current] = self.available[(number)]
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None or self.new.function(driver[0]) is None:
                raise SystemExit(f"no layout net and no gate for {current} of the patched netlist")
            name, pin = driver
            inputs, tables = self.new.function(name)
            nets = [self.new.pins[name][input_pin] for input_pin in inputs]
            pending = [input_net for input_net in nets if input_net not in self.made]
            if pending:
                stack.extend(pending)
                continue
            if len(nets) == 1 and number == self.new.number(nets[0]):
                self.made[current] = self.made[nets[0]]
            else:
                connections = {input_pin: self.made[input_net] for input_pin, input_net in zip(inputs, nets)}
                for output in tables:
                    output_net = self.new.pins[name].get(output)
                    if output_net:
                        self.made[output_net] = connections[output] = self.new_net(output_net)
                        if not self.table.constant(self.new.number(output_net)):
                            self.available.setdefault((self.new.number(output_net)),
                                                      self.made[output_net])
                self.cells.append([self.fresh(name), self.new.cell(name), connections])
            stack.pop()
        return self.made[net]

    def connect(self, element, kind, pin, net):
        if pin in TEST_PINS:
            number = self.new.number(net) if net else self.table.node(("port", "scan_en"))
            found = self.sibling(element, kind, pin, number)
            if found:
                return found
        return self.realize(net)

    def port_load(self, port):
        """The pin that a changed output port is re-connected at: the input of its port buffers."""
        net = self.layout.netlist.find(port)
        load = ("port", port)
        while True:
            driver = self.layout.driver.get(net)
            if not driver or not BUFFER.match(self.layout.cell(driver[0])):
                return load, net
            loads = [1 for pins in self.layout.pins.values() for pin_net in pins.values() if pin_net == net]
            if len(loads) > 1:
                return load, net
            load = (driver[0], "A")
            net = self.layout.pins[driver[0]]["A"]


def plan_chains(patch, new_flops, places, limit):
    """Put the new flops, grouped by their clock net, into the chains of their clock domain whose last flop
    lies nearest, as far as each chain has room."""
    layout = patch.layout
    chains = []
    index = 0
    while f"scan_out[{index}]" in layout.netlist.ports:
        flops, _, faults = trace(layout.netlist, index, limit)
        if faults:
            raise SystemExit(f"released chain {index}: {'; '.join(faults)}")
        # the port buffers are dont_touch, so the new flops go in ahead of the last flop
        last = layout.elements[register_name(flops[-1])]
        chains.append({"index": index, "flops": flops, "clock": layout.netlist.clock(flops[-1]),
                       "place": places[register_name(flops[-1])], "tail": layout.pins[last]["SI"],
                       "load": (last, "SI"), "added": []})
        index += 1

    elements = sorted(name for name in layout.elements if layout.kind(layout.elements[name]) == "flop")
    groups = collections.defaultdict(list)
    for cell in new_flops:
        element = register_name(cell[0])
        anchors = [places[name] for name in closest(elements, element) if name in places]
        x = sum(place[0] for place in anchors) / len(anchors)
        y = sum(place[1] for place in anchors) / len(anchors)
        groups[(patch.new.netlist.clock(cell[0]), cell[2]["CLK"])].append((cell, x, y))

    # chains of a domain are filled to a common length, the shortest that
    # takes its new flops, so that no chain grows far beyond the others
    fill = {}
    for clock in {key[0] for key in groups}:
        lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == clock]
        wanted = sum(len(members) for key, members in groups.items() if key[0] == clock)
        length = max(lengths, default=limit)
        while length < limit and sum(max(0, length - size) for size in lengths) < wanted:
            length += 1
        fill[clock] = length

    pairs = []
    for (clock, clock_net), members in groups.items():
        x = sum(member[1] for member in members) / len(members)
        y = sum(member[2] for member in members) / len(members)
        for chain in chains:
            if chain["clock"] == clock:
                distance = abs(chain["place"][0] - x) + abs(chain["place"][1] - y)
                pairs.append((distance, clock_net, chain["index"]))
        members.sort(key=lambda member: natural(member[0][0]))
    pairs.sort()
    for distance, clock_net, index in pairs:
        chain = chains[index]
        members = [group for key, group in groups.items() if key[1] == clock_net][0]
        room = fill[chain["clock"]] - len(chain["flops"]) - sum(len(names) for _, names in chain["added"])
        if room > 0 and members:
            chain["added"].append((distance, [member[0][0] for member in members[:room]]))
            del members[:room]
    left = sum(len(members) for members in groups.values())
    if left:
        clocks = {key[0] for key, members in groups.items() if members}
        room = sum(limit - len(chain["flops"]) for chain in chains if chain["clock"] in clocks)
        raise SystemExit(f"{left} new flops find no room: the chains of their clock hold {room} more flops "
                         f"at {limit} a chain, for {len(new_flops)} new flops")
    for chain in chains:
        chain["added"] = [name for _, names in sorted(chain["added"]) for name in names]
    return chains


def tcl_net(name):
    return f"[$block findNet {{{name}}}]"


def write_script(path, patch, endpoints, chains, scan_outputs):
    lines = ["# nets"]
    lines += [f"odb::dbNet_create $block {{{odb_name(name)}}}" for name in patch.nets]
    lines += ["", "# cells"]
    for name, master, connections in patch.cells:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{odb_name(name)}}}]")
        for pin, net in sorted(connections.items()):
            lines.append(f"[$inst findITerm {{{pin}}}] connect {tcl_net(net)}")
    lines += ["", "# endpoints"]
    for (instance, pin), _, net in endpoints:
        if instance == "port":
            lines.append(f"set bterm [$block findBTerm {{{pin}}}]; $bterm disconnect; $bterm connect {tcl_net(net)}")
        elif pin == "A":
            # a port buffer is dont_touch, and keeps that once its input is moved
            lines.append(f"set inst [$block findInst {{{instance}}}]; $inst setDoNotTouch 0; "
                         f"[$inst findITerm A] disconnect; [$inst findITerm A] connect {tcl_net(net)}; "
                         f"$inst setDoNotTouch 1")
        else:
            lines.append(f"set iterm [[$block findInst {{{instance}}}] findITerm {{{pin}}}]; "
                         f"$iterm disconnect; $iterm connect {tcl_net(net)}")
    lines += ["", "# scan"]
    for chain in chains:
        if not chain["added"]:
            continue
        source = chain["tail"]
        for flop in chain["added"]:
            lines.append(f"[[$block findInst {{{odb_name(flop)}}}] findITerm SI] connect {tcl_net(source)}")
            source = odb_name(scan_outputs[flop])
        instance, pin = chain["load"]
        if instance == "port":
            lines.append(f"set bterm [$block findBTerm {{{pin}}}]; $bterm disconnect; $bterm connect {tcl_net(source)}")
        else:
            lines.append(f"set iterm [[$block findInst {{{instance}}}] findITerm {pin}]; "
                         f"$iterm disconnect; $iterm connect {tcl_net(source)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the released synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout database")
    parser.add_argument("--places", required=True, help="places of its sequential cells and ports")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limit", type=int, help="flops a chain, in place of the settings' limit")
    parser.add_argument("--output", required=True, help="folder for the edit script and the lists")
    arguments = parser.parse_args()

    cells, _ = read_lef(arguments.lef)
    outputs = {name: cell["outputs"] for name, cell in cells.items()}
    functions = read_functions(arguments.liberty)
    table = Table()
    released = Graph(arguments.released, outputs, functions, table, "released")
    patched = Graph(arguments.patched, outputs, functions, table, "patched")
    layout = Graph(arguments.layout, outputs, functions, table, "layout")
    limit = arguments.limit or int(read_settings(arguments.settings)["chain_length_limit"])
    places = {}
    with open(arguments.places) as handle:
        for line in handle:
            name, x, y = line.split()
            places[register_name(name)] = (int(x), int(y))

    # elements and endpoints
    added = sorted(set(patched.elements) - set(released.elements), key=natural)
    removed = sorted(set(released.elements) - set(patched.elements), key=natural)
    if removed:
        raise SystemExit(f"the patch removes {len(removed)} registers or macros, such as {removed[0]}; "
                         "their scan links would need mending")
    missing = set(released.elements) - set(layout.elements)
    if missing:
        raise SystemExit(f"{len(missing)} released registers are not in the layout, such as {sorted(missing)[0]}")
    released_ends = released.endpoints()
    patched_ends = patched.endpoints()
    changed = []
    for key, net in sorted(patched_ends.items(), key=lambda item: natural(" ".join(item[0]))):
        if key[0] in added:
            continue
        if key not in released_ends:
            raise SystemExit(f"the patch adds the pin {key[1]} to {key[0]}")
        if patched.number(net) != released.number(released_ends[key]):
            changed.append(key)

    # edits
    patch = Patch(patched, layout, table)
    new_cells = [patch.add_element(element) for element in added]
    for cell in new_cells:
        name = cell[0]
        element = register_name(name)
        kind = patched.kind(name)
        inputs = [pin for pin in patched.pins[name] if pin not in patched.outputs_of(name)]
        if kind == "flop":
            inputs.append("SE")
        for pin in inputs:
            cell[2][pin] = patch.connect(element, kind, pin, patched.pins[name].get(pin))
    endpoints = []
    kept = 0
    for element, pin in changed:
        net = patched_ends[(element, pin)]
        if element == "port":
            load, layout_net = patch.port_load(pin)
        else:
            name = layout.elements[element]
            load, layout_net = (name, pin), layout.pins[name].get(pin)
        if layout_net and layout.number(layout_net) == patched.number(net):
            kept += 1
            continue
        endpoints.append((load, layout_net, patch.connect(element, layout.kind(layout.elements[element])
                                                          if element != "port" else "port", pin, net)))

    new_flops = [cell for cell in new_cells if patched.kind(cell[0]) == "flop"]
    chains = plan_chains(patch, new_flops, places, limit)

    os.makedirs(arguments.output, exist_ok=True)
    write_script(os.path.join(arguments.output, "edit.tcl"), patch, endpoints, chains,
                 {cell[0]: cell[2]["QN"] for cell in new_flops})
    with open(os.path.join(arguments.output, "endpoints.txt"), "w") as handle:
        handle.write(f"# {len(endpoints)} endpoints re-connected: endpoint, released net, new net\n")
        for (instance, pin), old, net in endpoints:
            handle.write(f"{instance}/{pin} {old} {net}\n")

    # summary
    kinds = collections.Counter("port" if element == "port" else f"{layout.kind(layout.elements[element])} {pin.split('[')[0]}"
                                for element, pin in changed)
    naive = patched.cone([patched_ends[key] for key in changed]
                         + [net for cell in new_cells for pin, net in patched.pins[cell[0]].items()
                            if pin not in patched.outputs_of(cell[0])])
    copied = [cell for cell in patch.cells if cell[0] not in patched.elements.values()]
    summary = [
        f"endpoints compared: {len(patched_ends) - sum(1 for key in patched_ends if key[0] in added)}",
        f"gates proven equal to a node built another way: {table.proven}",
        f"endpoints whose function may differ: {len(changed)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})",
        f"endpoints already on a matching layout net: {kept}",
        f"endpoints re-connected: {len(endpoints)}",
        f"new registers: {sum(1 for cell in new_cells if patched.kind(cell[0]) == 'flop')}",
        f"new clock gates: {sum(1 for cell in new_cells if patched.kind(cell[0]) == 'gate')}",
        f"gates in the fan-in of the changed and new endpoints: {len(naive)}",
        f"gates copied after matching shared sub-cones: {len(copied)}",
        f"new nets: {len(patch.nets)}",
        f"chain limit: {limit}",
    ]
    for chain in chains:
        if chain["added"]:
            summary.append(f"chain {chain['index']}: {len(chain['flops'])} + {len(chain['added'])} = "
                           f"{len(chain['flops']) + len(chain['added'])} flops, ahead of {chain['flops'][-1]}")
    with open(os.path.join(arguments.output, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
