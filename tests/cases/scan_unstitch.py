#!/usr/bin/env python3
import re
import sys

# A copy of the netlist in which every scan flop's scan data input takes its own output, as the scan swap
# leaves the flops before the chains are stitched. The scan shift check must fail on it.

FLOP = re.compile(r"(sg13g2_sdf\w+\s+(?:\\\S+|\S+)\s*\()(.*?)(\);)", re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)")


def hold(match):
    pins = {name: net for name, net in PIN.findall(match.group(2))}
    if "Q" not in pins or "SCD" not in pins:
        sys.exit(f"scan flop without Q or SCD: {match.group(1)}")
    body = re.sub(r"\.SCD\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", lambda _: f".SCD({pins['Q']})", match.group(2))
    return match.group(1) + body + match.group(3)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_unstitch.py NETLIST COPY")
    with open(sys.argv[1]) as stream:
        text = stream.read()
    copy, count = FLOP.subn(hold, text)
    if count == 0:
        sys.exit(f"no scan flop in {sys.argv[1]}")
    with open(sys.argv[2], "w") as stream:
        stream.write(copy)
    print(f"{count} scan flops hold their own output in {sys.argv[2]}")


main()
