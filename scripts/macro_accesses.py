#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from power_table import list_table

WORKLOADS = (("idle", "idle"), ("partial", "partial"), ("workload", "full load"))
LANES = 4
PORT_PINS = ("CLK", "MEN", "WEN", "REN")
# kinds of access by the pins that the macro samples at its clock: enable, write, read
ACCESSES = {(1, 0, 1): "read", (1, 1, 0): "write", (1, 1, 1): "read_write"}


class Unreadable(Exception):
    pass


def group_body(text, start):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:start + brace.start()]
    raise Unreadable("unbalanced braces in a Liberty file")


def access_energies(path):
    """Cell name and the energy of each access kind of each port, in pJ, from the clock pins' internal power."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
    # internal power in the units of capacitance times voltage squared, pJ for pF and V
    load = re.search(r"\bcapacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    voltage = re.search(r"\bvoltage_unit\s*:\s*\"1V\"", text)
    if not cell or not load or not voltage:
        raise Unreadable(f"{path} gives no cell, or units other than pF and V")
    energies = {}
    for port in "AB":
        pin = re.search(rf"\bpin\s*\(\s*{port}_CLK\s*\)\s*\{{", text)
        if not pin:
            raise Unreadable(f"{path} has no pin {port}_CLK")
        body = group_body(text, pin.end())
        for power in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", body):
            part = group_body(body, power.end())
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", part)
            rise = re.search(r"\brise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)", part)
            if not when or not rise:
                continue
            levels = {}
            for term in when.group(1).replace(" ", "").split("&"):
                name = term.lstrip("!")
                levels[name.removeprefix(f"{port}_")] = 0 if term.startswith("!") else 1
            key = tuple(levels.get(name) for name in PORT_PINS[1:])
            if key in ACCESSES:
                energies[(port, ACCESSES[key])] = float(rise.group(1))
        for kind in ACCESSES.values():
            if (port, kind) not in energies:
                raise Unreadable(f"{path}: {port}_CLK gives no {kind} energy")
    return cell.group(1), energies


def lane_macros(path):
    """Accesses of each lane macro in a dump, by port and kind, and the dump's length in ns."""
    scopes = []
    pins = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scopes.append(fields[2])
            elif fields[0] == "$upscope":
                scopes.pop()
            elif fields[0] == "$var" and fields[2] == "1" and fields[4][:2] in ("A_", "B_") \
                    and fields[4][2:] in PORT_PINS:
                pins.setdefault(".".join(scopes), {})[fields[4]] = fields[3]
        else:
            raise Unreadable(f"{path} ends inside its header")
        wanted = [f"{port}_{pin}" for port in "AB" for pin in PORT_PINS]
        found = sorted(scope for scope, names in pins.items() if all(name in names for name in wanted)
                       and re.search(r"\.u_lane[0-3]\.", scope))
        macros = [scope for scope in found if not any(scope.startswith(outer + ".") for outer in found)]
        if not macros:
            raise Unreadable(f"{path} holds no lane macro with all clock and enable pins")

        watched = {}
        for macro in macros:
            for pin, identifier in pins[macro].items():
                watched.setdefault(identifier, []).append((macro, pin))
        values = {identifier: 0 for identifier in watched}
        counts = {macro: {} for macro in macros}
        first = None
        time = None
        changes = []

        # Each time step's changes are applied together, and a clock's rise samples the pins as they stood before.
        def settle():
            for identifier, value in changes:
                if value == 1 and values[identifier] == 0:
                    for macro, pin in watched[identifier]:
                        if pin.endswith("_CLK"):
                            port = pin[0]
                            state = tuple(values[pins[macro][f"{port}_{name}"]] for name in PORT_PINS[1:])
                            if state in ACCESSES:
                                key = (port, ACCESSES[state])
                                counts[macro][key] = counts[macro].get(key, 0) + 1
            for identifier, value in changes:
                values[identifier] = value
            changes.clear()

        for line in stream:
            if line.startswith("#"):
                settle()
                time = int(line[1:])
                if first is None:
                    first = time
            elif line[0] in "01xzXZ":
                identifier = line[1:].strip()
                if identifier in watched:
                    changes.append((identifier, 1 if line[0] == "1" else 0 if line[0] == "0" else 2))
        settle()
        if time is None or time <= first:
            raise Unreadable(f"{path} holds no time span")
    return counts, (time - first) / 1000.0


