#!/usr/bin/env python3
"""Hold the floorplan, the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

from lef_reader import read_lef
from strap_share import STRAP_LAYERS, STRAP_SHARE, strap_share

UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = "M2-M7"
TOP_LAYER = 7
CHAIN_LENGTH = 480
UNSCANNED_FLOPS = 8
CLOCK_PIN_TOLERANCE = 2.0
CHANNEL_RANGE = (10.0, 14.0)
WEST_PORTS = ["clk", "rst_n", "in_*", "scan_in*", "scan_en", "test_mode"]
EAST_PORTS = ["oe_clk", "oe_rst_n", "out_*", "scan_out*"]
PLAIN_FLOP = re.compile(r"^DFF[HL]QN?x\d+_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
UNSCANNED_FLOP = re.compile(r"^(DFFASR|ASYNC_)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
LANES_HEADER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ipe_lanes.vh")

failures = []


def report(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "set":
                settings[words[1]] = words[2]
            elif len(words) > 3 and words[0] == "set" and line.rstrip().endswith("}"):
                settings[words[1]] = line.split(None, 2)[2].strip()
    return settings


def macro_groups(value):
    """The row's groups of roles from a Tcl list of two-slot lists."""
    return [group.split() for group in re.findall(r"\{([^{}]*)\}", value[1:-1])]


