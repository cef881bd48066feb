#!/usr/bin/env python3
# ============================================================================
# eco_pair_design.py  Harness design file of a patched ECO copy
# ============================================================================

import argparse
import json
import os
import shutil
import sys


def fail(text):
    print(f"eco_pair_design: FAIL {text}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path} cannot be read ({error})")


def patched_paths(patch):
    paths = set()
    try:
        with open(patch) as handle:
            for line in handle:
                if line.startswith("+++ ") or line.startswith("--- "):
                    name = line[4:].split("\t")[0].strip()
                    if name != "/dev/null":
                        paths.add(name.split("/", 1)[1] if "/" in name else name)
    except OSError as error:
        fail(f"{patch} cannot be read ({error})")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="patched copy of the design")
    parser.add_argument("--design", required=True, help="harness design file, relative to the root")
    parser.add_argument("--patch", required=True)
    args = parser.parse_args()

    prefix = args.copy.rstrip("/") + "/"
    target = prefix + args.design
    block = load(prefix + "design.json")

    # A patch that changes the harness's design file must be applied to the
    # copy's own, so it is never replaced here by the unpatched one.
    if not os.path.exists(target):
        if args.design in patched_paths(args.patch):
            fail(f"{args.patch} changes {args.design}, and the copy has none; copy designs/ before the patch")
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(args.design, target)

    # Paths into the copy
    def into_copy(name):
        return name if name.startswith(prefix) else prefix + name

    design = load(target)
    try:
        design["files"] = [into_copy(name) for name in design["files"]]
        design["model"] = into_copy(design["model"])
        design["bench"]["files"] = [into_copy(name) for name in design["bench"]["files"]]
        design["bench"]["data"] = [into_copy(name) for name in design["bench"]["data"]]
    except (KeyError, TypeError) as error:
        fail(f"{target} has no {error}")

    named = design["files"] + [design["model"]] + design["bench"]["files"] + design["bench"]["data"]
    missing = [name for name in named if not os.path.exists(name)]
    if missing:
        fail(f"{len(missing)} files named by {target} are not in the copy, first {missing[0]}")

    # The copies of the harness must be the patched block as its own design
    # file names it, or the levels check compares two RTLs.
    absent = [name for name in block["files"] if name not in design["files"]]
    if absent:
        fail(f"{len(absent)} RTL files of {prefix}design.json are not in {target}, first {absent[0]}")

    with open(target + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(target + ".new", target)
    print(f"eco_pair_design: {target} names {len(design['files'])} RTL files of the copy, "
          f"{len(block['files'])} of them the block's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
