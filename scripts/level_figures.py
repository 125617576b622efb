#!/usr/bin/env python3
"""Utilization, clock insertion delay and skew as a level's sign-off report states them.

With --layout, the newest of the reports that judged exactly that DEF and state the figures is read."""
import argparse
import hashlib
import json
import os
import sys

figures = {
    "utilisation_pct": ("utilization", "%"),
    "clock_latency_ns": ("clock insertion delay", "ns"),
    "clock_skew_ns": ("clock skew", "ns"),
    "port_skew_ns": ("port register skew", "ns"),
}
parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--layout", help="DEF that the report must have judged")
args = parser.parse_args()


def read(path):
    with open(path) as source:
        return json.load(source)


path = args.reports[-1]
if args.layout:
    digest = hashlib.sha256()
    with open(args.layout, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    judged = [report for report in args.reports if os.path.exists(report)
              and digest.hexdigest() in read(report).get("inputs", {}).values()]
    if not judged:
        sys.exit(f"level_figures: no sign-off report among {len(args.reports)} judged {args.layout}")

    # A partial run judges the layout without stating these figures
    stating = [report for report in judged if all(name in read(report).get("figures", {}) for name in figures)]
    path = max(stating or judged, key=os.path.getmtime)

report = read(path)
stated = report.get("figures", {})
missing = [name for name in figures if name not in stated]
for name, (label, unit) in figures.items():
    if name in stated:
        print(f"level_figures: {report.get('name', '?')} {label} {stated[name]:.4g} {unit} ({name}, {path})")
if missing:
    sys.exit(f"level_figures: {path} states no {', '.join(missing)}")
