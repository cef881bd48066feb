#!/usr/bin/env python3
# ============================================================================
# spare_distance.py  Spare cells of a layout against their creation list
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes, read_settings  # noqa: E402
from unit_cells import ROWS, UNIT_ROWS, by_name  # noqa: E402
import eco_spares  # noqa: E402

CLOCKS = ("core_clk", "ring_clk")
REGISTER = re.compile(r"^(SDF|DFF)")
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "FW": "MYR90", "E": "R270",
                "FE": "MXR90"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_components(path):
    """Master, place, orientation and status of every component, and the DEF units."""
    components = {}
    units = None
    declared = None
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise CheckError(f"{path}: unparsed component: {' '.join(statement)}")
            name, master = statement[1].replace("\\", ""), statement[2]
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                    place = (word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            components[name] = (master, place)
            statement = []
        else:
            raise CheckError(f"{path}: the COMPONENTS section does not end")
    if units is None or declared is None:
        raise CheckError(f"{path}: no UNITS or COMPONENTS")
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, {declared} declared")
    return components, units


def read_spares(path):
    """Entries of the creation list: group, name, master, x, y, orientation, clock and tied value."""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if (len(words) != 8 or not words[0].isdigit() or not re.fullmatch(r"-?\d+", words[3])
                    or not re.fullmatch(r"-?\d+", words[4]) or words[6] not in CLOCKS + ("-",)
                    or words[7] not in ("0", "1")):
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            spares[words[1]] = dict(group=int(words[0]), master=words[2], x=int(words[3]), y=int(words[4]),
                                    orient=words[5], clock=words[6], tied=int(words[7]))
    if not spares:
        raise CheckError(f"{path} lists no spare cells")
    return spares


def read_clocks(path):
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or words[2] not in CLOCKS:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            clocks[words[1].replace("\\", "")] = words[2]
    return clocks


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def centre(component, sizes, units):
    master, (_, x, y, orient) = component
    width, height = sizes[master]
    if orient in ("W", "FW", "E", "FE"):
        width, height = height, width
    return x / units + width / 2.0, y / units + height / 2.0


def nearest(point, others):
    return min(math.hypot(point[0] - x, point[1] - y) for x, y in others)


def check(options):
    for path in (options.def_file, options.spares, options.chains, options.settings) + \
            ((options.consumed,) if options.consumed else ()):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    settings = read_settings(options.settings)
    reach = float(settings["spare_reach"])
    prefix = settings["spare_prefix"]
    components, units = read_components(options.def_file)
    spares = read_spares(options.spares)
    clocks = read_clocks(options.chains)
    sizes = read_lef_sizes(options.platform)
    failures = []

    # Every spare where the list put it
    missing = [name for name in spares if name not in components]
    if missing:
        failures.append(f"{len(missing)} spare cells are missing from the layout, first {missing[0]}")
    for name, entry in spares.items():
        if name not in components:
            continue
        master, place = components[name]
        if master != entry["master"]:
            failures.append(f"spare {name} is {master}, created as {entry['master']}")
        elif place is None or place[0] != "FIXED":
            failures.append(f"spare {name} is {place[0] if place else 'unplaced'}, not FIXED")
        elif (place[1], place[2]) != (entry["x"], entry["y"]) or ORIENTATIONS.get(place[3]) != entry["orient"]:
            failures.append(f"spare {name} stands at ({place[1]} {place[2]}) {place[3]}, created at "
                            f"({entry['x']} {entry['y']}) {entry['orient']}")
    unlisted = sorted(name for name in components if name.startswith(prefix) and name not in spares)
    if unlisted:
        failures.append(f"{len(unlisted)} cells named as spares are not in the creation list, first {unlisted[0]}")
    unknown = sorted({components[name][0] for name in spares if name in components} - set(sizes))
    if unknown:
        raise CheckError(f"no LEF size of {', '.join(unknown)}")

    # On an ECO layout, the spares that it consumes against the committed
    # list, and only the others counted
    consumed = set()
    ties = set()
    if options.consumed:
        try:
            _, used, tie_cells = eco_spares.derive(options.def_file, options.spares, options.chains,
                                                   options.platform)
        except eco_spares.CheckError as error:
            raise CheckError(str(error))
        text = eco_spares.render("", eco_spares.read_spares(options.spares), used, tie_cells)
        failures += eco_spares.compare(options.consumed, text)
        consumed = set(used)
        ties = {cell for cell, _ in tie_cells.values()}
        print(f"spare_distance: {len(consumed)} spares consumed by the layout, {', '.join(sorted(consumed))}")

    # Spare flops by clock and gate groups, as they stand
    flop_places = {clock: [] for clock in CLOCKS}
    group_cells = collections.defaultdict(list)
    gates_left = set()
    for name, entry in spares.items():
        if name not in components or components[name][1] is None or name in consumed:
            continue
        point = centre(components[name], sizes, units)
        if entry["clock"] == "-":
            group_cells[entry["group"]].append(point)
            if name not in ties:
                gates_left.add(entry["group"])
        else:
            flop_places[entry["clock"]].append(point)
    group_places = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                    for group, points in group_cells.items() if group in gates_left or not options.consumed}
    if not group_places:
        raise CheckError("no spare gate group with gates left stands in the layout" if options.consumed
                         else "no spare gate group stands in the layout")

    # Registers by clock
    registers = []
    unclocked = []
    for name, (master, place) in components.items():
        if name in consumed and spares[name]["clock"] != "-":
            registers.append((name, spares[name]["clock"], centre(components[name], sizes, units)))
            continue
        if not REGISTER.match(master) or name in spares:
            continue
        if name not in clocks:
            unclocked.append(name)
            continue
        if place is None:
            raise CheckError(f"register {name} is not placed")
        if master not in sizes:
            raise CheckError(f"no LEF size of {master}")
        registers.append((name, clocks[name], centre(components[name], sizes, units)))
    if unclocked:
        failures.append(f"{len(unclocked)} registers are in no chain of {options.chains}, first {unclocked[0]}")
    if not registers:
        raise CheckError(f"{options.def_file} holds no register")

    # Distances
    titles = {row: title for row, title, _ in ROWS}
    flop_distance = {clock: [] for clock in CLOCKS}
    group_distance = {clock: [] for clock in CLOCKS}
    worst = {}
    unit_registers = collections.Counter()
    for name, clock, point in registers:
        if not flop_places[clock]:
            raise CheckError(f"no {'unused ' if options.consumed else ''}spare flop of {clock} stands in the layout")
        to_flop = nearest(point, flop_places[clock])
        to_group = min(((math.hypot(point[0] - x, point[1] - y), group) for group, (x, y) in group_places.items()))
        flop_distance[clock].append(to_flop)
        group_distance[clock].append(to_group[0])
        unit = titles.get(by_name(name), "Other")
        unit_registers[unit] += 1
        for kind, distance in (("flop", to_flop), ("group", to_group[0])):
            if distance > worst.get((clock, kind), (0.0, ""))[0]:
                worst[(clock, kind)] = (distance, name)

    free = "with gates left, " if options.consumed else ""
    print(f"spare_distance: {len(spares)} spare cells in {len(group_places)} groups {free}"
          f"{sum(len(places) for places in flop_places.values())} {'unused ' if options.consumed else ''}"
          f"spare flops, {len(registers)} registers")
    print()
    print(f"{'Clock':10s} {'Registers':>9s} {'Spare flops':>11s} {'To flop, worst':>15s} {'mean':>6s} "
          f"{'To group, worst':>16s} {'mean':>6s}")
    for clock in CLOCKS:
        if not flop_distance[clock]:
            continue
        print(f"{clock:10s} {len(flop_distance[clock]):9,d} {len(flop_places[clock]):11d} "
              f"{max(flop_distance[clock]):12.1f} um {sum(flop_distance[clock]) / len(flop_distance[clock]):6.1f} "
              f"{max(group_distance[clock]):13.1f} um {sum(group_distance[clock]) / len(group_distance[clock]):6.1f}")
    print()

    # Units: the area of their cells, and the groups whose cells nearest to
    # them are mostly theirs
    area = collections.Counter()
    claims = collections.defaultdict(collections.Counter)
    places = list(group_places.items())
    for name, component in components.items():
        row = by_name(name)
        if row not in UNIT_ROWS or name in spares or component[1] is None or component[0] not in sizes:
            continue
        size = sizes[component[0]][0] * sizes[component[0]][1]
        area[titles[row]] += size
        x, y = centre(component, sizes, units)
        group = min(places, key=lambda place: (place[1][0] - x) ** 2 + (place[1][1] - y) ** 2)[0]
        claims[group][titles[row]] += size
    owner = collections.Counter(claims[group].most_common(1)[0][0] if claims[group] else "No unit"
                                for group in group_places)
    total_area = max(sum(area.values()), 1e-9)
    print(f"{'Unit':24s} {'Area um2':>10s} {'Share':>7s} {'Groups':>7s} {'Share':>7s} {'Registers':>10s}")
    for unit in sorted(set(area) | set(owner), key=lambda unit: -area[unit]):
        print(f"{unit:24s} {area[unit]:10,.0f} {100.0 * area[unit] / total_area:6.1f}% {owner[unit]:7d} "
              f"{100.0 * owner[unit] / len(group_places):6.1f}% {unit_registers[unit]:10,d}")
    print()

    # Farthest registers
    print(f"{'Clock':10s} {'To':6s} {'Distance':>9s}  Register")
    for (clock, kind), (distance, name) in sorted(worst.items()):
        print(f"{clock:10s} {kind:6s} {distance:6.1f} um  {name}")
    print()

    for (clock, kind), (distance, name) in sorted(worst.items()):
        if distance > reach:
            if options.consumed:
                target = "unused spare flop of its clock" if kind == "flop" else "spare group with gates left"
            else:
                target = "spare flop of its clock" if kind == "flop" else "spare group"
            failures.append(f"{clock}: register {name} lies {distance:.1f} um from the nearest {target}, "
                            f"over {reach:g} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Distance from every register to the spare cells of its clock, "
                                                 "and the spares against their creation list.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--spares", required=True, help="creation list of the scan step")
    parser.add_argument("--chains", required=True, help="chain file, for the clock of each register")
    parser.add_argument("--consumed", help="committed list of the spares that an ECO consumes; the layout is "
                                           "held to it and only the other spares count")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    options = parser.parse_args()
    try:
        failures = check(options)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare_distance: FAIL {error}")
        return 1
    for failure in failures:
        print(f"spare_distance: FAIL {failure}")
    if failures:
        return 1
    if options.consumed:
        print(f"spare_distance: PASS every spare stands as created, the consumed spares are those of "
              f"{options.consumed}, and every register has an unused spare flop of its clock and a spare group "
              f"with gates left within reach")
        return 0
    print("spare_distance: PASS every spare stands as created, and every register has a spare flop of its clock "
          "and a spare group within reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