def sections(path):
    text = open(path).read()
    found = {"TRACKS": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    found["units"] = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    found["die"] = [float(value) / found["units"] for value in die.groups()]
    for line in text.splitlines():
        if line.startswith("TRACKS "):
            found["TRACKS"].append(line.split())
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        body = match.group(1) if match else ""
        found[name] = [statement.split() for statement in body.split(";") if statement.strip().startswith("-")]
    return found


def point_after(words, keys):
    for index, word in enumerate(words):
        if word in keys:
            return float(words[index + 2]), float(words[index + 3]), words[index + 5], word
    return None


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def check_outline(floorplan, cells, settings):
    margin = float(settings["core_margin"])
    die = floorplan["die"]
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    width = core[2] - core[0]
    height = core[3] - core[1]
    used = 0.0
    for words in floorplan["COMPONENTS"]:
        cell = cells[words[2]]
        if "WELLTAP" not in cell["class"] and "ENDCAP" not in cell["class"]:
            used += cell["width"] * cell["height"]
    utilization = used / (width * height)
    print(f"      die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {width:.3f} x {height:.3f} um")
    report("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.2f}% of the core, target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.1f}")
    aspect = width / height
    report("aspect ratio", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
           f"{aspect:.3f}, target {ASPECT_RATIO} +- {ASPECT_TOLERANCE}")
    report("settings", settings.get("core_utilization") == f"{UTILIZATION:.2f}" and settings.get("aspect_ratio") == str(ASPECT_RATIO),
           f"core_utilization {settings.get('core_utilization')}, aspect_ratio {settings.get('aspect_ratio')}")
    return core


def check_macros(placed, cells, core, lanes, settings):
    units = placed["units"]
    macros = []
    for words in placed["COMPONENTS"]:
        if cells[words[2]]["class"].startswith("BLOCK"):
            x, y, orientation, status = point_after(words, ("FIXED", "PLACED", "FIRM"))
            halo = [float(value) / units for value in words[words.index("HALO") + 1:words.index("HALO") + 5]] if "HALO" in words else []
            price = re.search(r"lane\W*(\d+)\W.*u_price", words[1])
            adjacency = re.search(r"u_adjacency_(\d+)", words[1])
            role = f"P{price.group(1)}" if price else f"A{adjacency.group(1)}" if adjacency else words[1]
            macros.append({"name": words[1], "master": words[2], "x": x / units, "y": y / units, "role": role,
                           "orientation": orientation, "status": status, "halo": halo,
                           "width": cells[words[2]]["width"]})
    macros.sort(key=lambda macro: macro["x"])
    groups = macro_groups(settings["macro_row"])
    expected = [role for group in groups for role in group if role != "-"]
    prices = sorted(role for role in expected if role.startswith("P"))
    report("macro roles", prices == sorted(f"P{lane}" for lane in range(lanes)) and len(expected) == lanes + 2,
           f"macro_row {' '.join(expected)} for {lanes} lanes and the adjacency pair")
    order = [macro["role"] for macro in macros]
    report("macro order", order == expected, f"{' '.join(order)} west to east, expected {' '.join(expected)}")
    bad = [macro["name"] for macro in macros if macro["orientation"] not in ("N", "FN")]
    report("macro orientation", not bad, f"{len(macros) - len(bad)} of {len(macros)} in R0 or MY" + (f", turned: {bad}" if bad else ""))
    bad = [macro["name"] for macro in macros if abs(macro["y"] - core[1]) > 0.001 or macro["status"] != "FIXED"]
    report("south row", not bad, f"{len(macros) - len(bad)} of {len(macros)} fixed on the core's south edge" + (f", off: {bad}" if bad else ""))

    # the pin edge of a group's west slot faces east (MY) and of its east slot
    # west (R0); a lone table's channel is the channel width from its pin edge,
    # clear up to the next macro or the core's edge
    by_role = {macro["role"]: macro for macro in macros}
    channel_width = float(settings["channel_width"])
    channels = []
    rooms = []
    facing = True
    for group in groups:
        west, east = (by_role.get(role) for role in group)
        if west and east:
            facing = facing and west["orientation"] == "FN" and east["orientation"] == "N"
            channels.append((west["x"] + west["width"], east["x"]))
            rooms.append(channels[-1][1] - channels[-1][0])
        elif west:
            facing = facing and west["orientation"] == "FN"
            edge = west["x"] + west["width"]
            channels.append((edge, edge + channel_width))
            rooms.append(min([macro["x"] for macro in macros if macro["x"] > west["x"]] + [core[2]]) - edge)
        elif east:
            facing = facing and east["orientation"] == "N"
            channels.append((east["x"] - channel_width, east["x"]))
            rooms.append(east["x"] - max([macro["x"] + macro["width"] for macro in macros if macro["x"] < east["x"]] + [core[0]]))
    paired = [all(role != "-" for role in group) for group in groups]
    fits = [CHANNEL_RANGE[0] <= room <= CHANNEL_RANGE[1] if pair else room >= channel_width for room, pair in zip(rooms, paired)]
    report("channels", facing and all(fits) and len(channels) == len(groups),
           f"{len(channels)} channels, pin edges {'face' if facing else 'do not face'} their channel, "
           + ", ".join(f"{room:.2f}" if pair else f"{room:.2f} (lone)" for room, pair in zip(rooms, paired)) + " um clear")
    bad = [macro["name"] for macro in macros if len(macro["halo"]) != 4 or min(macro["halo"]) <= 0]
    report("macro halos", not bad, f"{len(macros) - len(bad)} of {len(macros)} have a halo" + (f", missing: {bad}" if bad else ""))
    blockages = []
    for words in placed["BLOCKAGES"]:
        if words[1] == "PLACEMENT" and "RECT" in words:
            start = words.index("RECT")
            blockages.append([float(words[index]) / units for index in (start + 2, start + 3, start + 6, start + 7)])
    macro_top = core[1] + max(cells[macro["master"]]["height"] for macro in macros)
    tolerance = 0.001
    covered = sum(1 for west, east in channels
                  if any(box[0] <= west + tolerance and box[2] >= east - tolerance and box[1] <= macro_top + 0.5 and box[3] > macro_top
                         for box in blockages))
    report("channel mouths", covered == len(channels), f"{covered} of {len(channels)} mouths under a placement blockage")
    kept = sum(1 for west, east in channels
               if any(box[0] <= west + tolerance and box[2] >= east - tolerance and box[1] <= core[1] + 0.5 and box[3] >= macro_top - 0.5
                      for box in blockages))
    report("channel keep-outs", kept == len(channels), f"{kept} of {len(channels)} channels under a placement blockage")


def check_pins(placed):
    units = placed["units"]
    die = placed["die"]
    sides = {}
    layers = {}
    clock_y = None
    for words in placed["PINS"]:
        name = words[1]
        if "SPECIAL" in words:
            for index, word in enumerate(words):
                if word == "LAYER":
                    layers.setdefault(name, set()).add(words[index + 1])
            continue
        x, y, _, _ = point_after(words, ("FIXED", "PLACED"))
        x, y = x / units, y / units
        layers.setdefault(name, set()).add(words[words.index("LAYER") + 1])
        sides[name] = "west" if x < die[0] + 1 else "east" if x > die[2] - 1 else "south" if y < die[1] + 1 else "north"
        if name == "clk":
            clock_y = y
    misplaced = []
    for name, side in sides.items():
        base = name.split("[")[0]
        wanted = "west" if any(fnmatch.fnmatchcase(base, pattern) for pattern in WEST_PORTS) else \
                 "east" if any(fnmatch.fnmatchcase(base, pattern) for pattern in EAST_PORTS) else "none"
        if side != wanted:
            misplaced.append(f"{name} on {side}, wanted {wanted}")
    report("pin sides", not misplaced, f"{len(sides) - len(misplaced)} of {len(sides)} signal pins on their edge" + (f", {misplaced[:5]}" if misplaced else ""))
    middle = (die[1] + die[3]) / 2
    report("clock pin", clock_y is not None and abs(clock_y - middle) <= CLOCK_PIN_TOLERANCE,
           f"clk at y {clock_y} um, middle of the west edge {middle:.2f} um +- {CLOCK_PIN_TOLERANCE}")
    supply = {name: layer for name, layer in layers.items() if name in ("VDD", "VSS")}
    report("supply pins", set(supply) == {"VDD", "VSS"} and all(layer == {"M7"} for layer in supply.values()),
           ", ".join(f"{name} on {' '.join(sorted(layer))}" for name, layer in sorted(supply.items())) or "none")
    high = sorted({layer for layer_set in layers.values() for layer in layer_set if layer_number(layer) > TOP_LAYER})
    report("pin layers", not high, "all pins on M7 or below" if not high else f"pins on {high}")


def check_pin_table(placed, path):
    # a level whose pins stand at the places of its released views
    units = placed["units"]
    wanted = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, layer, x, y, width, height = line.split()
        wanted[name] = (layer, float(x), float(y), float(width), float(height))
    found = {}
    for words in placed["PINS"]:
        if "SPECIAL" in words:
            continue
        layer = words[words.index("LAYER") + 1]
        corner = words.index("LAYER") + 2
        x1, y1, x2, y2 = (float(words[corner + offset]) for offset in (1, 2, 5, 6))
        x, y, orientation, _ = point_after(words, ("FIXED", "PLACED"))
        if orientation != "N":
            found[words[1]] = (layer, orientation)
            continue
        found[words[1]] = (layer, (x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units,
                           (x2 - x1) / units, (y2 - y1) / units)
    moved = [name for name in sorted(set(wanted) | set(found))
             if name not in wanted or name not in found or len(found[name]) != 5
             or found[name][0] != wanted[name][0]
             or any(abs(a - b) > 0.5 / units for a, b in zip(found[name][1:], wanted[name][1:]))]
    report("pin places", not moved, f"{len(found) - len(set(moved) & set(found))} of {len(found)} signal pins "
           f"at their places in {os.path.basename(path)}, which lists {len(wanted)}" + (f", not: {moved[:5]}" if moved else ""))


def check_layers(placed, settings, layers):
    report("routing layers", settings.get("signal_layers") == SIGNAL_LAYERS,
           f"signal_layers {settings.get('signal_layers')}, target {SIGNAL_LAYERS}")
    high = sorted({words[-2] for words in placed["TRACKS"] if layer_number(words[-2]) > TOP_LAYER})
    high += sorted({layer for layer in layers if layer_number(layer) > TOP_LAYER and layer_number(layer) < 99})
    report("metal stack", not high, "no tracks or technology layers above M7" if not high else f"above M7: {sorted(set(high))}")


def check_straps(path, core, layers):
    for name in STRAP_LAYERS:
        taken, total, straps = strap_share(path, name, {"direction": "", **layers[name]}, core)
        share = taken / total if total else 1.0
        report(f"strap share {name}", total > 0 and share <= STRAP_SHARE,
               f"{taken} of {total} tracks under {straps} straps, {100 * share:.1f}%, limit {100 * STRAP_SHARE:.0f}%")

def check_scan(placed, chain_limit):
    masters = {words[1]: words[2] for words in placed["COMPONENTS"]}
    plain = [name for name, master in masters.items() if PLAIN_FLOP.match(master)]
    scan = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    unscanned = [name for name, master in masters.items() if UNSCANNED_FLOP.match(master)]
    report("scan flops", not plain and len(unscanned) <= UNSCANNED_FLOPS,
           f"{len(scan)} scan flops, {len(plain)} plain, {len(unscanned)} with asynchronous clear (at most {UNSCANNED_FLOPS})")
    pin_net = {}
    net_loads = {}
    for words in placed["NETS"]:
        net = words[1]
        # a routed layout's wiring follows the connections after a '+'
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split(" + ")[0])
        net_loads[net] = connections
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    def clock_port(net, seen=()):
        for instance, pin in net_loads.get(net, []):
            if instance == "PIN":
                return pin
            if pin == "GCLK":
                return clock_port(pin_net.get((instance, "CLK")), seen + (net,))
            if pin == "Y" and REPEATER.match(masters.get(instance, "")) and net not in seen:
                return clock_port(pin_net.get((instance, "A")), seen + (net,))
        return None

    chains = []
    mixed = []
    ends = []
    for words in placed["PINS"]:
        if not words[1].startswith("scan_in"):
            continue
        net = pin_net.get(("PIN", words[1]))
        flops = []
        visited = set()
        # repair buffers of a routed layout can branch a flop's output, so
        # every repeater of the net is searched for the next flop
        while net and net not in visited:
            visited.add(net)
            following = None
            search = [net]
            while search and following is None:
                branch = search.pop(0)
                for instance, pin in net_loads.get(branch, []):
                    if instance in scan and pin == "SI":
                        flops.append(instance)
                        following = pin_net.get((instance, "QN"))
                        break
                    if instance != "PIN" and REPEATER.match(masters.get(instance, "")) and pin == "A":
                        output = pin_net.get((instance, "Y"))
                        if output and output not in visited:
                            visited.add(output)
                            search.append(output)
            net = following
        if not flops:
            continue
        chains.append(len(flops))
        if len({clock_port(pin_net.get((flop, "CLK"))) for flop in flops}) != 1:
            mixed.append(words[1])
        if "stage_1" in flops[-1]:
            ends.append(words[1])
    if not chains:
        print(f"note  scan chains: not stitched yet, {len(scan)} scan flops wait for chains")
        return
    report("scan chains", max(chains) <= chain_limit and sum(chains) == len(scan),
           f"{len(chains)} chains, longest {max(chains)} (at most {chain_limit}), {sum(chains)} of {len(scan)} flops on a chain")
    report("chain clocks", not mixed, "one clock domain in each chain" if not mixed else f"mixed clocks from {mixed[:5]}")
    report("chain ends", not ends, "no chain ends on a synchronizer's first stage" if not ends else f"ending on a first stage: {ends[:5]}")


def design_lanes(path):
    with open(path) as handle:
        match = re.search(r"^`define IPE_LANES\s+(\d+)\s*$", handle.read(), re.M)
    if not match:
        sys.exit(f"no lane count in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", required=True, help="settings, each overlaying those before it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chain-limit", type=int, default=CHAIN_LENGTH, help="flops a scan chain")
    parser.add_argument("--lanes", type=int, help=f"lane count, by default the design's own from {LANES_HEADER}")
    parser.add_argument("--pin-table", help="pin, layer, centre and size of every signal pin, which the placed pins must match")
    arguments = parser.parse_args()
    if arguments.lanes is None:
        arguments.lanes = design_lanes(LANES_HEADER)

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    cells, layers = read_lef(arguments.lef)
    floorplan = sections(arguments.floorplan)
    placed = sections(arguments.placed)

    core = check_outline(floorplan, cells, settings)
    check_macros(placed, cells, core, arguments.lanes, settings)
    check_pins(placed)
    if arguments.pin_table:
        check_pin_table(placed, arguments.pin_table)
    check_layers(placed, settings, layers)
    check_straps(arguments.placed, core, layers)
    check_scan(placed, arguments.chain_limit)

    if failures:
        print(f"floorplan check failed: {', '.join(failures)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
