#!/usr/bin/env python3

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy

# bins of the fullest horizontal edge of a gcell, its wires against the
# tracks left to them, with the colour and
# opacity drawn for each
BINS = [
    (0.75, (255, 200, 0, 110)),
    (1.00, (255, 60, 0, 230)),
]
OVER = (255, 0, 255, 255)
HORIZONTAL = {"H"}


def read_map(path):
    grid_x = grid_y = die = None
    edges = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = [int(word) for word in words[1:5]]
            elif words[0] == "grid_x":
                grid_x = numpy.array([int(word) for word in words[1:]])
            elif words[0] == "grid_y":
                grid_y = numpy.array([int(word) for word in words[1:]])
            elif words[0] == "edge":
                layer, direction = words[1], words[2]
                column, row, capacity, usage, wires = (int(word) for word in words[3:8])
                edges.append((layer, direction, column, row, capacity, usage, wires))
    if die is None or grid_x is None or grid_y is None or not edges:
        sys.exit(f"{path}: no die, gcell grid or edges")
    return die, grid_x, grid_y, edges


def image_size(path):
    result = subprocess.run(["magick", "identify", "-format", "%w %h", str(path)],
                            capture_output=True, text=True, check=True)
    width, height = (int(word) for word in result.stdout.split())
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="gcell edges written by flow/route_map.tcl")
    parser.add_argument("--base", required=True, help="placement picture of the whole die")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    die, grid_x, grid_y, edges = read_map(args.map)
    ratio = numpy.zeros((len(grid_x), len(grid_y)))
    over = []
    layers = set()
    for layer, direction, column, row, capacity, usage, wires in edges:
        if direction not in HORIZONTAL or capacity <= 0:
            continue
        layers.add(layer)
        # the router counts blockages and its reserve as usage, so the
        # tracks left to wires are those free plus those the wires take
        tracks = capacity - usage + wires
        if tracks > 0:
            ratio[column, row] = max(ratio[column, row], wires / tracks)
        elif wires > 0:
            ratio[column, row] = 2.0
        if wires > 0 and usage > capacity:
            over.append((column, row))
    if not layers:
        sys.exit(f"{args.map}: no horizontal edges with tracks")

    # each pixel takes the bin of the gcell under its centre
    width, height = image_size(args.base)
    x = (numpy.arange(width) + 0.5) / width * (die[2] - die[0]) + die[0]
    y = die[3] - (numpy.arange(height) + 0.5) / height * (die[3] - die[1])
    columns = numpy.clip(numpy.searchsorted(grid_x, x, side="right") - 1, 0, len(grid_x) - 1)
    rows = numpy.clip(numpy.searchsorted(grid_y, y, side="right") - 1, 0, len(grid_y) - 1)
    cell_ratio = ratio[columns[None, :], rows[:, None]]
    overlay = numpy.zeros((height, width, 4), dtype=numpy.uint8)
    for limit, colour in BINS:
        overlay[cell_ratio >= limit] = colour
    overlay[cell_ratio > 1.0] = OVER

    # edges over capacity are small at this scale, so each gets a ring
    draw = []
    for column, row in over:
        centre_x = (grid_x[column] - die[0]) / (die[2] - die[0]) * width
        centre_y = height - (grid_y[row] - die[1]) / (die[3] - die[1]) * height
        draw += ["-draw", f"circle {centre_x:.0f},{centre_y:.0f} {centre_x + 9:.0f},{centre_y:.0f}"]

    with tempfile.TemporaryDirectory() as folder:
        pam = Path(folder) / "overlay.pam"
        with open(pam, "wb") as handle:
            handle.write(f"P7\nWIDTH {width}\nHEIGHT {height}\nDEPTH 4\nMAXVAL 255\n"
                         "TUPLTYPE RGB_ALPHA\nENDHDR\n".encode())
            handle.write(overlay.tobytes())
        command = ["magick", args.base, "-colorspace", "Gray", "-evaluate", "multiply", "0.55",
                   "-colorspace", "sRGB", str(pam), "-compose", "over", "-composite",
                   "-fill", "none", "-stroke", "white", "-strokewidth", "2", *draw]
        if args.title:
            command += ["-stroke", "none", "-fill", "white", "-font", "DejaVu-Sans", "-pointsize", str(max(14, width // 45)),
                        "-gravity", "northwest", "-annotate", "+8+6", args.title]
        subprocess.run(command + [args.output], check=True)
    print(f"{args.output}: {len(over)} edges over capacity on {', '.join(sorted(layers))}; "
          f"gcells at 75% or more {int((ratio >= 0.75).sum())}, full {int((ratio >= 1.0).sum())}")


if __name__ == "__main__":
    main()
