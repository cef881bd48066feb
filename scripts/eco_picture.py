#!/usr/bin/env python3
# ============================================================================
# eco_picture.py  Wires of a metal-only ECO over the released layout
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

import compare_routing
import floorplan_picture

LAYER_COLOURS = {"M1": 0x7f7f7f, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728,
                 "M5": 0x9467bd, "M6": 0x8c564b, "M7": 0xe377c2}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)")


def read_components(path, sizes):
    """Outline in um of every placed instance whose master has a size."""
    cells = {}
    units = 1000.0
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if section else None
            if match and match.group(2) in sizes:
                name, master = match.group(1).replace("\\", ""), match.group(2)
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                width, height = sizes[master]
                if match.group(5) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                cells[name] = (master, x, y, x + width, y + height)
    return cells, units


def segments(elements, units):
    """Wire segments of a net's routing elements, as (layer, points in um)."""
    result = []
    for element in elements:
        words = element.split()
        points = [(int(x) / units, int(y) / units) for x, y in POINT.findall(element)]
        if "RECT" in words or len(points) < 2:
            continue
        result.append((words[0], points[:2]))
    return result


def main():
    parser = argparse.ArgumentParser(description="Draw the wires that an ECO changed over the cells near them.")
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--result", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--connections", required=True, help="the ECO's pin list, whose spare instances are drawn")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    sizes = floorplan_picture.read_sizes(args.lef)
    cells, units = read_components(args.result, sizes)
    if not cells:
        sys.exit(f"eco_picture: FAIL no placed cell read from {args.result}")
    via_layers = compare_routing.read_via_layers([path for path in args.lef if "tech" in path])
    start_nets = compare_routing.read_def(args.start, dict(via_layers))[0]
    result_nets = compare_routing.read_def(args.result, dict(via_layers))[0]
    with open(args.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    spares = set()
    with open(args.connections) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 2 and "/" in words[0] and words[0].startswith("spare_"):
                spares.add(words[0].rsplit("/", 1)[0])
    if not spares:
        sys.exit(f"eco_picture: FAIL no spare cell in {args.connections}")
    missing = sorted(name for name in spares if name not in cells)
    if missing:
        sys.exit(f"eco_picture: FAIL spare cells not in the layout: {' '.join(missing)}")

    x0, y0, x1, y1 = args.window
    picture = floorplan_picture.Picture(scale=1000)
    cell_layer = picture.layer(0xe8e8e8, 0xc8c8c8)
    spare_layer = picture.layer(0xbcbd22, 0x6b6b00)
    text_layer = picture.layer(0x000000)
    wire_layers = {name: picture.layer(colour, colour) for name, colour in LAYER_COLOURS.items()}

    for name, (master, left, bottom, right, top) in cells.items():
        if right < x0 or left > x1 or top < y0 or bottom > y1:
            continue
        picture.box(cell_layer, left, bottom, right, top)

    # Spare cells are drawn over the wires and widened, so that they show at
    # the scale of the window.
    for name in sorted(spares):
        master, left, bottom, right, top = cells[name]
        picture.box(spare_layer, left - 0.4, bottom - 0.4, right + 0.4, top + 0.4)
        picture.text(text_layer, name.replace("spare_", ""), (left + right) / 2, top + 1.0, 0.6)

    drawn = 0
    for name in touched:
        added = result_nets.get(name, compare_routing.collections.Counter()) - start_nets.get(name, compare_routing.collections.Counter())
        for layer, points in segments(added.elements(), units):
            if layer not in wire_layers:
                sys.exit(f"eco_picture: FAIL wire of {name} on {layer}, which has no colour")
            picture.line(wire_layers[layer], points, 0.12)
            drawn += 1
    if drawn == 0:
        sys.exit("eco_picture: FAIL no new wire of the touched nets")

    legend_y = y1 - 0.8
    picture.text(text_layer, args.title, x0 + 0.5, legend_y, 1.0, anchor="left")
    legend_x = x0 + 0.5
    for name in ("M1", "M2", "M3", "M4"):
        legend_y -= 1.4
        picture.box(wire_layers[name], legend_x, legend_y, legend_x + 1.5, legend_y + 0.5)
        picture.text(text_layer, f"new wire on {name}", legend_x + 2.0, legend_y, 0.7, anchor="left")
    legend_y -= 1.4
    picture.box(spare_layer, legend_x, legend_y, legend_x + 1.5, legend_y + 0.5)
    picture.text(text_layer, "spare cells of the ECO", legend_x + 2.0, legend_y, 0.7, anchor="left")

    window = db.DBox(x0, y0, x1, y1)
    picture.save(args.out, args.width, window, f"eco_picture.py: {args.result}")
    print(f"eco_picture: {drawn} new wire segments of {len(touched)} nets, {args.out}")


if __name__ == "__main__":
    main()
