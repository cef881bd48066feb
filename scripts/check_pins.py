#!/usr/bin/env python3
# ============================================================================
# check_pins.py  Abutting pins of the two copies coincide
# ============================================================================

import argparse
import re
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def read_lef(path, cell):
    """Return the size and the signal pins {name: [(layer, x0, y0, x1, y1)]} of one macro."""
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    use = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = words[1]
                continue
            if macro != cell:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, layer = words[1], None, None
                pins[pin] = []
            elif words[0] == "USE" and pin:
                use = words[1]
                if use in ("POWER", "GROUND"):
                    del pins[pin]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and use not in ("POWER", "GROUND"):
                values = [float(value) for value in words[1:5]]
                pins[pin].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])))
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [cell]:
                break
    if size is None:
        raise SystemExit(f"check_pins: no macro {cell} in {path}")
    return size, pins


def read_def(path):
    """Return the units, the components {name: (master, x, y, orientation)} and the nets' pins."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
                continue
            match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\b", stripped)
            if match:
                section = match.group(1)
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if placed:
                    components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)),
                                            ORIENTATIONS.get(placed.group(3), placed.group(3)))
            else:
                text = " ".join(words)
                text = text.split(" + ")[0]
                nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", text)
    if units is None:
        raise SystemExit(f"check_pins: no units in {path}")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the pair")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--south", required=True, help="instance of the south copy")
    parser.add_argument("--north", required=True, help="instance of the north copy")
    args = parser.parse_args()

    (width, height), pins = read_lef(args.lef, args.cell)
    units, components, nets = read_def(args.def_file)
    failures = []

    # Copies
    for name in (args.south, args.north):
        if name not in components:
            raise SystemExit(f"check_pins: no placed instance {name} in {args.def_file}")
        if components[name][0] != args.cell:
            failures.append(f"{name} is a {components[name][0]}, not a {args.cell}")
    _, south_x, south_y, south_orient = components[args.south]
    _, north_x, north_y, north_orient = components[args.north]
    if south_orient != "R0" or north_orient != "R0":
        failures.append(f"orientations {south_orient} and {north_orient}, not R0 and R0")
    step = round(height * units)
    if north_x != south_x or north_y != south_y + step:
        failures.append(f"{args.north} at ({north_x}, {north_y}) does not sit on {args.south} at "
                        f"({south_x}, {south_y}) one block height of {step} higher")

    # Edges of the abstract, in database units
    top = round(height * units)
    north_edge = {name for name, shapes in pins.items()
                  if shapes and all(round(shape[4] * units) == top for shape in shapes)}
    south_edge = {name for name, shapes in pins.items()
                  if shapes and all(round(shape[2] * units) == 0 for shape in shapes)}
    if not north_edge:
        failures.append("the abstract has no pin on its north edge")

    # Partners by net
    rows = []
    partnered = set()
    partnered_below = set()
    for net, terminals in sorted(nets.items()):
        on_south = [pin for inst, pin in terminals if inst == args.south]
        on_north = [pin for inst, pin in terminals if inst == args.north]
        if not on_south or not on_north:
            continue
        if len(terminals) != 2 or len(on_south) != 1 or len(on_north) != 1:
            failures.append(f"net {net} joins the copies but has {len(terminals)} terminals")
            continue
        upper, lower = on_south[0], on_north[0]
        partnered.add(upper)
        partnered_below.add(lower)
        if upper not in north_edge:
            failures.append(f"net {net}: {args.south}/{upper} is not on the north edge")
            continue
        if lower not in south_edge:
            failures.append(f"net {net}: {args.north}/{lower} is not on the south edge")
            continue
        for (layer_a, ax0, _, ax1, ay1), (layer_b, bx0, by0, bx1, _) in zip(sorted(pins[upper]), sorted(pins[lower])):
            ax0, ax1 = round(ax0 * units) + south_x, round(ax1 * units) + south_x
            bx0, bx1 = round(bx0 * units) + north_x, round(bx1 * units) + north_x
            top_y = round(ay1 * units) + south_y
            bottom_y = round(by0 * units) + north_y
            same = layer_a == layer_b and ax0 == bx0 and ax1 == bx1 and top_y == bottom_y
            rows.append((upper, lower, layer_a, layer_b, (ax0 + ax1) / 2 / units, (bx0 + bx1) / 2 / units,
                         (ax1 - ax0) / units, (bx1 - bx0) / units, same))
            if not same:
                failures.append(f"{args.south}/{upper} on {layer_a} at x {ax0 / units:.3f} to {ax1 / units:.3f}, "
                                f"y {top_y / units:.3f} against {args.north}/{lower} on {layer_b} at x "
                                f"{bx0 / units:.3f} to {bx1 / units:.3f}, y {bottom_y / units:.3f}")
        if len(pins[upper]) != len(pins[lower]):
            failures.append(f"{upper} has {len(pins[upper])} shapes and {lower} {len(pins[lower])}")

    for pin in sorted(north_edge - partnered):
        failures.append(f"north pin {pin} of {args.south} has no partner on {args.north}")
    for pin in sorted(south_edge - partnered_below):
        failures.append(f"south pin {pin} of {args.north} has no partner on {args.south}")

    print(f"{'south copy pin':<18} {'north copy pin':<18} {'layers':<8} {'x (um)':>9} {'x (um)':>9} "
          f"{'width':>6} {'width':>6}  result")
    for upper, lower, layer_a, layer_b, ax, bx, aw, bw, same in rows:
        print(f"{upper:<18} {lower:<18} {layer_a + '/' + layer_b:<8} {ax:9.3f} {bx:9.3f} "
              f"{aw:6.3f} {bw:6.3f}  {'coincide' if same else 'MISS'}")
    print(f"check_pins: {len(rows)} pin pairs, {len(failures)} misses")
    for failure in failures:
        print(f"check_pins: MISS {failure}")
    if not rows:
        print("check_pins: no pin pair was found")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
