#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one top cell, by an XOR of each layer. With --allowed, a
difference on any other layer fails."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", help="KLayout layer map or the kit's .map file, to name the layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allowed", nargs="*", help="LAYER/DATATYPE pairs that may differ")
    parser.add_argument("--only", nargs="*", help="LAYER/DATATYPE pairs to compare, all by default")
    args = parser.parse_args()

    names = {}
    if args.map:
        for line in open(args.map):
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
                names.setdefault((int(fields[2]), int(fields[3])), f"{fields[0]} {fields[1]}")
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"FAIL gds layers: {path} has no cell {args.top}")
            return 1
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if args.only:
        wanted = {tuple(int(part) for part in pair.split("/")) for pair in args.only}
        keys &= wanted
        if not keys:
            print(f"FAIL gds layers: neither file has any of {' '.join(args.only)}")
            return 1
    allowed = {tuple(int(part) for part in pair.split("/")) for pair in args.allowed or []}

    # Deep regions keep the cells' hierarchy, so that only the wiring, which differs, is compared flat.
    stores = []
    for layout in layouts:
        store = db.DeepShapeStore()
        store.threads = args.threads
        stores.append(store)
    changed = 0
    failed = 0
    for key in sorted(keys):
        regions = []
        for layout, store in zip(layouts, stores):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.cell(args.top).begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        label = names.get(key, "")
        status = "differs" if count else "same"
        if count:
            changed += 1
        print(f"LAYER {key[0]}/{key[1]} {label}: {status}, {count} shapes in the XOR, "
              f"{difference.area() * layouts[0].dbu ** 2:.3f} um2")
        if count and args.allowed is not None and key not in allowed:
            print(f"FAIL gds layers: {key[0]}/{key[1]} {label} differs, and may not")
            failed += 1
    print(f"INFO gds layers: {changed} of {len(keys)} layers differ")
    if args.allowed is not None and failed == 0:
        print(f"PASS gds layers: every layer that differs is among {' '.join(args.allowed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
