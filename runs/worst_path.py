#!/usr/bin/env python3
"""Print the path of least slack from a timing report of full paths."""
import argparse
import re
import sys


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint: ") and match:
            yield float(match.group(1)), block.rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    with open(args.report) as handle:
        found = list(paths(handle.read()))
    if not found:
        sys.exit(f"{args.report}: no path with a slack line")
    print(min(found, key=lambda item: item[0])[1])


if __name__ == "__main__":
    main()
