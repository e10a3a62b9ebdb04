#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

FIRST_ROUTE = re.compile(r"GRT-9038\] Overflow of the first routes: (\d+) tracks on (\d+) gcell edges")


def fail(message):
    print(f"FAIL draws: {message}")
    sys.exit(1)


def first_route(log):
    for line in log.read_text().splitlines():
        found = FIRST_ROUTE.search(line)
        if found:
            return int(found.group(1)), int(found.group(2))
    fail(f"{log} gives no overflow of the first routes")


# gcell edges that carry tracks, one a layer and gcell of the congestion map
def routing_edges(congestion):
    edges = 0
    for number, line in enumerate(congestion.read_text().splitlines()):
        words = line.split()
        if number < 2:
            if not words or words[0] != "xy"[number]:
                fail(f"{congestion} line {number + 1} is not its grid line")
            continue
        if len(words) != 5:
            fail(f"{congestion} line {number + 1} cannot be read: {line}")
        if float(words[3]) > 0:
            edges += 1
    if edges == 0:
        fail(f"{congestion} holds no gcell with tracks")
    return edges


def timing(report):
    if not report.is_file():
        fail(f"no sign-off report {report}")
    result = json.loads(report.read_text())
    figures = result.get("figures", {})
    for name in ("setup_slack_ns", "hold_slack_ns"):
        if name not in figures:
            fail(f"{report} gives no {name}")
    checks = result.get("checks")
    if not checks:
        fail(f"{report} lists no checks")
    failed = [name for name, check in checks.items() if check.get("status") != "pass"]
    return figures["setup_slack_ns"], figures["hold_slack_ns"], failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", nargs=3, action="append", required=True, metavar=("SEED", "LAYOUT", "RUN"),
                        help="a draw's seed, layout folder and sign-off run folder")
    parser.add_argument("--min-setup", type=float, required=True)
    parser.add_argument("--min-hold", type=float, required=True)
    args = parser.parse_args()

    print("seed  setup ns  hold ns  first-route overflow  edges short  share of edges")
    failed = False
    for seed, layout, run in args.draw:
        layout = Path(layout)
        setup, hold, checks = timing(Path(run) / "report.json")
        tracks, short = first_route(layout / "8_global_route.log")
        share = 100.0 * short / routing_edges(layout / "8_global_route.congestion.txt")
        print(f"{seed:>4}  {setup:+8.3f}  {hold:+7.3f}  {tracks:>20}  {short:>11}  {share:>13.1f}%")
        if checks:
            print(f"FAIL draw {seed}: sign-off timing checks failed: {', '.join(checks)}")
            failed = True
        if setup < args.min_setup or hold < args.min_hold:
            print(f"FAIL draw {seed}: setup {setup:+.3f} ns and hold {hold:+.3f} ns against "
                  f"{args.min_setup:+.2f} and {args.min_hold:+.2f} ns")
            failed = True
    if failed:
        sys.exit(1)
    print(f"PASS draws: every draw meets setup {args.min_setup:+.2f} ns and hold {args.min_hold:+.2f} ns")


if __name__ == "__main__":
    main()
