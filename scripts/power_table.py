#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

WORKLOADS = (("idle", "idle"), ("partial", "partial"), ("workload", "full load"))
LANES = 4
GROUPS = ("total", "register", "combinational", "clock", "macro", "pad", "clock_gates", "blocks")
RAILS = ("VDD", "VSS")

# limits of the specification (Power workloads, Static IR drop)
RATIO_LIMITS = {"idle": 0.15, "partial": 0.40}
IR_LIMIT_PCT = 2.0
IR_LOAD_FACTOR = 1.25


class Unreadable(Exception):
    pass


def read_groups(directory, name):
    """Power of each group of one report, in watts: [internal, switching, leakage, total]."""
    path = Path(directory) / f"{name}.groups.txt"
    groups = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != ["group", "internal_w", "switching_w", "leakage_w", "total_w", "instances"]:
        raise Unreadable(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split()
        try:
            groups[fields[0]] = [float(value) for value in fields[1:5]]
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: line not understood: {line}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    if groups["clock_gates"][3] > groups["clock"][3] * 1.0001:
        raise Unreadable(f"{path}: the clock gates draw more than the clock group that holds them")

    # the groups must be those of the analysis's own report
    report = Path(directory) / f"{name}.power.json"
    try:
        totals = {group: values["total"] for group, values in json.loads(report.read_text()).items()}
    except (OSError, ValueError, AttributeError, KeyError, TypeError) as error:
        raise Unreadable(f"cannot read {report}: {error}")
    for group, reported in (("total", "Total"), ("register", "Sequential"), ("combinational", "Combinational"),
                            ("clock", "Clock"), ("macro", "Macro")):
        if reported not in totals or abs(totals[reported] - groups[group][3]) > 1e-5 * max(groups["total"][3], 1e-9):
            raise Unreadable(f"{path}: {group} differs from {reported} in {report}")
    return groups


def read_source(directory, name):
    path = Path(directory) / f"{name}.source.txt"
    try:
        return dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def columns(groups):
    """Standard cells, clock, macros and leakage in watts, and the standard-cell share of the ratios."""
    logic = sum(groups[group][0] + groups[group][1] for group in ("register", "combinational"))
    clock = groups["clock"][0] + groups["clock"][1]
    macro = groups["macro"][0] + groups["macro"][1]
    leakage = sum(groups[group][2] for group in ("register", "combinational", "clock", "macro"))
    standard_cells = sum(groups[group][3] for group in ("register", "combinational", "clock"))
    return {"logic": logic, "clock": clock, "macro": macro, "leakage": leakage, "total": groups["total"][3],
            "standard_cells": standard_cells, "gates": groups["clock_gates"][3]}


def add(rows):
    return {key: sum(row[key] for row in rows) for key in rows[0]}


def sram_estimate(paths):
    """Reason why the macro figures are estimates, or None when the SRAM has power at every corner."""
    corners = []
    for path in paths:
        text = Path(path).read_text()
        voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
        if not voltage:
            raise Unreadable(f"{path} states no nom_voltage")
        if not re.search(r"\binternal_power\s*\(", text):
            return f"{path} holds no internal power"
        corners.append(voltage.group(1))
    if len(set(corners)) < 3:
        return f"the SRAM has Liberty for {len(set(corners))} corner(s) only"
    return None


def read_gated(path):
    shares = []
    for line in Path(path).read_text().splitlines():
        found = re.match(r"(PASS|FAIL) gated (.+?): ([\d,]+) of ([\d,]+) flops \(([\d.]+)%\).*at least ([\d.]+)%", line)
        if found:
            status, level, gated, total, share, limit = found.groups()
            shares.append((level, int(gated.replace(",", "")), int(total.replace(",", "")), float(share),
                           float(limit), status))
        elif line.startswith(("PASS", "FAIL")):
            raise Unreadable(f"{path}: line not understood: {line}")
    if len(shares) != 3:
        raise Unreadable(f"{path} gives {len(shares)} shares, expected the lane, the top and flat")
    return shares


def read_signoff(run):
    """Power that the sign-off run fed its static IR analysis, and the worst drop of each rail."""
    try:
        report = json.loads((Path(run) / "report.json").read_text())
        power_mw = float(report["figures"]["power_mw"])
        notes = report["checks"]["power"].get("notes", []) + report["checks"]["ir"].get("notes", [])
        ir_status = report["checks"]["ir"]["status"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"cannot read the power figures of {run}/report.json: {error}")
    rails = {}
    supply = None
    for rail in RAILS:
        log = Path(run) / "ir" / f"{rail}.log"
        try:
            text = log.read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {log}: {error}")
        found = {key: re.search(rf"^{key}\s*:\s*(\S+)", text, re.MULTILINE)
                 for key in ("Total power", "Supply voltage", "Worstcase IR drop", "Maximum current")}
        if not all(found.values()):
            raise Unreadable(f"{log} lacks {', '.join(key for key, value in found.items() if not value)}")
        values = {key: float(value.group(1)) for key, value in found.items()}
        if abs(values["Total power"] * 1e3 - power_mw) > 0.01 * power_mw:
            raise Unreadable(f"{log}: {values['Total power'] * 1e3:.2f} mW, the run's power figure {power_mw:.2f} mW")
        if rail == "VDD":
            supply = values["Supply voltage"]
        reference = values["Supply voltage"]
        worst = 0.0
        worst_at = None
        path = Path(run) / "ir" / f"{rail}.voltage.csv"
        try:
            with open(path, newline="") as stream:
                for row in csv.DictReader(stream):
                    drop = abs(float(row["Voltage"]) - reference)
                    if drop > worst or worst_at is None:
                        worst = drop
                        worst_at = (row["Instance"], float(row["X location"]), float(row["Y location"]))
        except (OSError, KeyError, TypeError, ValueError) as error:
            raise Unreadable(f"cannot read {path}: {error}")
        if worst_at is None:
            raise Unreadable(f"{path} holds no voltages")
        if abs(worst - values["Worstcase IR drop"]) > max(2e-6, 0.01 * worst):
            raise Unreadable(f"{path}: worst drop {worst * 1e3:.3f} mV, its log {values['Worstcase IR drop'] * 1e3:.3f} mV")
        rails[rail] = {"drop": worst, "at": worst_at, "segment_current": values["Maximum current"]}
    return {"power_mw": power_mw, "supply": supply, "rails": rails, "notes": notes, "status": ir_status}


def lane_share_of_top(notes, lane_mw):
    for note in notes:
        found = re.search(r"each (\w+) counts with the ([\d.]+) mW of its own run", note)
        if found:
            if abs(float(found.group(2)) - lane_mw) > 0.01:
                raise Unreadable(f"the top's run counts {found.group(2)} mW for each lane, the lane's run gives "
                                 f"{lane_mw:.3f} mW")
            return True
    raise Unreadable("the top's run does not say what power it counts for each lane")


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run that made the figures, as the documents name it")
    parser.add_argument("--reports", required=True, help="folder of the workload power reports")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the workload runs")
    parser.add_argument("--gated", required=True, help="output of the gated-flop check")
    parser.add_argument("--sram-liberty", required=True, nargs="+", help="the SRAM's Liberty at every corner")
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--lane-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText tables to write")
    options = parser.parse_args()

    lines = []
    passed = True
    try:
        sram_note = sram_estimate(options.sram_liberty)
        rows = {}
        estimated = set()
        for workload, _ in WORKLOADS:
            top = read_groups(options.reports, f"top_{workload}")
            if top["blocks"][3] != 0.0:
                raise Unreadable(f"top_{workload}: the lane view draws {top['blocks'][3] * 1e3:.3f} mW, which the "
                                 "lanes' own reports count again")
            lanes = [columns(read_groups(options.reports, f"lane{lane}_{workload}")) for lane in range(LANES)]
            rows[workload] = {"top": columns(top), "lanes": add(lanes), "lane_max": max(lanes, key=lambda row: row["total"])}
            rows[workload]["block"] = add([rows[workload]["top"], rows[workload]["lanes"]])
            for name in [f"top_{workload}"] + [f"lane{lane}_{workload}" for lane in range(LANES)]:
                source = read_source(options.reports, name)
                if source.get("parasitics") != "extracted":
                    estimated.add(f"{name} takes its wires from the placement")
        gated = read_gated(options.gated)
        lane_run = read_signoff(options.lane_signoff)
        top_run = read_signoff(options.top_signoff)
        lane_share_of_top(top_run["notes"], lane_run["power_mw"])
        limits = {}
        for level, path in (("ra_lane", options.lane_limits), ("lewes_ra", options.top_limits)):
            with open(path, "rb") as stream:
                limits[level] = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, Unreadable) as error:
        print(f"FAIL power table: cannot run: {error}")
        return 1

    mark = ", estimated" if estimated or sram_note else ""
    text = [f".. Written by scripts/power_table.py (make power-report) from {options.run}.", ""]

    # power by workload and level
    header = ["Workload", "Level", "Standard cells (mW)", "Clock (mW)", "Macros (mW)", "Leakage (mW)", "Total (mW)"]
    table = []
    for workload, label in WORKLOADS:
        for level, name in (("top", "top level"), ("lanes", "four lanes"), ("block", "``lewes_ra``")):
            row = rows[workload][level]
            table.append([label if level == "top" else "", name] +
                         [f"{row[key] * 1e3:.3f}" for key in ("logic", "clock", "macro", "leakage", "total")])
    text += list_table(f"Power at the typical corner, clk {options.period_ns:.3f} ns{mark} ({options.run})", header,
                       table, [12, 16, 16, 12, 12, 12, 12])
    if mark:
        text += [f"These figures are estimates: {'; '.join(sorted(estimated) + ([sram_note] if sram_note else []))}.", ""]

    # ratios against full load
    full = rows["workload"]["block"]["standard_cells"]
    table = []
    for workload, label in WORKLOADS[:2]:
        share = rows[workload]["block"]["standard_cells"] / full
        met = share <= RATIO_LIMITS[workload]
        passed &= met
        table.append([label, f"{rows[workload]['block']['standard_cells'] * 1e3:.3f} of "
                      f"{full * 1e3:.3f} mW", f"{100 * share:.1f}%", f"{100 * RATIO_LIMITS[workload]:.0f}%",
                      "yes" if met else "**no**"])
        lines.append(f"{'PASS' if met else 'FAIL'} power {workload}: {100 * share:.2f}% of full load, at most "
                     f"{100 * RATIO_LIMITS[workload]:.0f}%")
    text += list_table(f"Standard-cell power against full load{mark} ({options.run})",
                       ["Workload", "Standard-cell power", "Share", "Limit", "Met"], table, [24, 28, 14, 14, 10])

    # flops behind clock gates
    table = []
    for level, gated_count, total, share, limit, status in gated:
        passed &= status == "PASS"
        table.append([level, f"{gated_count:,} of {total:,}", f"{share:.1f}%", f"{limit:.0f}%",
                      "yes" if status == "PASS" else "**no**"])
    text += list_table(f"Flops behind clock gates ({options.run})", ["Level", "Gated flops", "Share", "Limit", "Met"],
                       table, [24, 28, 14, 14, 10])

    # Static drop is linear in the load current for a fixed grid, so each level's drop is scaled by the
    # largest ratio of full-load power to the power that the sign-off analysis fed, among the parts it fed.
    lane_full = rows["workload"]["lane_max"]["total"] * 1e3
    top_own_full = rows["workload"]["top"]["total"] * 1e3
    lane_fed = lane_run["power_mw"]
    top_own_fed = top_run["power_mw"] - LANES * lane_fed
    factors = {"ra_lane": IR_LOAD_FACTOR * lane_full / lane_fed,
               "lewes_ra": IR_LOAD_FACTOR * max(lane_full / lane_fed, top_own_full / top_own_fed)}
    supply = top_run["supply"]
    if abs(lane_run["supply"] - supply) > 1e-9:
        print("FAIL power table: the levels' IR analyses run at different supplies")
        return 1
    table = []
    totals = {rail: 0.0 for rail in RAILS}
    for level, run, label in (("ra_lane", lane_run, "``ra_lane``"), ("lewes_ra", top_run, "top level")):
        for rail in RAILS:
            drop = run["rails"][rail]["drop"]
            scaled = drop * factors[level]
            totals[rail] += scaled
            limit = limits[level] * IR_LOAD_FACTOR
            met = 100 * scaled / supply <= limit
            passed &= met
            table.append([label if rail == "VDD" else "", rail, f"{run['power_mw']:.2f}",
                          f"{drop * 1e3:.3f} ({100 * drop / supply:.3f}%)", f"{factors[level]:.2f}",
                          f"{scaled * 1e3:.3f} ({100 * scaled / supply:.3f}%)", f"{limit:.2f}%"])
            lines.append(f"{'PASS' if met else 'FAIL'} ir {level} {rail}: {drop * 1e3:.3f} mV at {run['power_mw']:.2f} mW, "
                         f"{scaled * 1e3:.3f} mV ({100 * scaled / supply:.3f}%) at 1.25 times full load, share {limit:.2f}%")
    for rail in RAILS:
        met = 100 * totals[rail] / supply <= IR_LIMIT_PCT
        passed &= met
        table.append(["both levels" if rail == "VDD" else "", rail, "", "", "",
                      f"{totals[rail] * 1e3:.3f} ({100 * totals[rail] / supply:.3f}%)", f"{IR_LIMIT_PCT:.0f}%"])
        lines.append(f"{'PASS' if met else 'FAIL'} ir {rail}: lane and top add to {totals[rail] * 1e3:.3f} mV "
                     f"({100 * totals[rail] / supply:.3f}% of {supply:g} V) at 1.25 times full load, at most "
                     f"{IR_LIMIT_PCT:.0f}%")
    text += list_table(f"Static IR drop, scaled to 1.25 times full load as an estimate ({options.run})",
                       ["Level", "Rail", "Analysed at (mW)", "Worst drop (mV)", "Scale", "At 1.25 x full load (mV)",
                        "Limit"], table, [14, 8, 14, 20, 10, 22, 12])

    gates = rows["workload"]["block"]["gates"] / (rows["workload"]["block"]["clock"] + 1e-30)
    lines.append(f"full load: {full * 1e3:.3f} mW of standard cells, {rows['workload']['block']['total'] * 1e3:.3f} mW "
                 f"in all; the clock gates draw {100 * gates:.0f}% of the clock group{mark}")
    lines.append(f"scale: lane {lane_full:.3f} mW at full load against {lane_fed:.3f} mW analysed, top level's own "
                 f"cells and macros {top_own_full:.3f} against {top_own_fed:.3f} mW; {IR_LOAD_FACTOR} times the larger")
    for level, run in (("ra_lane", lane_run), ("lewes_ra", top_run)):
        for rail in RAILS:
            instance, x, y = run["rails"][rail]["at"]
            lines.append(f"ir {level} {rail}: worst at {instance} ({x:g}, {y:g}) um, "
                         f"largest grid segment current {run['rails'][rail]['segment_current'] * 1e3:.3f} mA, "
                         f"load current {run['power_mw'] / supply:.2f} mA")
        lines.append(f"ir {level}: sign-off item {run['status']}; " + "; ".join(run["notes"]))
    for reason in sorted(estimated) + ([sram_note] if sram_note else []):
        lines.append(f"estimate: {reason}")

    Path(options.out).write_text("\n".join(text))
    lines.append(f"POWER TABLE {'PASS' if passed else 'FAIL'}: {options.out}")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
