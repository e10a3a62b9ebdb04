#!/usr/bin/env python3
"""Copies a sign-off report.json with one slack figure moved by a given amount, for the bad input of the
worst-path table check."""
import json
import sys

source, target, key, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as stream:
    report = json.load(stream)
figures = report.get("figures", {})
if key not in figures:
    sys.exit(f"{source} has no figure {key}")
figures[key] += shift
with open(target, "w") as stream:
    json.dump(report, stream)
print(f"{key} moved by {shift:+} ns to {figures[key]:.4f} ns")
