#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py  Global-route congestion map of a layout
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402
from floorplan_picture import Picture, read_sizes  # noqa: E402

# Shades from free to full, one per tenth of the capacity, and a last one
# for a gcell over its capacity
SHADES = (0x2b3f9e, 0x2f6bc4, 0x2f9bd6, 0x36c2c2, 0x5fcf8a, 0x9ed65a,
          0xd8d83a, 0xf2b431, 0xf07c26, 0xd9411f, 0x7a0000)


class GridError(Exception):
    pass


def read_grid(path):
    """Edges of the gcells in um, and per gcell the usage and capacity by direction."""
    units = None
    die = None
    edges = {}
    totals = {}
    layers = []
    direction = None
    over = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "units":
                units = float(words[1])
            elif words[0] == "die":
                die = [int(value) for value in words[1:5]]
            elif words[0] in ("x", "y"):
                edges[words[0]] = [int(value) for value in words[1:]]
            elif words[0] == "layer":
                if words[2] not in ("horizontal", "vertical"):
                    raise GridError(f"{path}:{number}: layer {words[1]} has no preferred direction")
                layers.append(words[1])
                direction = words[2]
            elif len(words) == 4 and direction is not None:
                x, y, capacity, usage = (int(value) for value in words)
                cell = totals.setdefault((x, y), {"horizontal": [0, 0], "vertical": [0, 0]})
                cell[direction][0] += usage
                cell[direction][1] += capacity
                if usage > capacity:
                    over.append((x, y, layers[-1], usage, capacity))
            else:
                raise GridError(f"{path}:{number}: unparsed line")
    if units is None or die is None or "x" not in edges or "y" not in edges or not layers or not totals:
        raise GridError(f"{path}: incomplete table")
    return units, die, edges, layers, totals, over


def gcell_box(edges, die, x, y):
    xs, ys = edges["x"], edges["y"]
    x1 = xs[x + 1] if x + 1 < len(xs) else die[2]
    y1 = ys[y + 1] if y + 1 < len(ys) else die[3]
    return xs[x], ys[y], x1, y1


def main():
    parser = argparse.ArgumentParser(description="Draw the global-route congestion of a layout.")
    parser.add_argument("--grid", required=True, help="table from scripts/congestion_picture.tcl")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        units, die, edges, layers, totals, over = read_grid(args.grid)
        layout = unit_cells.read_def(args.def_file, with_nets=False)
        sizes = read_sizes(args.lef)
    except (OSError, GridError, unit_cells.LayoutError) as error:
        print(f"congestion_picture: FAIL {error}")
        return 1

    picture = Picture(scale=1000)
    shade_layers = [picture.layer(colour) for colour in SHADES]
    notch = picture.layer(0xffffff, 0xffffff)
    outline = picture.layer(0xffffff, 0x000000, width=2, solid=False)
    macro_fill = picture.layer(0xd0d0d0, 0x000000, width=2)
    marker = picture.layer(0xffffff, 0x000000, width=2)
    legend_layers = [picture.layer(colour) for colour in SHADES]
    label = picture.layer(0x000000)

    # Gcells by the fuller of their two directions
    for (x, y), cell in totals.items():
        shares = [usage / capacity for usage, capacity in cell.values() if capacity > 0]
        if not shares:
            continue
        share = max(shares)
        shade = len(SHADES) - 1 if share > 1.0 else min(int(share * 10), 9)
        x0, y0, x1, y1 = gcell_box(edges, die, x, y)
        picture.box(shade_layers[shade], x0 / units, y0 / units, x1 / units, y1 / units)

    # Notch, outline and memories over the gcells that they block
    dbu = float(layout.units)
    outline_points = [db.Point(round(x / dbu * 1000), round(y / dbu * 1000)) for x, y in layout.die]
    shape = db.Region(db.Polygon(outline_points))
    picture.top.shapes(notch).insert(db.Region(shape.bbox()) - shape)
    picture.top.shapes(outline).insert(shape)
    memories = 0
    for name, (master, place) in layout.cells.items():
        if unit_cells.MACRO.match(master) and place is not None:
            width, height = sizes[master]
            x, y = place[0] / dbu, place[1] / dbu
            picture.box(macro_fill, x, y, x + width, y + height)
            memories += 1

    # Gcells over capacity
    for x, y, _, _, _ in over:
        x0, y0, x1, y1 = gcell_box(edges, die, x, y)
        picture.marker(marker, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units, 6.0)

    # Legend in the notch
    die_x, die_y = die[2] / units, die[3] / units
    legend_x = die_x / 2 + 12.0
    legend_y = die_y - 12.0
    if args.title:
        picture.text(label, args.title, legend_x, legend_y, 4.2, anchor="left")
        legend_y -= 9.0
    picture.text(label, f"usage of capacity, fuller direction, {layers[0]} to {layers[-1]}", legend_x, legend_y,
                 3.6, anchor="left")
    legend_y -= 7.5
    for index, layer in enumerate(legend_layers):
        picture.box(layer, legend_x + index * 11.0, legend_y, legend_x + index * 11.0 + 10.0, legend_y + 4.0)
        if index < 10:
            picture.text(label, f"{index * 10}", legend_x + index * 11.0, legend_y - 4.5, 3.2, anchor="left")
    picture.text(label, ">100", legend_x + 10 * 11.0, legend_y - 4.5, 3.2, anchor="left")
    legend_y -= 13.0
    picture.marker(marker, legend_x + 2.5, legend_y + 2.0, 6.0)
    picture.text(label, f"gcell layer over capacity ({len(over)})", legend_x + 7.0, legend_y + 0.4, 3.6,
                 anchor="left")
    legend_y -= 6.5
    picture.box(macro_fill, legend_x, legend_y, legend_x + 5.0, legend_y + 4.0)
    picture.text(label, "memory", legend_x + 7.0, legend_y + 0.4, 3.6, anchor="left")

    margin = 3.0
    window = db.DBox(-margin, -margin, die_x + margin, die_y + margin)
    note = (f"Drawn by scripts/congestion_picture.py from {os.path.basename(args.grid)} and "
            f"{os.path.basename(args.def_file)}. {args.title}")
    picture.save(args.out, args.width, window, note)
    print(f"congestion_picture: wrote {args.out}, {len(totals):,d} gcells, {memories} memories, "
          f"{len(over)} gcell layers over capacity")
    for x, y, name, usage, capacity in over:
        x0, y0, x1, y1 = gcell_box(edges, die, x, y)
        print(f"congestion_picture: {name} ({x0 / units:.2f}, {y0 / units:.2f}) - ({x1 / units:.2f}, "
              f"{y1 / units:.2f}) um, usage {usage}, capacity {capacity}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
