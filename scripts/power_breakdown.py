#!/usr/bin/env python3
"""Full-load power of one sign-off run by kind of cell and by unit, from its power/instances.tsv."""
import argparse
import collections
import csv
import re
import sys

KINDS = ("macro", "clock", "register", "logic", "other")


def kind_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(s?lgcp|slgcp)", cell) or re.match(r"(clkbuf|clkload|clkinv)", instance) \
            or instance.endswith("_clock") or "_clock_" in instance:
        return "clock"
    if re.match(r"sg13g2_(s?df|s?dl|dll)", cell):
        return "register"
    if re.match(r"sg13g2_(fill|decap|tie|antenna)", cell):
        return "other"
    return "logic"


# Registers and macros keep the RTL's instance path, so the leading name is their unit. Logic and clock cells
# take names of the tools' own, and are counted by kind only.
def unit_of(instance):
    plain = instance.replace("\\", "")
    match = re.match(r"(u_[a-z0-9_]+|g_[a-z_]+\[\d+\])", plain)
    return match.group(1) if match else "(level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    by_kind = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    rows = 0
    with open(args.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"FAIL power breakdown: {args.instances} has no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except ValueError:
                sys.exit(f"FAIL power breakdown: unread power {row['total_w']!r} of {row['instance']}")
            kind = kind_of(row["instance"], row["cell"])
            by_kind[kind] += watts
            if kind in ("macro", "register"):
                by_unit[unit_of(row["instance"])][kind] += watts
            rows += 1
    if rows == 0:
        sys.exit(f"FAIL power breakdown: {args.instances} lists no instance")

    total = sum(by_kind.values())
    print(f"{args.label}total\t{total * 1e3:.3f} mW")
    for kind in KINDS:
        if by_kind[kind]:
            print(f"{args.label}kind\t{kind}\t{by_kind[kind] * 1e3:.3f} mW\t{100 * by_kind[kind] / total:.1f}%")
    for unit, kinds in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        watts = sum(kinds.values())
        if watts * 1e3 >= 0.005:
            parts = " ".join(f"{kind} {kinds[kind] * 1e3:.3f}" for kind in KINDS if kinds[kind])
            print(f"{args.label}unit\t{unit}\t{watts * 1e3:.3f} mW\t{parts}")


if __name__ == "__main__":
    main()