def read_macro_power(path):
    """Instance to (master, internal power in watts) from a power report's macro list."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["instance", "master", "internal_w"]:
        raise Unreadable(f"{path} has no header")
    power = {}
    for line in lines[1:]:
        fields = line.split()
        try:
            power[fields[0].replace("\\", "")] = (fields[1], float(fields[2]))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: line not understood: {line}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True, help="folder of the workload dumps")
    parser.add_argument("--reports", required=True, help="folder of the power reports with their macro lists")
    parser.add_argument("--liberty", required=True, nargs="+", help="each SRAM's Liberty at the power corner")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    options = parser.parse_args()

    lines = []
    rows = []
    passed = True
    try:
        energies = dict(access_energies(path) for path in options.liberty)
        for workload, label in WORKLOADS:
            counts, span_ns = lane_macros(Path(options.dumps) / f"{workload}.vcd")
            by_master = {}
            for lane in range(LANES):
                power = read_macro_power(Path(options.reports) / f"lane{lane}_{workload}.macros.txt")
                dumped = {macro.split(f".u_lane{lane}.", 1)[1]: macro for macro in counts
                          if f".u_lane{lane}." in macro}
                if sorted(dumped) != sorted(power):
                    raise Unreadable(f"lane{lane}_{workload}: the dump's macros {sorted(dumped)} differ from the "
                                     f"analysis's {sorted(power)}")
                for name, macro in dumped.items():
                    master, internal = power[name]
                    if master not in energies:
                        raise Unreadable(f"no Liberty given for {master}")
                    totals = by_master.setdefault(master, {"instances": 0, "internal": 0.0, "counts": {}})
                    totals["instances"] += 1
                    totals["internal"] += internal
                    for key, count in counts[macro].items():
                        totals["counts"][key] = totals["counts"].get(key, 0) + count
            for master, totals in sorted(by_master.items()):
                kinds = [(kind, count) for (port, kind), count in totals["counts"].items()]
                reads = sum(count for kind, count in kinds if kind in ("read", "read_write"))
                writes = sum(count for kind, count in kinds if kind in ("write", "read_write"))
                energy = sum(count * energies[master][key] for key, count in totals["counts"].items())
                access_mw = energy * 1e-12 / (span_ns * 1e-9) * 1e3
                read_pj = sorted({energies[master][(port, "read")] for port in "AB"})
                write_pj = sorted({energies[master][(port, "write")] for port in "AB"})
                rows.append([label, master, str(totals["instances"]), f"{reads:,}", f"{writes:,}",
                             "/".join(f"{value:.2f}" for value in read_pj),
                             "/".join(f"{value:.2f}" for value in write_pj),
                             f"{energy / 1e3:.2f}", f"{access_mw:.3f}", f"{totals['internal'] * 1e3:.3f}"])
                lines.append(f"{workload}: {master}, {totals['instances']} lane macros, {reads} reads and {writes} "
                             f"writes in {span_ns:.0f} ns, {'/'.join(f'{v:.4f}' for v in read_pj)} pJ a read and "
                             f"{'/'.join(f'{v:.4f}' for v in write_pj)} pJ a write, {access_mw:.3f} mW from the "
                             f"accesses, {totals['internal'] * 1e3:.3f} mW internal in the analysis")
                if workload == "workload" and reads == 0:
                    lines.append(f"FAIL macro accesses {master}: no read at full load")
                    passed = False
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL macro accesses: cannot run: {error}")
        return 1

    header = ["Workload", "Macro", "Lane macros", "Reads", "Writes", "Read (pJ)", "Write (pJ)", "Access energy (nJ)",
              "Access power (mW)", "Analysed (mW)"]
    text = [".. Written by scripts/macro_accesses.py (make power-report).", ""]
    text += list_table("Accesses of the four lanes' macros in each power window, with each macro's own access "
                       "energies at the typical corner", header, rows)
    Path(options.out).write_text("\n".join(text))
    lines.append(f"MACRO ACCESSES {'PASS' if passed else 'FAIL'}: {options.out}")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
