#!/usr/bin/env python3
import argparse
import json
import re
import sys

WORKLOADS = ("idle", "partial", "workload")
LANES = 4
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ENABLE_PINS = ("A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN")
MINIMUM_ANNOTATION = 0.95
RUN_LINE = re.compile(r"^run \S+, seed \d+, clk (\d+(?:\.\d+)?) ns$", re.MULTILINE)

# limits of the specification (Power workloads), as a share of full load
LIMITS = {"idle": 0.15, "partial": 0.40}


class CheckError(Exception):
    pass


def read_report(directory, name):
    path = f"{directory}/{name}.power.json"
    try:
        with open(path) as stream:
            groups = json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    for group in STANDARD_CELL_GROUPS + ("Macro", "Pad", "Total"):
        if group not in groups or "total" not in groups[group]:
            raise CheckError(f"{path} has no {group} total")
    return groups


def read_source(directory, name):
    path = f"{directory}/{name}.source.txt"
    source = {}
    try:
        with open(path) as stream:
            for line in stream:
                key, _, value = line.strip().partition(" ")
                source[key] = value
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if source.get("parasitics") not in ("extracted", "estimated"):
        raise CheckError(f"{path} does not say how the parasitics were found")
    try:
        with open(source.get("parasitic_report", "")) as stream:
            found = re.search(r"Found (\d+) unannotated drivers", stream.read())
    except OSError as error:
        raise CheckError(f"{path}: no report of the parasitic annotation: {error}")
    if not found:
        raise CheckError(f"{source['parasitic_report']} gives no count of unannotated drivers")
    source["unannotated_drivers"] = found.group(1)
    return source


def read_annotation(directory, name):
    path = f"{directory}/{name}.annotation.txt"
    counts = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 2 and fields[1].isdigit():
                    counts[fields[0]] = int(fields[1])
                elif fields:
                    raise CheckError(f"{path}: line not understood: {line.strip()}")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if "vcd" not in counts or "unannotated" not in counts:
        raise CheckError(f"{path} gives no vcd and unannotated counts")
    pins = sum(counts.values())
    share = counts["vcd"] / pins if pins else 0.0
    if share < MINIMUM_ANNOTATION:
        raise CheckError(f"{name}: only {counts['vcd']} of {pins} pins take their activity from the dump")
    return counts["vcd"], pins


# each macro enable pin of the dump, with the times at which it leaves low
def macro_enables(path, expected_macros):
    scopes = []
    names = {}
    found = {}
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
            elif fields[0] == "$var" and fields[4] in ENABLE_PINS and fields[2] == "1":
                scope = ".".join(scopes)
                found.setdefault(scope, set()).add(fields[4])
                names.setdefault(fields[3], []).append(f"{scope}.{fields[4]}")
        else:
            raise CheckError(f"{path} ends inside its header")
        # the macro model's own core has pins of the same names one scope down
        candidates = {scope for scope, pins in found.items() if len(pins) == len(ENABLE_PINS)}
        macros = sorted(scope for scope in candidates
                        if not any(scope.startswith(outer + ".") for outer in candidates))
        if len(macros) != expected_macros:
            raise CheckError(f"{path} holds {len(macros)} macros with all enable pins, expected {expected_macros}")

        high = {}
        time = None
        for line in stream:
            if line.startswith("#"):
                time = int(line[1:])
                continue
            if line[0] in "01xzXZ" and len(line) > 1:
                identifier = line[1:].strip()
                if identifier in names and line[0] != "0":
                    for pin in names[identifier]:
                        high.setdefault(pin, []).append((time, line[0]))
        if time is None:
            raise CheckError(f"{path} holds no time step")
    return macros, high


def check_enables(workload, path, expected_macros, quiet, lines):
    macros, high = macro_enables(path, expected_macros)
    watched = [macro for macro in macros if any(re.search(pattern, macro) for pattern in quiet)]
    failures = 0
    for macro in watched:
        for pin in ENABLE_PINS:
            events = high.get(f"{macro}.{pin}", [])
            if events:
                failures += 1
                first_time, value = events[0]
                last_time = events[-1][0]
                lines.append(f"{workload}: {macro}.{pin} is {value} at {first_time / 1000.0:.3f} ns, "
                             f"{len(events)} times from low up to {last_time / 1000.0:.3f} ns")
    lines.append(f"{workload}: {len(watched)} of {len(macros)} macros watched, {failures} enable pins not low")
    return failures == 0


def period_problem(path, period):
    try:
        with open(path) as stream:
            clocks = RUN_LINE.findall(stream.read())
    except OSError as error:
        return f"cannot read it: {error}"
    if len(clocks) != 1:
        return f"the bench gives its clock {len(clocks)} times, expected once"
    if abs(float(clocks[0]) - period) > 0.0005:
        return f"the bench ran clk at {clocks[0]} ns, the constraints give {period:.3f} ns"
    return None


