#!/usr/bin/env python3
import re
import sys

# A copy of a netlist in which the flop that drives NET has its reset pin tied inactive, so that a core reset
# leaves it unknown. The flag probe of the four-state reset check must fail on it.

INSTANCE = re.compile(r"^\s*sg13g2_s?dfrbp\w*\s+[^;]*;", re.M)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flag_unreset_netlist.py NETLIST NET COPY")
    source, net, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()

    # an escaped name ends at the first white space
    output = re.compile(r"\.Q\(\s*" + re.escape(net) + (r"\s*\)" if not net.startswith("\\") else r"\s+\)"))
    drivers = [match for match in INSTANCE.finditer(text) if output.search(match.group())]
    if len(drivers) != 1:
        sys.exit(f"{source}: {len(drivers)} flops with a reset drive {net}, not one")

    driver = drivers[0]
    cell, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", driver.group())
    if count != 1:
        sys.exit(f"{source}: the flop that drives {net} has no reset pin")
    with open(target, "w") as stream:
        stream.write(text[:driver.start()] + cell + text[driver.end():])
    print(f"{cell.split()[1]} keeps its state through the core reset in {target}")


main()
