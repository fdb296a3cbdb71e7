#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write the chain table for the shift bench."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from lef_reader import read_lef

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FIRST_STAGE = re.compile(r"\.stage_1(\[\d+\])?\$")
CLOCKS = ("clk", "oe_clk")

TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;={}:\[\]#]")


def net_name(token):
    if token.startswith("\\"):
        name, _, index = token[1:].partition(" ")
        return name + index.strip()
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    tokens = TOKEN.findall(open(path).read())
    ports = {}
    instances = {}
    aliases = []
    position = 0
    # module header
    while tokens[position] != ";":
        position += 1
    position += 1
    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            break
        statement = []
        while tokens[position] != ";":
            statement.append(tokens[position])
            position += 1
        position += 1
        if word in ("input", "output", "inout"):
            width = None
            names = statement[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    low, high = min(width), max(width)
                    for index in range(low, high + 1):
                        ports[f"{name}[{index}]"] = word
                else:
                    ports[name] = word
        elif word == "wire":
            continue
        elif word == "assign":
            aliases.append((net_name(statement[1]), net_name(statement[3])))
        else:
            cell = word
            name = net_name(statement[1])
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    nets = []
                    index += 2
                    while True:
                        part = statement[index]
                        if part == "(":
                            depth += 1
                        elif part == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif part not in ("{", "}", ","):
                            nets.append(net_name(part))
                        index += 1
                    pins[pin] = nets
                index += 1
            instances[name] = (cell, pins)
    return ports, instances, aliases


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.instances, aliases = read_netlist(path)
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[self.find(name)] = ("port", name)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if pin in outputs.get(cell, ()):
                    for net in nets:
                        self.driver[self.find(net)] = (name, pin)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        return self.find(nets[0]) if nets else None

    def cell(self, instance):
        return self.instances[instance][0]

    def source(self, net):
        """Follow buffers and inverters back to the first other driver; returns it with the inversion count."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, inversions
            cell = self.cell(driver[0])
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pin_net(driver[0], "A")
                continue
            return driver, inversions
        return None, inversions

    def clock(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            driver, _ = self.source(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if CLOCK_GATE.match(self.cell(driver[0])) and driver[1] == "GCLK":
                net = self.pin_net(driver[0], "CLK")
                continue
            return None
        return None


def trace(netlist, index, limit):
    """Return the flops of chain index from scan_in to scan_out, its inversions and its faults."""
    faults = []
    flops = []
    inversions = 0
    net = netlist.find(f"scan_out[{index}]")
    while True:
        driver, count = netlist.source(net)
        inversions += count
        if driver is None:
            faults.append(f"broken behind {flops[-1] if flops else f'scan_out[{index}]'}")
            break
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                faults.append(f"starts at {driver[1]}")
            break
        name, pin = driver
        if not (SCAN_FLOP.match(netlist.cell(name)) and pin == "QN"):
            faults.append(f"driven by {netlist.cell(name)} {name}/{pin}")
            break
        if name in flops:
            faults.append(f"loops at {name}")
            break
        flops.append(name)
        inversions += 1
        if len(flops) > 4 * limit:
            faults.append("no end found")
            break
        net = netlist.pin_net(name, "SI")
    flops.reverse()
    return flops, inversions % 2, faults


def write_description(path, descriptions, failed):
    if os.path.exists(path):
        os.remove(path)
    if failed:
        return
    columns = ["chain", "scan_in", "scan_out", "clock", "length", "first_flop", "last_flop", "inverted"]
    widths = [max(len(row[column]) for row in [columns] + descriptions) for column in range(len(columns))]
    lines = ["# generated by make views from the final netlist; do not edit",
             "# first_flop takes scan_in, last_flop drives scan_out, and an inverted chain gives out the complement",
             "# of the bits shifted in",
             "  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip()]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in descriptions]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table")
    parser.add_argument("--describe", help="chain description for the hand-off views")
    parser.add_argument("--limit", type=int, default=480)
    arguments = parser.parse_args()

    cells, _ = read_lef(arguments.lef)
    netlist = Netlist(arguments.netlist, {name: cell["outputs"] for name, cell in cells.items()})
    chain_count = sum(1 for name in netlist.ports if name.startswith("scan_out["))
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    failed = False
    on_chain = set()
    rows = []
    descriptions = []
    for index in range(chain_count):
        flops, inverted, faults = trace(netlist, index, arguments.limit)
        clocks = sorted({str(netlist.clock(flop)) for flop in flops})
        if len(clocks) > 1:
            faults.append(f"mixes clocks {' '.join(clocks)}")
        if clocks and clocks[0] not in CLOCKS:
            faults.append(f"clocked from {clocks[0]}")
        if len(flops) > arguments.limit:
            faults.append(f"longer than {arguments.limit}")
        if flops and FIRST_STAGE.search(flops[-1]):
            faults.append(f"ends on the synchronizer stage {flops[-1]}")
        enables = {netlist.source(netlist.pin_net(flop, "SE"))[0] for flop in flops}
        if enables - {("port", "scan_en")}:
            faults.append("scan enable not from scan_en")
        if not flops:
            faults.append("holds no flop")
        twice = on_chain.intersection(flops)
        if twice:
            faults.append(f"shares {len(twice)} flops with another chain")
        on_chain.update(flops)
        clock = clocks[0] if len(clocks) == 1 and clocks[0] in CLOCKS else "clk"
        rows.append(f"{index} {len(flops)} {inverted} {CLOCKS.index(clock)}")
        if flops:
            descriptions.append([str(index), f"scan_in[{index}]", f"scan_out[{index}]", clock, str(len(flops)),
                                 flops[0], flops[-1], "yes" if inverted else "no"])
        state = "FAIL" if faults else "pass"
        polarity = "inverted" if inverted else "true"
        print(f"{state}  chain {index}: {len(flops)} flops, {polarity}, {' '.join(clocks) or 'no clock'}"
              + (f"; {'; '.join(faults)}" if faults else ""))
        failed = failed or bool(faults)

    missing = scan_flops - on_chain
    print(f"{'FAIL' if missing else 'pass'}  coverage: {len(on_chain)} of {len(scan_flops)} scan flops on a chain"
          + (f", off: {' '.join(sorted(missing)[:3])}" if missing else ""))
    failed = failed or bool(missing) or chain_count == 0

    # written in any case, so that the bench also shows a broken chain
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    if arguments.describe:
        write_description(arguments.describe, descriptions, failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
