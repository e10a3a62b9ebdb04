#!/usr/bin/env python3
"""Nets of a routed DEF with wire or vias on any of the given layers, one name a line, as the database names them."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: held_nets.py DEF OUTPUT LAYER...")
    path, output, layers = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"{path}: no NETS section")
    layer = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\b[^\n]*?(?:\)\s*(\w+)\s*$|$)", re.M)
    held = []
    count = 0
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        count += 1
        name, body = match.groups()
        found = set()
        for element in layer.finditer(body):
            found.add(element.group(1))
            if element.group(2):
                found.add(element.group(2))
        if any(any(word == wanted or word.startswith(wanted + "_") for wanted in layers) for word in found):
            held.append(name)
    if count == 0:
        sys.exit(f"{path}: no nets read")
    with open(output, "w") as stream:
        stream.write("\n".join(held) + "\n")
    print(f"{len(held)} of {count} nets reach {' '.join(layers)}")


if __name__ == "__main__":
    main()
