#!/usr/bin/env python3
"""Utilization, clock insertion delay and skew as a level's sign-off report states them."""
import json
import sys

figures = {
    "utilisation_pct": ("utilization", "%"),
    "clock_latency_ns": ("clock insertion delay", "ns"),
    "clock_skew_ns": ("clock skew", "ns"),
    "port_skew_ns": ("port register skew", "ns"),
}
path = sys.argv[1]
with open(path) as source:
    report = json.load(source)
stated = report.get("figures", {})
missing = [name for name in figures if name not in stated]
for name, (label, unit) in figures.items():
    if name in stated:
        print(f"level_figures: {report.get('name', '?')} {label} {stated[name]:.4g} {unit} ({name}, {path})")
if missing:
    sys.exit(f"level_figures: {path} states no {', '.join(missing)}")
