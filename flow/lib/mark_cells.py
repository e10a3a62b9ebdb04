#!/usr/bin/env python3
"""Rings round listed cells on a layout picture: the picture's area and resolution and a DEF's placements give
each cell's pixel, and ImageMagick draws the rings."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-file", required=True)
    parser.add_argument("--cells", required=True, help="file of cell names, one a line")
    parser.add_argument("--log", required=True, help="the picture's log, which gives its area in um")
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--radius", type=int, default=24)
    args = parser.parse_args()

    area = re.search(r"area (\S+) (\S+) (\S+) (\S+) um", open(args.log).read())
    if area is None:
        sys.exit(f"{args.log} gives no area")
    x_min, y_min, x_max, y_max = map(float, area.groups())
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    names = [line.strip() for line in open(args.cells) if line.strip()]
    draws = []
    for name in names:
        pattern = r"^\s*-\s+" + re.escape(name) + r"\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        match = re.search(pattern, text, re.M | re.S)
        if match is None:
            sys.exit(f"{name} is not placed in {args.def_file}")
        x = (int(match.group(1)) / units - x_min) / args.resolution
        y = (y_max - int(match.group(2)) / units) / args.resolution
        draws += ["-draw", f"circle {x:.0f},{y:.0f} {x + args.radius:.0f},{y:.0f}"]
    subprocess.run(["convert", args.picture, "-stroke", "red", "-strokewidth", "5", "-fill", "none", *draws,
                    args.output], check=True)
    print(f"{len(names)} cells ringed in {args.output}")


if __name__ == "__main__":
    main()
