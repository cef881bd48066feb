#!/usr/bin/env python3
# ============================================================================
# compare_liberty.py  Largest change of each arc between two timing models
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(\w+)\s*\(\s*[\w]+\s*\)\s*\{')
VALUES = re.compile(r'^\s*values\s*\(\s*"([^"]*)"')


def read_tables(path):
    """Every table of a Liberty file, keyed by pin, related pin, timing type,
    table name and its order among equal keys."""
    tables = {}
    pin = related = kind = table = None
    seen = {}
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin, related, kind = match.group(1), None, None
                continue
            if line.strip().startswith("timing()") or line.strip().startswith("timing ()"):
                related, kind = None, "combinational"
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                continue
            match = VALUES.match(line)
            if match and pin is not None and table is not None:
                key = (pin, related or "-", kind or "-", table)
                seen[key] = seen.get(key, 0) + 1
                tables[key + (seen[key],)] = [float(word) for word in match.group(1).split(",")]
    return tables


def main():
    parser = argparse.ArgumentParser(description="List the arcs whose tables differ between two timing models.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--threshold", type=float, default=1.0, help="ps; smaller changes are counted but not listed")
    args = parser.parse_args()

    before = read_tables(args.before)
    after = read_tables(args.after)
    if not before or not after:
        sys.exit(f"compare_liberty: FAIL no table read from {args.before if not before else args.after}")
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        sys.exit(f"compare_liberty: FAIL the models hold different arcs, first {only[0]}")

    changed = []
    for key in sorted(before):
        if len(before[key]) != len(after[key]):
            sys.exit(f"compare_liberty: FAIL table {key} changed size")
        delta = max(abs(a - b) for a, b in zip(before[key], after[key]))
        if delta > 0:
            signed = max((b - a for a, b in zip(before[key], after[key])), key=abs)
            changed.append((delta, signed, key))
    listed = [row for row in changed if row[0] >= args.threshold]
    print(f"compare_liberty: {len(changed)} of {len(before)} tables differ, {len(listed)} by {args.threshold:g} ps or more")
    for delta, signed, key in sorted(listed, reverse=True):
        pin, related, kind, table, order = key
        print(f"  {pin:<16} {related:<10} {kind:<22} {table:<16} {signed:+8.2f}")


if __name__ == "__main__":
    main()
