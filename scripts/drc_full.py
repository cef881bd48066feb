#!/usr/bin/env python3
# ============================================================================
# drc_full.py  The flow's rule deck on the whole die
# ============================================================================

"""Runs the flow's KLayout rule deck once on a whole GDS and judges its markers.

The sign-off command runs the deck on a draw of windows. This check runs the
same flow deck, unchanged, over the whole die in one hierarchical session,
as the flow's own DRC step does, and fails on any marker in a rule that is
not in the list of rules that stock blocks break too (--stock, one rule a
line). Those markers are counted by rule and not judged.

It fails when the deck cannot run, ends with an error, runs out of time,
leaves no report, or leaves a report that holds fewer rules than --min-rules
(the flow's deck writes 258 with its switches as installed), lacks a rule of
the stock list, names another top cell, or holds an item that it cannot
read.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"drc_full: FAIL {message}")
    sys.exit(1)


def read_stock(path):
    rules = set()
    if not os.path.isfile(path):
        fail(f"stock list {path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not re.fullmatch(r"[A-Za-z0-9_.\-]+", text):
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            rules.add(text)
    return rules


def rule_name(name, description):
    """The rule's name from a category of the report.

    Two rules of the deck pass their name badly: one writes a blank name with
    the rule in its description, one its name and description run together.
    The name is then the text before ' : ', halved where it is doubled.
    """
    name = (name or "").strip()
    if not name:
        name = (description or "").split(" : ", 1)[0].strip()
    elif " : " in name:
        name = name.split(" : ", 1)[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    return name


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def centre(text):
    """Centre of the box round every point of a marker's value."""
    if not text or ":" not in text:
        return None
    numbers = [float(value) for value in NUMBER.findall(text.split(":", 1)[1])]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path, top, core=None):
    """Rules, and markers by rule, of one report.

    With core, a box (x0, y0, x1, y1, last_x, last_y) of a flat tile, only
    markers whose centre lies in it count: x0 <= x < x1, or up to x1 where
    the tile is the last of its row (last_x), and so for y. Any other
    outcome that the check cannot read is returned as an error text.
    """
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        return f"report {path} cannot be read: {error}"
    top_cell = root.findtext("top-cell")
    if top_cell != top:
        return f"report {path} is of top cell '{top_cell}', not '{top}'"
    names = {}
    listed = root.find("categories")
    if listed is None:
        return f"report {path} has no rule list"
    for node in listed.findall("category"):
        rule = rule_name(node.findtext("name"), node.findtext("description"))
        if not rule:
            return f"report {path} has a category with neither name nor description"
        names[node.findtext("name") or ""] = rule
    categories = set(names.values())
    markers = collections.Counter()
    places = collections.defaultdict(list)
    items = root.find("items")
    if items is None:
        return f"report {path} has no item list"
    for item in items.findall("item"):
        raw = item.findtext("category") or ""
        raw = raw[1:-1] if len(raw) >= 2 and raw[0] == raw[-1] == "'" else raw
        if raw not in names:
            return f"report {path} holds an item of unknown rule '{raw}'"
        rule = names[raw]
        cell = (item.findtext("cell") or "").strip()
        value = item.find("values/value")
        text = value.text.strip() if value is not None and value.text else ""
        if core is not None:
            if cell != top:
                return f"report {path} holds a marker in cell '{cell}' of a flat tile"
            point = centre(text)
            if point is None:
                return f"report {path} holds a marker of rule {rule} with no place: '{text}'"
            x0, y0, x1, y1, last_x, last_y = core
            x, y = point
            if not (x0 <= x < x1 or (last_x and x == x1)) or not (y0 <= y < y1 or (last_y and y == y1)):
                continue
        markers[rule] += 1
        if len(places[rule]) < 3:
            where = text or "no place"
            places[rule].append(where if cell == top else f"in cell {cell}: {where}")
    return categories, markers, places


