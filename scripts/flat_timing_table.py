#!/usr/bin/env python3
"""Flat setup and hold of the top, with the lane alone and the top on the lane's views beside it."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--compare", action="store_true", help="the lane and views runs must be there too")
args = parser.parse_args()

runs = [("flat", "slow"), ("flat", "fast")]
if args.compare:
    runs += [("lane", "slow"), ("lane", "fast"), ("views", "slow"), ("views", "fast")]
results = {}
for view, corner in runs:
    path = os.path.join(args.folder, f"{view}.{corner}.json")
    if not os.path.exists(path):
        sys.exit(f"flat_timing: no result {path}, so the run failed or did not run")
    with open(path) as source:
        results[view, corner] = json.load(source)


def slack(view, corner, kind=None):
    run = results.get((view, corner))
    if run is None:
        return None
    if kind is None:
        return run["worst_ns"]
    return run["kinds"].get(kind, {}).get("slack_ns")


def cell(value):
    return "-" if value is None else f"{value:+.4f}"


kinds = ("inside", "edge", "top", "port")
print("flat_timing: worst slack in ns, by where a path's ends lie: inside a lane, across a lane edge, "
      "between the top's registers, at a port")
print(f"flat_timing: {'run':<12} {'check':<6} {'worst':>8} " + " ".join(f"{kind:>8}" for kind in kinds)
      + "  failing endpoints")
for view, corner in runs:
    run = results[view, corner]
    print(f"flat_timing: {view + '.' + corner:<12} {run['check']:<6} {cell(run['worst_ns']):>8} "
          + " ".join(f"{cell(slack(view, corner, kind)):>8}" for kind in kinds)
          + f"  {run['failing_endpoints']} of {run['endpoints']}")


def least(view, corner, names):
    values = [slack(view, corner, name) for name in names if slack(view, corner, name) is not None]
    return min(values) if values else None


# Paths inside a lane against the lane alone, the others against the views
if args.compare:
    for corner in ("slow", "fast"):
        check = results["flat", corner]["check"]
        for label, flat_kinds, other, other_kinds in (
                ("inside a lane", ["inside"], "lane", ["inside"]),
                ("between registers across a lane edge or in the top", ["edge", "top"], "views", ["edge", "top"]),
                ("at the top's ports", ["port"], "views", ["port"])):
            flat = least("flat", corner, flat_kinds)
            against = least(other, corner, other_kinds)
            if flat is not None and against is not None:
                name = "the lane alone" if other == "lane" else "the top on the lane's views"
                print(f"flat_timing: {check} {label}, flat {flat:+.4f} ns against {name} {against:+.4f} ns "
                      f"({flat - against:+.4f})")

if args.compare:
    for corner in ("slow", "fast"):
        flat = results["flat", corner]["mean_arrival_ns"]
        views = results["views", corner]["mean_arrival_ns"]
        for clock in sorted(flat):
            if clock in views:
                print(f"flat_timing: {corner} mean arrival of {clock} at the registers, which the port budgets count "
                      f"from, flat {flat[clock]:.4f} ns with the lanes' registers, {views[clock]:.4f} ns on the views")

for corner in ("slow", "fast"):
    run = results["flat", corner]
    if "worst_from" in run:
        print(f"flat_timing: worst {run['check']} path from {run['worst_from']} to {run['worst_to']}")

status = "PASS"
for corner in ("slow", "fast"):
    run = results["flat", corner]
    verdict = "PASS" if run["worst_ns"] >= 0 else "FAIL"
    if verdict == "FAIL":
        status = "FAIL"
    print(f"flat_timing: flat {run['check']} at the {corner} corner {run['worst_ns']:+.4f} ns {verdict}")
print(f"flat_timing: {status}")
sys.exit(0 if status == "PASS" else 1)
