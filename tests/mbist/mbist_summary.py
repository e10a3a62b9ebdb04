#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUP_BITS = {"buffer": 1, "lane0": 2, "lane1": 3, "lane2": 4, "lane3": 5}
STATUS = re.compile(r"^mbist: done after \d+ polls, about (\d+) clk cycles from start, status (\S+) ")


def read_faults(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        name, macro, kind, pin, stuck, group = fields
        if group != "none" and group not in GROUP_BITS:
            sys.exit(f"{path}:{number}: unknown group {group}")
        faults.append(dict(name=name, macro=macro, kind=kind, pin=pin, stuck=stuck, group=group))
    return faults


def reported_groups(status):
    if not re.fullmatch(r"[0-9a-fA-F]{2}", status):
        return "unknown"
    value = int(status, 16)
    groups = [group for group, bit in GROUP_BITS.items() if value >> bit & 1]
    if value >> 6:
        groups.append("bits_7:6")
    return ",".join(groups) if groups else "none"


def check_run(fault, runs):
    log = runs / f"{fault['name']}.log"
    timing = runs / f"{fault['name']}.time"
    if not log.exists() or not timing.exists():
        return None, "", "", "no run", []
    exit_code, seconds = timing.read_text().split()
    text = log.read_text().splitlines()
    macros = [line.split()[2] for line in text if line.startswith("mbist: macro ")]
    status = [STATUS.match(line) for line in text if STATUS.match(line)]
    if len(status) != 1:
        return seconds, "", "", "no status read", macros
    cycles, value = status[0].group(1), status[0].group(2)
    reported = reported_groups(value)
    if reported != "unknown" and not int(value, 16) & 1:
        return seconds, cycles, reported, "done not set", macros
    if reported != fault["group"]:
        return seconds, cycles, reported, f"expected {fault['group']}", macros
    if fault["macro"] != "-":
        planted = f"mbist: fault {fault['name']} at {fault['macro']} "
        if not any(line.startswith(planted) for line in text):
            return seconds, cycles, reported, "fault not planted", macros
    if exit_code != "0" or not any(line.startswith(f"MBIST PASS {fault['name']}:") for line in text):
        return seconds, cycles, reported, f"bench failed, exit {exit_code}", macros
    return seconds, cycles, reported, "", macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--only", help="check this run alone")
    parser.add_argument("--macros", type=int, default=19, help="macros in the netlists")
    options = parser.parse_args()

    faults = read_faults(options.faults)
    if options.only:
        faults = [fault for fault in faults if fault["name"] == options.only]
        if not faults:
            sys.exit(f"no fault {options.only} in {options.faults}")
    runs = Path(options.runs)

    rows = []
    problems = []
    seen = {}
    for fault in faults:
        seconds, cycles, reported, problem, macros = check_run(fault, runs)
        if macros:
            seen[fault["name"]] = sorted(macros)
        if not problem and len(macros) != options.macros:
            problem = f"{len(macros)} macros"
        if problem:
            problems.append(f"FAIL {fault['name']}: {problem}, reported {reported or 'nothing'}")
        if fault["group"] == "none" and fault["macro"] != "-":
            outcome = "not detected, as specified" if not problem else "FAIL"
        else:
            outcome = "pass" if not problem else "FAIL"
        rows.append([fault["name"], fault["macro"], fault["kind"], fault["pin"], fault["stuck"], fault["group"],
                     reported or "-", cycles or "-", seconds or "-", outcome])

    # every macro of the netlists carries a read-data fault, and every named macro is in the netlists
    lists = {tuple(macros) for macros in seen.values()}
    if len(lists) > 1:
        problems.append("FAIL macros: the runs saw different macro lists")
    if not options.only and lists:
        netlist = set(next(iter(lists)))
        named = {fault["macro"] for fault in faults if fault["macro"] != "-"}
        covered = {fault["macro"] for fault in faults if fault["kind"] == "read_data"}
        for macro in sorted(named - netlist):
            problems.append(f"FAIL macros: {macro} is not in the netlists")
        for macro in sorted(netlist - covered):
            problems.append(f"FAIL macros: {macro} has no read-data fault")

    heading = ["name", "macro", "class", "pin", "stuck", "expected", "reported", "cycles", "seconds", "outcome"]
    widths = [max(len(str(row[index])) for row in rows + [heading]) for index in range(len(heading))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [heading] + rows]
    total = sum(float(row[8]) for row in rows if row[8] != "-")
    lines.append("")
    lines.append(f"{len(rows)} runs, {total:.1f} s of simulation in all")
    lines.extend(problems)
    expected = sum(row[9] != "FAIL" for row in rows)
    lines.append(f"MBIST FAULTS {'FAIL' if problems else 'PASS'}: {expected} of {len(rows)} runs as expected")
    Path(options.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
