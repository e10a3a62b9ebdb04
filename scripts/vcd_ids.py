#!/usr/bin/env python3
"""Copy a VCD file, giving every identifier code that starts with '#' a new code.

The power analysis reads a token that starts with '#' as a time, so a vector or
real value whose code starts with '#' stops it. Such codes are legal, and the
simulator hands them out like any other.
"""
import sys

PRINTABLE = [chr(code) for code in range(33, 127) if chr(code) != "#"]


def fresh_codes(used):
    length = 1
    while True:
        indices = [0] * length
        while True:
            code = "".join(PRINTABLE[index] for index in indices)
            if code not in used:
                yield code
            position = length - 1
            while position >= 0 and indices[position] == len(PRINTABLE) - 1:
                indices[position] = 0
                position -= 1
            if position < 0:
                break
            indices[position] += 1
        length += 1


def main(source_path, target_path):
    with open(source_path) as source:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            sys.exit(f"vcd_ids: {source_path} has no $enddefinitions")

        used = set()
        for line in header:
            fields = line.split()
            if fields and fields[0] == "$var":
                if len(fields) < 6:
                    sys.exit(f"vcd_ids: cannot read '{line.strip()}'")
                used.add(fields[3])
        codes = fresh_codes(used)
        renamed = {code: next(codes) for code in sorted(used) if code.startswith("#")}

        with open(target_path, "w") as target:
            for line in header:
                fields = line.split()
                if fields and fields[0] == "$var" and fields[3] in renamed:
                    fields[3] = renamed[fields[3]]
                    line = " ".join(fields) + "\n"
                target.write(line)
            for line in source:
                first = line[0] if line else ""
                if first in "bBrR":
                    value, _, code = line.rstrip("\n").partition(" ")
                    if not code:
                        sys.exit(f"vcd_ids: cannot read '{line.strip()}'")
                    if code in renamed:
                        line = f"{value} {renamed[code]}\n"
                elif first in "01xXzZ":
                    code = line[1:].rstrip("\n")
                    if code in renamed:
                        line = first + renamed[code] + "\n"
                target.write(line)
    print(f"vcd_ids: {len(renamed)} of {len(used)} codes renamed")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: vcd_ids.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
