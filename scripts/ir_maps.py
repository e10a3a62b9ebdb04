#!/usr/bin/env python3
import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

MAP_BINS = 250
BIN_PIXELS = 4
FILL_REACH_UM = 10.0
BAR_PIXELS = 24
EMPTY = (40, 40, 40)
LIMIT_MARK = (255, 255, 255)

# colour ramp from no drop to the top of the scale
RAMP = [(0.0, (0, 0, 128)), (0.25, (0, 128, 255)), (0.5, (0, 200, 80)), (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]


class Unreadable(Exception):
    pass


def colour(share):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def read_voltages(path):
    """(x, y, volts) of every pin row of the solver's voltage file."""
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise Unreadable(f"{path} lacks the columns {', '.join(sorted(wanted))}")
        for row in reader:
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line {reader.line_num} is not a pin row")
    if not points:
        raise Unreadable(f"{path} holds no voltages")
    return points


def worst_point(points, reference):
    return max(points, key=lambda point: abs(point[2] - reference))


def draw(points, reference, scale, limit, path):
    """Maps the worst drop in each bin on a scale from no drop to scale volts, with the limit marked on the bar
    where it lies within the scale."""
    x_low = min(x for x, _, _ in points)
    y_low = min(y for _, y, _ in points)
    x_span = max(x for x, _, _ in points) - x_low
    y_span = max(y for _, y, _ in points) - y_low
    step = max(x_span, y_span) / (MAP_BINS - 1) if max(x_span, y_span) > 0 else 1.0
    columns = int(x_span / step) + 1
    rows = int(y_span / step) + 1
    worst = {}
    for x, y, volts in points:
        cell = (int((x - x_low) / step), int((y - y_low) / step))
        worst[cell] = max(worst.get(cell, 0.0), abs(volts - reference))

    # Bins between cell rows hold no pin, so each empty bin within reach of full ones takes their worst.
    for _ in range(math.ceil(FILL_REACH_UM / step)):
        grown = dict(worst)
        for column in range(columns):
            for row in range(rows):
                if (column, row) in worst:
                    continue
                near = [worst[(column + dx, row + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        if (column + dx, row + dy) in worst]
                if near:
                    grown[(column, row)] = max(near)
        worst = grown

    # map with the north edge at the top, then a colour bar from no drop at the bottom, marked at each quarter
    # and at the limit
    width = columns * BIN_PIXELS
    height = rows * BIN_PIXELS
    gap = BAR_PIXELS // 2
    pixels = [[EMPTY] * (width + gap + BAR_PIXELS) for _ in range(height)]
    for (column, row), drop in worst.items():
        shade = colour(drop / scale)
        for y in range((rows - 1 - row) * BIN_PIXELS, (rows - row) * BIN_PIXELS):
            pixels[y][column * BIN_PIXELS:(column + 1) * BIN_PIXELS] = [shade] * BIN_PIXELS
    limit_row = height - 1 - round((height - 1) * limit / scale) if limit <= scale else None
    quarter_rows = {height - 1 - round((height - 1) * quarter / 4) for quarter in (1, 2, 3)}
    for y in range(height):
        pixels[y][width + gap:] = [colour((height - 1 - y) / max(height - 1, 1))] * BAR_PIXELS
        if y in quarter_rows:
            pixels[y][width + gap:width + gap + BAR_PIXELS // 3] = [EMPTY] * (BAR_PIXELS // 3)
        if limit_row is not None and abs(y - limit_row) <= 1:
            pixels[y][width + gap:] = [LIMIT_MARK] * BAR_PIXELS
    write_png(path, width + gap + BAR_PIXELS, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="the level, as its sign-off configuration names it")
    parser.add_argument("--run", required=True, help="the level's sign-off output folder")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for its voltage")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--power", default=["VDD"], nargs="+")
    parser.add_argument("--ground", default=["VSS"], nargs="+")
    parser.add_argument("--picture", default="{block}_{net}.png",
                        help="name of each picture, from {block}, {net} and {rail} (the net in lower case)")
    parser.add_argument("--scale", choices=("limit", "worst"), default="limit",
                        help="top of the colour scale: the limit or each net's worst drop, whichever is larger, "
                             "or the worst drop of all the level's nets")
    options = parser.parse_args()

    try:
        with open(f"signoff/{options.block}.limits.toml", "rb") as stream:
            limit_pct = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
        nominal = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", Path(options.liberty).read_text())
        if not nominal:
            raise Unreadable(f"{options.liberty} states no nom_voltage")
        supply = float(nominal.group(1))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, Unreadable) as error:
        print(f"FAIL ir {options.block}: cannot run: {error}")
        return 1

    Path(options.out).mkdir(parents=True, exist_ok=True)
    failed = False
    limit = supply * limit_pct / 100.0
    nets = {}
    for net, reference in [(net, supply) for net in options.power] + [(net, 0.0) for net in options.ground]:
        try:
            nets[net] = (read_voltages(Path(options.run) / "ir" / f"{net}.voltage.csv"), reference)
        except (OSError, Unreadable) as error:
            print(f"FAIL ir {options.block} {net}: cannot run: {error}")
            failed = True
    level_worst = max((abs(worst_point(points, reference)[2] - reference) for points, reference in nets.values()),
                      default=0.0)

    for net, (points, reference) in nets.items():
        picture = Path(options.out) / options.picture.format(block=options.block, net=net, rail=net.lower())
        x, y, volts = worst_point(points, reference)
        drop = abs(volts - reference)
        scale = max(limit, drop) if options.scale == "limit" else level_worst
        if scale <= 0.0:
            print(f"FAIL ir {options.block} {net}: no drop anywhere on the level, so no scale")
            failed = True
            continue
        try:
            draw(points, reference, scale, limit, picture)
        except OSError as error:
            print(f"FAIL ir {options.block} {net}: cannot run: {error}")
            failed = True
            continue
        print(f"PASS ir {options.block} {net}: {picture} from {len(points):,} pins, worst {drop * 1e3:.2f} mV "
              f"({100 * drop / supply:.3f}% of {supply:g} V) at ({x:g}, {y:g}) um, colours from 0 to "
              f"{100 * scale / supply:.3g}% ({scale * 1e3:.3g} mV), the {limit_pct:g}% limit "
              f"{'marked on the bar' if limit <= scale else 'above the scale'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
