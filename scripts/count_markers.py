#!/usr/bin/env python3
"""Count the markers of KLayout report databases (.lyrdb) by category.

Prints one line a category with markers and a total a file, and exits 1 when any
file holds a marker, and 2 when a file is missing or cannot be read.
"""
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def count(path):
    root = ET.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path}: not a report database (root {root.tag})")
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    found = Counter()
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            raise ValueError(f"{path}: an item without a category")
        found[category.strip("'")] += 1
    return found


def main(paths):
    if not paths:
        print("FAIL no report database given")
        return 2
    status = 0
    for path in paths:
        try:
            found = count(path)
        except (OSError, ET.ParseError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            return 2
        for category, number in sorted(found.items()):
            print(f"{path}: {category} {number}")
        total = sum(found.values())
        print(f"{'FAIL' if total else 'PASS'} {path}: {total} markers")
        if total:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
