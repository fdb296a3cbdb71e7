#!/usr/bin/env python3
"""Hold a layout to the targets that sign-off does not measure."""

import argparse
import os
import re
import sys

from lef_reader import read_lef
from strap_share import STRAP_LAYERS, STRAP_SHARE, strap_share

SLVT_SHARE = 0.28
TOP_METAL = 7
UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.005
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_CLASS = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def report(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def read_cells_and_layers(paths):
    cells, layers = read_lef(paths)
    for cell in cells.values():
        cell["area"] = cell["width"] * cell["height"]
    for layer in layers.values():
        layer.setdefault("direction", "")
    return cells, layers


def read_def(path):
    text = open(path).read()
    found = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)), "rows": []}
    for line in text.splitlines():
        words = line.split()
        if line.startswith("ROW "):
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            found["rows"].append((x, y, x + count * step, y))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    found["components"] = [statement.split()[1:3] for statement in section.group(1).split(";")
                           if statement.strip().startswith("-")] if section else []
    return found


def core_area(layout):
    # rows span the core; the highest row adds one row height above its origin
    units = layout["units"]
    rows = layout["rows"]
    heights = sorted({row[1] for row in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(row[0] for row in rows) / units, heights[0] / units,
            max(row[2] for row in rows) / units, (heights[-1] + height) / units)


def physical(master, cells):
    return PHYSICAL_NAME.match(master) or any(cells.get(master, {}).get("class", "").startswith(kind)
                                              for kind in PHYSICAL_CLASS)


def standard_cells(masters, cells):
    return [master for master in masters
            if not cells.get(master, {}).get("class", "").startswith("BLOCK") and not physical(master, cells)]


def check_slvt(layout, cells, netlist):
    # taps, fill and decap carry no logic and are never chosen by Vt, so they are left
    # out of the count, as the sign-off placement figures leave them out
    sources = [("DEF", [master for _, master in layout["components"]])]
    if netlist:
        text = open(netlist).read()
        sources.append(("netlist", re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", text, re.M)))
    for source, masters in sources:
        logic = standard_cells(masters, cells)
        slvt = sum(1 for master in logic if SLVT_CELL.search(master))
        share = slvt / len(logic) if logic else 1.0
        report(f"SLVT share ({source})", bool(logic) and share <= SLVT_SHARE,
               f"{slvt} of {len(logic)} standard cells, {100 * share:.1f}%, limit {100 * SLVT_SHARE:.0f}%")


def check_straps(path, layers, core):
    for name in STRAP_LAYERS:
        taken, total, straps = strap_share(path, name, layers[name], core)
        share = taken / total if total else 1.0
        report(f"strap share {name}", total > 0 and share <= STRAP_SHARE,
               f"{taken} of {total} tracks under {straps} straps, {100 * share:.1f}%, limit {100 * STRAP_SHARE:.0f}%")

def read_layer_map(path):
    # layer properties name each layer as "80 / 0 M8 drawing"
    names = {}
    for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)", open(path).read()):
        names.setdefault(int(number), name)
    return names


def check_gds(path, layer_map):
    import klayout.db as db

    names = read_layer_map(layer_map)
    layout = db.Layout()
    layout.read(path)
    above = {}
    unmapped = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get(info.layer, "")
        match = re.match(r"^([MV])(\d+)$", name)
        high = match and int(match.group(2)) >= (TOP_METAL + 1 if match.group(1) == "M" else TOP_METAL)
        for top in layout.top_cells():
            shapes = top.begin_shapes_rec(index)
            if shapes.at_end():
                continue
            if not name:
                unmapped.add(f"{info.layer}/{info.datatype}")
            elif high:
                count = 0
                while not shapes.at_end():
                    count += 1
                    shapes.next()
                key = f"{name} ({info.layer}/{info.datatype})"
                above[key] = above.get(key, 0) + count
    tops = " ".join(cell.name for cell in layout.top_cells())
    detail = "no shapes above M7" if not above else ", ".join(f"{count} shapes on {name}" for name, count in sorted(above.items()))
    if unmapped:
        detail += f"; layers outside the map: {' '.join(sorted(unmapped))}"
    report("metal stack (GDS)", not above and bool(tops), f"{detail}, top cell {tops or 'none'}")


def check_utilization(floorplan, cells):
    core = core_area(floorplan)
    area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(cells[master]["area"] for _, master in floorplan["components"]
               if master in cells and not physical(master, cells))
    unknown = sorted({master for _, master in floorplan["components"] if master not in cells})
    share = used / area
    report("starting utilization", not unknown and abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{used:.1f} um2 of cells and macros in a core of {area:.1f} um2, {100 * share:.2f}%, "
           f"target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.1f}"
           + (f"; masters missing from the LEF: {' '.join(unknown[:3])}" if unknown else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--gds")
    parser.add_argument("--layer-map")
    arguments = parser.parse_args()

    missing = [path for path in [arguments.def_file, arguments.floorplan, arguments.netlist]
               if path and not os.path.isfile(path)]
    if missing:
        report("inputs", False, f"missing {' '.join(missing)}")
        return 1
    cells, layers = read_cells_and_layers(arguments.lef)
    layout = read_def(arguments.def_file)
    floorplan = read_def(arguments.floorplan)

    check_slvt(layout, cells, arguments.netlist)
    check_straps(arguments.def_file, layers, core_area(layout))
    if arguments.gds and os.path.isfile(arguments.gds):
        check_gds(arguments.gds, arguments.layer_map)
    else:
        report("metal stack (GDS)", False, f"no GDS at {arguments.gds}")
    check_utilization(floorplan, cells)

    if failures:
        print(f"target check failed: {', '.join(failures)}")
        return 1
    print("target check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