# Every window and dump run must take clk at the constraints' core period, or the activity belongs to another
# clock.
def check_periods(directory, period, lines):
    failures = 0
    for workload in WORKLOADS:
        for kind in ("window", "sim"):
            name = f"{workload}.{kind}.log"
            problem = period_problem(f"{directory}/{name}", period)
            if problem:
                lines.append(f"FAIL period {name}: {problem}")
                failures += 1
    if failures:
        raise CheckError(f"{failures} of {2 * len(WORKLOADS)} runs not at the core period of the constraints")
    lines.append(f"period: every window and dump run took clk at {period:.3f} ns, as the constraints give")


# the dumped run must repeat the window of the run that the bench judged
def check_runs(directory, workload, lines):
    figures = {}
    for kind in ("window", "sim"):
        path = f"{directory}/{workload}.{kind}.log"
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        figures[kind] = re.findall(r"^FIGURE (window_(?:from|to)_ns) (\d+)$", text, re.MULTILINE)
        if len(figures[kind]) != 2:
            raise CheckError(f"{path} does not give the window once")
        if kind == "window" and not text.rstrip().endswith("BENCH PASS"):
            raise CheckError(f"{path}: the bench did not pass on this netlist")
        if kind == "sim" and "power: window closed" not in text:
            raise CheckError(f"{path}: the dump did not reach the end of the window")
    if figures["window"] != figures["sim"]:
        raise CheckError(f"{workload}: the dumped run's window {figures['sim']} differs from {figures['window']}")
    window = dict(figures["window"])
    lines.append(f"{workload}: window {window['window_from_ns']} to {window['window_to_ns']} ns, bench passed")


def main():
    parser = argparse.ArgumentParser(description="power of the idle and partial workloads against full load")
    parser.add_argument("--reports", required=True, help="folder of the power reports")
    parser.add_argument("--runs", required=True, help="folder of the simulation logs")
    parser.add_argument("--idle-vcd", required=True)
    parser.add_argument("--partial-vcd", required=True)
    parser.add_argument("--macros", type=int, required=True, help="macros in the whole design")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the constraints")
    parser.add_argument("--result", required=True, help="report to write")
    arguments = parser.parse_args()

    lines = []
    passed = True
    parasitics = set()
    try:
        check_periods(arguments.runs, arguments.period_ns, lines)
        for workload in WORKLOADS:
            check_runs(arguments.runs, workload, lines)
        standard_cell = {}
        macro = {}
        for workload in WORKLOADS:
            standard_cell[workload] = 0.0
            macro[workload] = 0.0
            names = [f"top_{workload}"] + [f"lane{lane}_{workload}" for lane in range(LANES)]
            for name in names:
                groups = read_report(arguments.reports, name)
                annotated, pins = read_annotation(arguments.reports, name)
                source = read_source(arguments.reports, name)
                parasitics.add(source["parasitics"])
                cells = sum(groups[group]["total"] for group in STANDARD_CELL_GROUPS)
                standard_cell[workload] += cells
                macro[workload] += groups["Macro"]["total"]
                lines.append(f"{name}: standard cells {cells * 1e3:.4f} mW, macros {groups['Macro']['total'] * 1e3:.4f} mW, "
                             f"{annotated} of {pins} pins annotated, {source['parasitics']} parasitics "
                             f"({source['unannotated_drivers']} drivers without), {source['def']}")

        full = standard_cell["workload"]
        if full <= 0.0:
            raise CheckError("full-load standard-cell power is not positive")
        lines.append("")
        lines.append("workload  standard_cell_mW  macro_mW  share_of_full  limit")
        for workload in WORKLOADS:
            share = standard_cell[workload] / full
            limit = LIMITS.get(workload)
            verdict = ""
            if limit is not None:
                verdict = f"{limit:.2f} {'pass' if share <= limit else 'FAIL'}"
                passed = passed and share <= limit
            lines.append(f"{workload:9} {standard_cell[workload] * 1e3:16.4f}  {macro[workload] * 1e3:8.4f}  "
                         f"{share:13.4f}  {verdict}")
        lines.append("")

        # idle: no macro enabled; partial: none in the unloaded lanes 1 to 3 and the fail buffer
        passed = check_enables("idle", arguments.idle_vcd, arguments.macros, [r"."], lines) and passed
        passed = check_enables("partial", arguments.partial_vcd, arguments.macros,
                               [r"\bu_lane[123]\.", r"^lewes_ra_tb\.dut\.u_buffer\."], lines) and passed
    except (CheckError, OSError) as error:
        lines.append(f"error: {error}")
        passed = False

    estimate = " (estimate: parasitics from the placement)" if "estimated" in parasitics else ""
    lines.append(f"POWER {'PASS' if passed else 'FAIL'}{estimate}")
    text = "\n".join(lines) + "\n"
    with open(arguments.result, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


sys.exit(main())
