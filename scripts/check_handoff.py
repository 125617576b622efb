#!/usr/bin/env python3
"""Worst slack of each hand-off SDC against the sign-off's figure of its mode and corner."""

import argparse
import json
import re
import sys

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_PS = 2.0
RESULT = re.compile(r"^check_handoff: (\S+) (\S+) (\S+) setup (\S+) ps hold (\S+) ps$", re.M)
FAILURE = re.compile(r"^check_handoff: FAIL .*$", re.M)
# The timer reads an SDC line that names nothing with a warning only
SDC_WARNING = re.compile(r"^(?:Warning|Error)\b.*\.sdc(?: line \d+|, \d+)?.*$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="logs of the timer sessions")
    args = parser.parse_args()

    faults = []
    try:
        with open(args.report) as channel:
            report = json.load(channel)
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_handoff: {args.level}: cannot read the sign-off figures in {args.report}: {error}")
    if report.get("top") not in (None, args.level):
        faults.append(f"{args.report} judged {report.get('top')}, not {args.level}")

    results = {}
    for log in args.logs:
        try:
            with open(log) as channel:
                text = channel.read()
        except OSError as error:
            faults.append(f"cannot read {log}: {error}")
            continue
        faults += [f"{log}: {line}" for line in FAILURE.findall(text) + SDC_WARNING.findall(text)]
        for level, mode, corner, setup, hold in RESULT.findall(text):
            results[(level, mode, corner)] = {"setup": float(setup), "hold": float(hold)}

    print(f"check_handoff: {args.level} against {args.report} (slack in ps, hand-off / sign-off)")
    for mode in args.modes:
        for corner in args.corners:
            found = results.get((args.level, mode, corner))
            if found is None:
                faults.append(f"{mode} {corner}: no slack from the hand-off set")
                continue
            words = []
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{CORNER_TAGS[corner]}_ns"
                if key not in figures:
                    faults.append(f"{mode} {corner}: the report has no {key}")
                    words.append(f"{side} {found[side]:.2f} / none")
                    continue
                reference = 1000.0 * float(figures[key])
                words.append(f"{side} {found[side]:.2f} / {reference:.2f}")
                if abs(found[side] - reference) > TOLERANCE_PS:
                    faults.append(f"{mode} {corner}: {side} {found[side]:.2f} ps differs from the sign-off's "
                                  f"{reference:.2f} ps by more than {TOLERANCE_PS:g} ps")
            print(f"  {args.level} {mode:6} {corner:5} " + ", ".join(words))

    for fault in faults:
        print(f"check_handoff: FAIL {args.level} {fault}")
    if faults:
        sys.exit(1)
    print(f"check_handoff: {args.level} passes, every figure within {TOLERANCE_PS:g} ps")


if __name__ == "__main__":
    main()
