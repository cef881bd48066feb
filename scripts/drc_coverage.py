#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py  Share of a die that the rule deck's window draws cover
# ============================================================================

"""Union of the windows that the sign-off command's rule deck ran on.

Each run folder holds drc/windowN.gds, the clip of one window of the window
grid. The window is found from the centre of the clip's shapes on the lower
layers, which the clip cuts at the window's edge plus a small halo. The
report lists each run, the windows new to it, and the share of the die's
windows covered so far, over the die's bounding box and over the windows
that hold any of its cells.
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# Via layers V1 to V8 of the kit's layer map, small shapes that the clip keeps
# only where they lie in the window and its halo
LOWER_LAYERS = ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0))


def fail(message):
    print(f"drc_coverage: FAIL {message}")
    sys.exit(1)


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for layer, datatype in LOWER_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        box += db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        return None
    box = box.to_dtype(layout.dbu)
    return (math.floor(box.center().x / pitch_x), math.floor(box.center().y / pitch_y))


def die_windows(def_path, size):
    """Windows of the die's box, and those that lie over the die itself.

    The box is cut into the fewest windows of at most size um along each
    axis, so the pitch of each axis is its extent over that count.
    """
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        fail(f"{def_path} has no units or die area")
    scale = float(units.group(1))
    points = [db.DPoint(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        outline = db.DPolygon(db.DBox(points[0], points[1]))
    else:
        outline = db.DPolygon(points)
    box = outline.bbox()
    columns = math.ceil(box.width() / size - 1e-6)
    rows = math.ceil(box.height() / size - 1e-6)
    pitch_x = box.width() / columns
    pitch_y = box.height() / rows
    boxed = {(i, j) for i in range(columns) for j in range(rows)}
    inside = {(i, j) for i, j in boxed if outline.inside(db.DPoint((i + 0.5) * pitch_x, (j + 0.5) * pitch_y))}
    return boxed, inside, pitch_x, pitch_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the runs checked")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
    parser.add_argument("--goal", type=float, default=0.90)
    parser.add_argument("--undrawn", help="write here the windows of the die's box that no run drew, one 'I J' a line")
    parser.add_argument("runs", nargs="+", help="--out folders of signoff runs with drc")
    arguments = parser.parse_args()

    boxed, used, pitch_x, pitch_y = die_windows(arguments.def_path, arguments.window)
    covered = set()
    print(f"drc_coverage: die of {len(boxed)} windows of {pitch_x:.3f} x {pitch_y:.3f} um, {len(used)} of them over the die")
    for run in arguments.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            fail(f"{run} holds no drc/window*.gds")
        drawn = set()
        blank = 0
        for clip in clips:
            window = window_of(clip, pitch_x, pitch_y)
            if window is None:
                blank += 1
                continue
            if window not in boxed:
                fail(f"{clip} lies outside the die")
            drawn.add(window)
        new = drawn - covered
        covered |= drawn
        print(f"drc_coverage: {run}: {len(clips)} windows, {blank} with no via to place them by, {len(new)} new, "
              f"{len(covered) / len(boxed):.1%} of the box, {len(covered & used) / len(used):.1%} of the die's windows")
    if arguments.undrawn:
        with open(arguments.undrawn, "w") as handle:
            handle.write(f"# Windows of {arguments.def_path} that no rule deck draw covered, written by scripts/drc_coverage.py\n")
            handle.write(f"# from {len(arguments.runs)} draws: {' '.join(os.path.basename(os.path.normpath(run)) for run in arguments.runs)}\n")
            handle.write(f"# grid {len({i for i, _ in boxed})} x {len({j for _, j in boxed})} windows of {pitch_x:.4f} x {pitch_y:.4f} um\n")
            for i, j in sorted(boxed - covered):
                handle.write(f"{i} {j}\n")
        print(f"drc_coverage: {len(boxed - covered)} windows of the box undrawn, listed in {arguments.undrawn}")
    share = len(covered & used) / len(used)
    verdict = "PASS" if share >= arguments.goal else "SHORT"
    print(f"drc_coverage: {verdict} {len(covered & used)} of {len(used)} windows over the die ({share:.1%}) against {arguments.goal:.0%}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
