#!/usr/bin/env python3
# ============================================================================
# ci_gate.py  Final slack, counts and router markers against pending
# ============================================================================

"""Fails on what the final stage and the router report that signoff/pending
does not hold, and on a figure worse than the one it holds."""

import argparse
import re
import sys


CORNERS = ("slow", "fast")

# Counts of the final stage, each under its key in the pending list
COUNTS = (
    "unconstrained_endpoints",
    "unmatched_constraints",
    "illegal_macros",
    "unconnected_supplies",
    "unrouted_nets",
)
KEYS = ("setup_slack", "hold_slack") + COUNTS + ("router_markers",)


def fail(message):
    print(f"ci_gate: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_report(path):
    slacks = {}
    counts = {}
    corner = None
    for line in read_text(path).splitlines():
        match = re.match(r"final: corner (\S+)$", line)
        if match:
            corner = match.group(1)
            continue
        match = re.match(r"worst slack (max|min) (\S+)$", line)
        if match and corner is not None:
            try:
                slacks[(corner, match.group(1))] = float(match.group(2))
            except ValueError:
                fail(f"{path}: unreadable slack '{line}'")
            continue
        match = re.match(r"final: count (\S+) (\S+)$", line)
        if match:
            name, value = match.groups()
            if name not in COUNTS:
                fail(f"{path}: unknown count '{line}'")
            if name in counts:
                fail(f"{path}: count {name} is given twice")
            if not value.isdigit():
                fail(f"{path}: unreadable count '{line}'")
            counts[name] = int(value)
    if not slacks:
        fail(f"{path}: no corner slacks found")
    for corner in sorted({key[0] for key in slacks} | set(CORNERS)):
        for kind in ("max", "min"):
            if (corner, kind) not in slacks:
                fail(f"{path}: corner {corner} has no {kind} slack")
    for name in COUNTS:
        if name not in counts:
            fail(f"{path}: no count of {name}")
    return slacks, counts


def read_markers(path):
    return len(re.findall(r"^violation type:", read_text(path), re.MULTILINE))


def read_pending(path):
    """Rows of the gate's keys, which hold no colon, as key and figure."""
    listed = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0] not in KEYS:
            continue
        if words[0] in listed:
            fail(f"{path}: key {words[0]} is listed twice")
        if len(words) < 2:
            fail(f"{path}: row '{line}' has no figure")
        try:
            listed[words[0]] = float(words[1])
        except ValueError:
            fail(f"{path}: row '{line}' has no figure after its key")
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="log of the final stage")
    parser.add_argument("--drc", required=True, help="router marker report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    slacks, counts = read_report(args.report)
    counts["router_markers"] = read_markers(args.drc)
    listed = read_pending(args.pending)

    failures = []

    # Slack: a listed figure is the worst slack accepted, in ps
    corners = sorted({corner for corner, _ in slacks})
    for side, name in (("max", "setup_slack"), ("min", "hold_slack")):
        for corner in corners:
            print(f"ci_gate: {corner} {name.replace('_', ' ')} {slacks[(corner, side)]:.2f} ps")
        worst = min(slacks[(corner, side)] for corner in corners)
        if name in listed:
            if worst < listed[name]:
                failures.append(f"{name} {worst:.2f} ps is worse than {listed[name]:.2f} ps in {args.pending}")
            elif worst >= 0.0:
                failures.append(f"{name} is met ({worst:.2f} ps), so its row in {args.pending} must go")
        elif worst < 0.0:
            failures.append(f"{name} {worst:.2f} ps is not in {args.pending}")

    # Counts: a listed figure is the largest count accepted
    for name in COUNTS + ("router_markers",):
        value = counts[name]
        print(f"ci_gate: {name.replace('_', ' ')} {value}")
        if name in listed:
            if value > listed[name]:
                failures.append(f"{name} {value} is more than {listed[name]:g} in {args.pending}")
            elif value == 0:
                failures.append(f"{name} is 0, so its row in {args.pending} must go")
        elif value > 0:
            failures.append(f"{name} {value} is not in {args.pending}")

    if failures:
        for failure in failures:
            print(f"ci_gate: FAIL {failure}")
        sys.exit(1)
    print("ci_gate: PASS")


if __name__ == "__main__":
    main()
