#!/usr/bin/env python3
# ============================================================================
# check_pair_eco_config.py  ECO harness configuration against the release's
# ============================================================================

import argparse
import sys
import tomllib

# Sections that describe the harness rather than one build of it. The ECO's
# configuration repeats them, since the command refuses to include a file
# that sets files or design of its own.
SHARED = ["include", "cells", "macro", "mode", "timing", "inserted", "crossing", "power"]

# Entries that must name the ECO's build and never the release's
ECO_PATHS = ["design", "files.synth", "files.def", "files.gds", "vars.views", "vars.block_gds", "vars.block_run"]
ECO_MARKS = {
    "design": "/eco/$eco/design/",
    "files.synth": "/eco/$eco/pair/",
    "files.def": "/eco/$eco/pair/",
    "files.gds": "/eco/$eco/pair/",
    "vars.views": "/eco/$eco/views",
    "vars.block_gds": "/eco/$eco/final.gds",
    "vars.block_run": "/signoff/rsse_eco/",
}


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_pair_eco_config: FAIL {path} cannot be read ({error})")
        sys.exit(1)


def lookup(table, dotted):
    value = table
    for key in dotted.split("."):
        if not isinstance(value, dict) or key not in value:
            return None
        value = value[key]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    pair = load(args.pair)
    eco = load(args.eco)

    misses = 0
    for key in SHARED:
        if key not in pair:
            print(f"check_pair_eco_config: FAIL {args.pair} has no {key}")
            misses += 1
        elif pair[key] != eco.get(key):
            print(f"check_pair_eco_config: FAIL {key} differs between {args.pair} and {args.eco}")
            misses += 1

    # The macro entry of the block reads its views through these names.
    if lookup(pair, "vars.view_stem") != lookup(eco, "vars.view_stem"):
        print("check_pair_eco_config: FAIL vars.view_stem differs")
        misses += 1

    for dotted in ECO_PATHS:
        value = lookup(eco, dotted)
        if not isinstance(value, str) or ECO_MARKS[dotted] not in value:
            print(f"check_pair_eco_config: FAIL {dotted} is {value!r}, which does not name {ECO_MARKS[dotted]}")
            misses += 1

    total = len(SHARED) + 1 + len(ECO_PATHS)
    if misses:
        print(f"check_pair_eco_config: FAIL {misses} of {total} items")
        return 1
    print(f"check_pair_eco_config: PASS {len(SHARED)} shared sections equal, {len(ECO_PATHS)} paths name the ECO's build")
    return 0


if __name__ == "__main__":
    sys.exit(main())
