#!/usr/bin/env python3
# ============================================================================
# ci_gate.py  Final slack and router markers against the pending list
# ============================================================================

"""Negative slack and router markers that the pending list does not name."""

import argparse
import re
import sys


CORNERS = ("slow", "fast")


def fail(message):
    print(f"ci_gate: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    slacks = {}
    corner = None
    for line in text.splitlines():
        match = re.match(r"final: corner (\S+)$", line)
        if match:
            corner = match.group(1)
            continue
        match = re.match(r"worst slack (max|min) (\S+)$", line)
        if match and corner is not None:
            try:
                value = float(match.group(2))
            except ValueError:
                fail(f"{path}: unreadable slack '{line}'")
            slacks[(corner, match.group(1))] = value
    if not slacks:
        fail(f"{path}: no corner slacks found")
    for corner in sorted({key[0] for key in slacks} | set(CORNERS)):
        for kind in ("max", "min"):
            if (corner, kind) not in slacks:
                fail(f"{path}: corner {corner} has no {kind} slack")
    return slacks


def read_markers(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return len(re.findall(r"^violation type:", text, re.MULTILINE))


def read_pending(path, design):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    listed = set()
    for line in lines:
        match = re.match(rf"{re.escape(design)}:(\S+)\s", line)
        if match:
            listed.add(match.group(1))
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="final report of the flow")
    parser.add_argument("--drc", required=True, help="router marker report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="rsse")
    args = parser.parse_args()

    slacks = read_slacks(args.report)
    markers = read_markers(args.drc)
    listed = read_pending(args.pending, args.design)

    failures = []
    for (corner, kind), value in sorted(slacks.items()):
        label = "setup" if kind == "max" else "hold"
        print(f"ci_gate: {corner} {label} slack {value:.2f} ps")
        if value < 0.0 and "slack" not in listed:
            failures.append(f"{corner} {label} slack {value:.2f} ps is not in {args.pending}")
    print(f"ci_gate: {markers} router markers")
    if markers > 0 and "routing" not in listed:
        failures.append(f"{markers} router markers are not in {args.pending}")

    if failures:
        for failure in failures:
            print(f"ci_gate: FAIL {failure}")
        sys.exit(1)
    print("ci_gate: PASS")


if __name__ == "__main__":
    main()