def run_deck(args, gds, report, log_path):
    """Runs the deck once; returns an error text, or None."""
    if os.path.exists(report):
        os.remove(report)
    command = [args.klayout, "-b", "-r", os.path.abspath(args.deck),
               "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"the deck timed out after {args.timeout:g} s, log {log_path}"
        except OSError as error:
            return f"the deck cannot start: {error}"
    if result.returncode != 0:
        return f"the deck ended with status {result.returncode}, log {log_path}"
    if not os.path.isfile(report):
        return f"the deck left no report {report}"
    return None


def read_tiles(path):
    """Die box and tiles (file, core box, shape count) of drc_clip.py's list."""
    tiles = []
    die = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                found = re.search(r"die (\S+) (\S+) (\S+) (\S+) um", line)
                if found:
                    die = tuple(float(value) for value in found.groups())
                continue
            words = line.split()
            if len(words) != 6:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            tiles.append((words[0], tuple(float(value) for value in words[1:5]), int(words[5])))
    if die is None:
        fail(f"{path} names no die")
    return die, tiles


def clip_tiles(args, tile_dir, halo, only, clip_log, ring=0.0, ring_cells=""):
    """Writes the flat tiles with drc_clip.py; returns the die and the tiles."""
    if os.path.isdir(tile_dir):
        shutil.rmtree(tile_dir)
    os.makedirs(tile_dir)
    command = [args.klayout, "-zz", "-r", os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_clip.py"),
               "-rd", f"gds={args.gds}", "-rd", f"out={tile_dir}",
               "-rd", f"tile={args.tile}", "-rd", f"halo={halo}"]
    if only:
        if not os.path.isfile(only):
            fail(f"tile list {only} is missing")
        command += ["-rd", f"only={only}"]
    if ring:
        command += ["-rd", f"ring={ring}", "-rd", f"ring_cells={ring_cells}"]
    with open(clip_log, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"clipping timed out after {args.timeout:g} s, log {clip_log}")
    if result.returncode != 0 or not os.path.isfile(os.path.join(tile_dir, "tiles.txt")):
        fail(f"clipping failed, log {clip_log}")
    die, tiles = read_tiles(os.path.join(tile_dir, "tiles.txt"))
    if not tiles:
        fail("no tile to check")
    return die, tiles


def check_tiles(args, tile_dir, die, tiles):
    """Runs the deck on each tile; returns its outcome by tile and the errors."""
    def one(tile):
        name, box, shapes = tile
        if shapes == 0:
            return name, (None, collections.Counter(), {})
        stem = os.path.join(tile_dir, name[:-4])
        error = run_deck(args, os.path.join(tile_dir, name), stem + ".lyrdb", stem + ".log")
        if error:
            return name, error
        core = box + (abs(box[2] - die[2]) < 1e-3, abs(box[3] - die[3]) < 1e-3)
        return name, read_report(stem + ".lyrdb", args.top, core)

    outcomes = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, outcome in pool.map(one, tiles):
            if isinstance(outcome, str):
                errors.append(f"{name}: {outcome}")
            else:
                outcomes[name] = outcome
    return outcomes, errors


def judge_tiles(args):
    """Clips the listed tiles, runs the deck on each, and merges the markers.

    A rule of --wide looks further than the halo: the latch-up rule seeks a
    substrate tap within 30 um. A tile with a marker in such a rule is
    clipped again with the instances of the named cells (the taps) out to
    the rule's reach added, the deck runs on it, and that run's markers in
    the rule replace the first run's for the tile.
    """
    tile_dir = os.path.join(args.out, "tiles")
    die, tiles = clip_tiles(args, tile_dir, args.halo, args.only, os.path.join(args.out, "clip.log"))
    print(f"drc_full: {len(tiles)} tiles of {args.tile:g} um with a halo of {args.halo:g} um"
          f"{' listed in ' + args.only if args.only else ' over the whole die'}; {args.jobs} at a time")
    start = time.time()
    outcomes, errors = check_tiles(args, tile_dir, die, tiles)
    print(f"drc_full: deck ran on {len(tiles)} tiles in {time.time() - start:.0f} s")

    for entry in args.wide:
        found = re.fullmatch(r"([^=]+)=([0-9.]+):([A-Za-z0-9_,]+)", entry)
        if not found:
            fail(f"--wide {entry} is not RULE=REACH:CELL,CELL")
        rule, reach, cells = found.group(1), float(found.group(2)), found.group(3)
        again = sorted(name for name, (_, tile_markers, _) in outcomes.items() if tile_markers.get(rule))
        if not again:
            continue
        tag = re.sub(r"[^A-Za-z0-9]+", "_", rule)
        listing = os.path.join(args.out, f"wide_{tag}.txt")
        with open(listing, "w") as handle:
            handle.write(f"# tiles with markers in {rule}, checked again with {cells} out to {reach:g} um\n")
            for name in again:
                handle.write(" ".join(name[len("tile_"):-len(".gds")].split("_")) + "\n")
        wide_dir = os.path.join(args.out, f"tiles_{tag}")
        _, wide_tiles = clip_tiles(args, wide_dir, args.halo, listing, os.path.join(args.out, f"clip_{tag}.log"),
                                   reach, cells)
        start = time.time()
        wide_outcomes, wide_errors = check_tiles(args, wide_dir, die, wide_tiles)
        errors += wide_errors
        before = sum(outcomes[name][1][rule] for name in again)
        for name, (_, wide_markers, wide_places) in wide_outcomes.items():
            tile_markers, tile_places = outcomes[name][1], outcomes[name][2]
            tile_markers[rule] = wide_markers.get(rule, 0)
            if not tile_markers[rule]:
                del tile_markers[rule]
            tile_places[rule] = wide_places.get(rule, [])
        after = sum(outcomes[name][1].get(rule, 0) for name in again)
        print(f"drc_full: {len(again)} tiles with {before} markers in {rule} checked again with {cells} out to "
              f"{reach:g} um in {time.time() - start:.0f} s, leaving {after}: {', '.join(again[:8])}{' ...' if len(again) > 8 else ''}")

    if errors:
        for error in errors[:10]:
            print(f"drc_full:   {error}")
        fail(f"{len(errors)} tiles gave no verdict")
    categories = None
    markers = collections.Counter()
    places = collections.defaultdict(list)
    for name in sorted(outcomes):
        tile_categories, tile_markers, tile_places = outcomes[name]
        if tile_categories is None:
            continue
        categories = tile_categories if categories is None else categories & tile_categories
        markers.update(tile_markers)
        for rule, where in tile_places.items():
            places[rule].extend(where[:3 - len(places[rule])])
    if categories is None:
        fail("every tile is empty")
    empty = sum(1 for _, _, shapes in tiles if shapes == 0)
    return categories, markers, places, f"{len(tiles)} tiles of {args.top}{f' ({empty} empty)' if empty else ''}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell of the GDS")
    parser.add_argument("--deck", required=True, help="the flow's KLayout rule deck")
    parser.add_argument("--stock", required=True, help="rules that stock blocks break too, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=14400, help="seconds for each session of the deck")
    parser.add_argument("--min-rules", type=int, default=258)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--tile", type=float, default=0.0, help="tile side in um; 0 runs one session over the whole die")
    parser.add_argument("--halo", type=float, default=1.0, help="context round each tile in um")
    parser.add_argument("--only", help="with --tile, check only the tiles listed here, one 'I J' a line")
    parser.add_argument("--jobs", type=int, default=1, help="tiles checked side by side")
    parser.add_argument("--wide", action="append", default=[],
                        help="RULE=REACH:CELLS: a tile with a marker in RULE is checked again with the named cells out to REACH um")
    parser.add_argument("--report", help="judge this report and run nothing")
    args = parser.parse_args()

    stock = read_stock(args.stock)
    if not os.path.isfile(args.deck):
        fail(f"deck {args.deck} is missing")
    if args.only and not args.tile:
        fail("--only needs --tile")
    os.makedirs(args.out, exist_ok=True)

    if args.tile:
        if not os.path.isfile(args.gds):
            fail(f"{args.gds} is missing")
        categories, markers, places, scope = judge_tiles(args)
    else:
        report = args.report or os.path.join(args.out, "full.lyrdb")
        if not args.report:
            if not os.path.isfile(args.gds):
                fail(f"{args.gds} is missing")
            start = time.time()
            error = run_deck(args, args.gds, report, os.path.join(args.out, "full.log"))
            if error:
                fail(error)
            print(f"drc_full: deck ran on {args.gds} in {time.time() - start:.0f} s")
        if not os.path.isfile(report):
            fail(f"the deck left no report {report}")
        outcome = read_report(report, args.top)
        if isinstance(outcome, str):
            fail(outcome)
        categories, markers, places = outcome
        scope = f"the whole of {args.top}"

    if len(categories) < args.min_rules:
        fail(f"the reports hold {len(categories)} rules, fewer than {args.min_rules}")
    missing = stock - categories
    if missing:
        fail(f"the reports lack the stock rules {', '.join(sorted(missing))}")

    judged = {rule: count for rule, count in markers.items() if rule not in stock}
    for rule in sorted(markers):
        kind = "judged" if rule in judged else "stock, not judged"
        print(f"drc_full: {rule:20s} {markers[rule]:9d} markers ({kind})")
    total_stock = sum(count for rule, count in markers.items() if rule in stock)
    print(f"drc_full: {len(categories)} rules ran; {total_stock} markers in "
          f"{len(markers) - len(judged)} stock rules, not judged")
    if judged:
        for rule in sorted(judged):
            print(f"drc_full:   {rule}: {'; '.join(places[rule])}")
        fail(f"{sum(judged.values())} markers in {len(judged)} judged rules: "
             f"{', '.join(f'{rule} ({count})' for rule, count in sorted(judged.items()))}")
    print(f"drc_full: PASS 0 markers in judged rules over {scope}")


if __name__ == "__main__":
    main()
