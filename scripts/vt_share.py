#!/usr/bin/env python3
# ============================================================================
# vt_share.py  Threshold-voltage mix of a layout or netlist
# ============================================================================

import argparse
import gzip
import re
import shlex
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = (("tap", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")))
STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATION = ("module", "input", "output", "inout", "wire", "assign", "endmodule")


class CheckError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def def_cells(path):
    """(name, master) of every component of a DEF."""
    cells = []
    declared = None
    inside = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"{path}:{number}: unparsed component: {line.rstrip()}")
                cells.append((words[1], words[2]))
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if inside:
        raise CheckError(f"{path}: COMPONENTS section does not end")
    if declared != len(cells):
        raise CheckError(f"{path}: COMPONENTS declares {declared} components, {len(cells)} were read")
    return cells


def netlist_cells(path):
    """(name, master) of every instance of a flat Verilog netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.S)
    with open_text(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    if text.count("endmodule") != 1:
        raise CheckError(f"{path}: expected one flat module, found {text.count('endmodule')}")
    cells = []
    for statement in text.split(";"):
        body = statement.strip()
        if not body or body.startswith(DECLARATION):
            continue
        match = instance.match(body)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {body[:120]}")
        cells.append((match.group(2).lstrip("\\").strip(), match.group(1)))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a layout.")
    parser.add_argument("design", help="DEF or flat Verilog netlist (.def, .v, optionally .gz)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    options = parser.parse_args()
    print("vt_share: " + " ".join(shlex.quote(word) for word in sys.argv))

    try:
        stem = options.design.removesuffix(".gz")
        if stem.endswith(".def"):
            cells = def_cells(options.design)
        elif stem.endswith(".v"):
            cells = netlist_cells(options.design)
        else:
            raise CheckError(f"{options.design} is neither a DEF nor a Verilog netlist")
    except (CheckError, OSError) as error:
        print(f"vt_share: FAIL {error}")
        return 1
    print(f"vt_share: read {len(cells)} cells from {options.design}")

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    apart = {kind: 0 for kind, _ in PHYSICAL}
    apart["macro"] = 0
    tree = {flavour: 0 for flavour in FLAVOURS.values()}
    unknown = {}
    for name, master in cells:
        kind = next((kind for kind, pattern in PHYSICAL if pattern.match(master)), None)
        if kind:
            apart[kind] += 1
            continue
        if MACRO.match(master):
            apart["macro"] += 1
            continue
        match = STANDARD.match(master)
        if not match:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        if CLOCK_TREE.match(name):
            tree[flavour] += 1
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        print(f"vt_share: FAIL masters of no known kind: {listed}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL no standard cells")
        return 1
    print()
    print(f"{'flavour':<8} {'cells':>8} {'share':>7} {'clock tree':>11}")
    for flavour, count in counts.items():
        print(f"{flavour:<8} {count:>8} {100.0 * count / total:>6.2f}% {tree[flavour]:>11}")
    print(f"{'total':<8} {total:>8} {100.0:>6.2f}% {sum(tree.values()):>11}")
    print()
    print("Counted apart: " + ", ".join(f"{count} {kind}" for kind, count in apart.items()))
    print()

    share = 100.0 * counts["SLVT"] / total
    if share > options.limit:
        print(f"vt_share: FAIL SLVT is {share:.2f}% of {total} standard cells, over {options.limit:g}%")
        return 1
    print(f"vt_share: PASS SLVT is {share:.2f}% of {total} standard cells, at most {options.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
