#!/usr/bin/env python3
# ============================================================================
# check_eco_config.py  ECO configuration against the block's
# ============================================================================

import argparse
import sys
import tomllib

# Sections that describe the design rather than one layout of it. The ECO's
# configuration repeats them, since the command refuses to include a file
# that sets files of its own.
SHARED = ["macro", "mode", "timing", "inserted", "allow", "crossing", "include"]


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_eco_config: FAIL {path} cannot be read ({error})")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    block = load(args.block)
    eco = load(args.eco)

    misses = 0
    for key in SHARED:
        if key not in block:
            print(f"check_eco_config: FAIL {args.block} has no {key}")
            misses += 1
        elif block[key] != eco.get(key):
            print(f"check_eco_config: FAIL {key} differs between {args.block} and {args.eco}")
            misses += 1
    if "frozen" not in eco:
        print(f"check_eco_config: FAIL {args.eco} has no [frozen] table")
        misses += 1

    if misses:
        print(f"check_eco_config: FAIL {misses} of {len(SHARED) + 1} items")
        return 1
    print(f"check_eco_config: PASS {len(SHARED)} shared sections equal, [frozen] present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
