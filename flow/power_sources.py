#!/usr/bin/env python3
"""Write the IR feed points, one for each power bump, on the M7 straps of a DEF."""

import argparse
import os
import re
import sys

RAILS = ("VDD", "VSS")


def special_wires(path, layer):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    wires = {rail: [] for rail in RAILS}
    if not section:
        return wires
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in RAILS:
            continue
        rail = words[1]
        index = 2
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or index + 2 >= len(words):
                index += 1
                continue
            wire_layer = words[index + 1]
            width = words[index + 2]
            index += 3
            points = []
            while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER"):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = float(x) if x != "*" else points[-1][0]
                    y = float(y) if y != "*" else points[-1][1]
                    points.append((x, y))
                    index += 4
                else:
                    index += 1
            if wire_layer != layer or not width.isdigit() or len(points) < 2:
                continue
            half = float(width) / 2
            # a path's ends are taken flush, which is the smaller of the two readings
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                elif y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    continue
                wires[rail].append(tuple(value / units for value in box))
    return wires


def centre_line(box, x, y):
    """Nearest point to (x, y) on the centre line of a wire."""
    x1, y1, x2, y2 = box
    if y2 - y1 >= x2 - x1:
        half = (x2 - x1) / 2
        return (x1 + x2) / 2, min(max(y, y1 + half), y2 - half)
    half = (y2 - y1) / 2
    return min(max(x, x1 + half), x2 - half), (y1 + y2) / 2


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def lattice(low, high, step):
    count = int((high - low) // step) + 1
    start = (low + high) / 2 - step * (count - 1) / 2
    return [start + step * index for index in range(count)]


def pad_points(boxes, centre, pad, step):
    """Points along the centre lines of the wires under a square pad."""
    x, y = centre
    half = pad / 2
    points = [centre]
    if pad <= 0:
        return points
    for box in boxes:
        x1, y1, x2, y2 = box
        if x2 < x - half or x1 > x + half or y2 < y - half or y1 > y + half:
            continue
        vertical = y2 - y1 >= x2 - x1
        if vertical:
            low, high = max(y1, y - half), min(y2, y + half)
        else:
            low, high = max(x1, x - half), min(x2, x + half)
        position = low
        while position <= high + 1e-9:
            point = ((x1 + x2) / 2, position) if vertical else (position, (y1 + y2) / 2)
            point = (round(point[0], 3), round(point[1], 3))
            if inside(box, *point) and point not in points:
                points.append(point)
            position += step
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=0.0,
                        help="landing pad edge in um, for studies; 0 feeds each bump at one point, "
                             "since no layer above M7 can carry a pad")
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--offset", choices=("y", "xy", "checkerboard"), default="y",
                        help="directions in which the VSS array is offset by half a pitch, or both rails "
                             "alternating on one grid at the pitch")
    parser.add_argument("--min-distance", type=float, default=0.0,
                        help="least distance in um between any two bumps, of either rail")
    arguments = parser.parse_args()

    # a failed run leaves no file behind, so that sign-off never reads stale points
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    if not os.path.isfile(arguments.def_file):
        print(f"FAIL  power sources: no DEF at {arguments.def_file}")
        return 1
    wires = special_wires(arguments.def_file, arguments.layer)
    missing = [rail for rail in RAILS if not wires[rail]]
    if missing:
        print(f"FAIL  power sources: no {arguments.layer} wires on {' '.join(missing)} in {arguments.def_file}")
        return 1

    # every rail has its own bump array at the pitch, centred on the straps, and the
    # VSS array sits half a pitch off in y (with --offset xy in x as well); a
    # checkerboard puts both rails on one grid at the pitch
    boxes = wires["VDD"] + wires["VSS"]
    checkerboard = arguments.offset == "checkerboard"
    step = arguments.pitch / 2
    row_step = arguments.pitch if checkerboard else step
    column_step = step if arguments.offset == "xy" else arguments.pitch
    columns = lattice(min(box[0] for box in boxes), max(box[2] for box in boxes), column_step)
    rows = lattice(min(box[1] for box in boxes), max(box[3] for box in boxes), row_step)
    sources = {rail: [] for rail in RAILS}
    bumps = []
    failed = False
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            if arguments.offset == "xy" and column % 2 != row % 2:
                continue
            rail = RAILS[(row + column) % 2 if checkerboard else row % 2]
            bumps.append((x, y))
            points = [centre_line(box, x, y) for box in wires[rail]]
            point = min(points, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
            distance = ((point[0] - x) ** 2 + (point[1] - y) ** 2) ** 0.5
            point = (round(point[0], 3), round(point[1], 3))
            own = any(inside(box, *point) for box in wires[rail])
            other = any(inside(box, *point) for name in RAILS if name != rail for box in wires[name])
            if distance > step or not own or other:
                print(f"FAIL  {rail} bump at {x:.3f} {y:.3f}: nearest {arguments.layer} point {point} "
                      f"{distance:.3f} um away" + (", on the other rail" if other else ""))
                failed = True
            else:
                # with a landing pad, every point of its net's strap under the pad
                for landed in pad_points(wires[rail], point, arguments.pad, arguments.step):
                    if landed not in sources[rail]:
                        sources[rail].append(landed)

    if arguments.min_distance > 0:
        closest = min(((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2) ** 0.5 for index, a in enumerate(bumps) for b in bumps[index + 1:])
        passed = closest >= arguments.min_distance - 1e-6
        print(f"{'pass' if passed else 'FAIL'}  bump spacing: {len(bumps)} bumps, closest two {closest:.3f} um apart, "
              f"at least {arguments.min_distance:g}")
        failed = failed or not passed

    for rail in RAILS:
        print(f"{'FAIL' if not sources[rail] else 'pass'}  {rail}: {len(sources[rail])} feed points on "
              f"{len(wires[rail])} {arguments.layer} wires")
        failed = failed or not sources[rail]
    if failed:
        return 1

    if arguments.pad > 0:
        landing = f"under the {arguments.pad:g} um landing pads of the power bumps"
    else:
        landing = "one for each power bump"
    if checkerboard:
        pattern = f"both rails alternating on one {arguments.pitch:g} um grid"
    else:
        pattern = f"{arguments.pitch:g} um apart on each rail, VSS offset by half a pitch in " \
                  + ("x and y" if arguments.offset == "xy" else "y")
    lines = [f"# generated by flow/power_sources.py from {arguments.def_file}: {arguments.layer} feed points",
             f"# {landing}, {pattern}",
             "[power]"]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines += [f'    ["{arguments.layer}", {x:.3f}, {y:.3f}],' for x, y in sources[rail]]
        lines.append("]")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
