#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
PIN_EAST = {"MY", "R180"}

# Starting utilization may stray this far from the target, in points. One
# point of the L is about 450 um2, some 3,000 cells, and the outline stays
# fixed while the RTL changes after freeze.
START_TOLERANCE = 2.0


def read_settings(path):
    """Evaluate the flow settings in Tcl and return them as a dict."""
    script = (
        "set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : {}}]\n"
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {![array exists ::$name] && $name ni {env argv argv0 argc tcl_interactive}} {\n"
        "    puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_netlist_area(path, sizes):
    """Area of the instances of a flat netlist, and the masters not in the LEF."""
    area = 0.0
    count = 0
    unknown = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s+(\S+)\s+(\\\S+|\S+)\s+\($", line.rstrip())
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            if match.group(1) not in sizes:
                unknown.add(match.group(1))
                continue
            width, height = sizes[match.group(1)]
            area += width * height
            count += 1
    return area, count, unknown


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(),
              "net_layers": set(), "die": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = (master, place)
    elif section == "PINS":
        layer = None
        box = None
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
            elif word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = (layer, box, place)
    elif section == "NETS":
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["net_layers"].update(words[index + 1] for index, word in enumerate(words)
                                    if word in ("ROUTED", "NEW") and index + 1 < len(words))
    elif section == "SPECIALNETS":
        design["special_layers"].update(words[index + 1] for index, word in enumerate(words)
                                        if word in ("ROUTED", "NEW") and index + 1 < len(words))


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}
REPEATERS = ("BUF", "INV", "HB")


def pin_index(design):
    if "pin_nets" not in design:
        design["pin_nets"] = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                design["pin_nets"][(inst, pin)] = net
    return design["pin_nets"]


def is_repeater(design, inst):
    master = design["components"].get(inst, ("", None))[0]
    return master.startswith(REPEATERS)


def traces_to(design, net, prefix):
    """Follow the driver of a net back through repeaters to a latch output."""
    pins = pin_index(design)
    for _ in range(16):
        drivers = [(inst, pin) for inst, pin in design["nets"].get(net, []) if pin in OUTPUT_PINS and inst != "PIN"]
        if len(drivers) != 1:
            return False
        inst, pin = drivers[0]
        if inst.startswith(prefix) and pin == "Q":
            return True
        if not is_repeater(design, inst) or (inst, "A") not in pins:
            return False
        net = pins[(inst, "A")]
    return False


def reaches_scan_input(design, net):
    """Follow a net forward through repeaters to a scan input pin."""
    pins = pin_index(design)
    for _ in range(16):
        loads = [(inst, pin) for inst, pin in design["nets"].get(net, []) if inst != "PIN" and pin not in OUTPUT_PINS]
        if any(pin == "SI" for _, pin in loads):
            return True
        repeaters = [inst for inst, pin in loads if is_repeater(design, inst) and (inst, "Y") in pins]
        if len(repeaters) != 1:
            return False
        net = pins[(repeaters[0], "Y")]
    return False


def in_l(left, bottom, right, top, shape, tolerance=0.001):
    width, height, notch_x, notch_y = shape
    if left < -tolerance or bottom < -tolerance or right > width + tolerance or top > height + tolerance:
        return False
    return not (right > notch_x + tolerance and top > notch_y + tolerance)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    args = parser.parse_args()

    failures = []
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.platform)
    design = read_def(args.def_file)
    dbu = design["dbu"]

    width = float(settings["die_width"])
    height = float(settings["die_height"])
    notch_x = float(settings["notch_x"])
    notch_y = float(settings["notch_y"])
    halo = float(settings["macro_halo"])
    bank_channel = float(settings["bank_channel"])
    macro_channel = float(settings["macro_channel"])
    macro_cells = settings["macro_cells"].split()

    # Outline
    l_shape = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    l_shape_box = (width, height, notch_x, notch_y)
    die = [(x / dbu, y / dbu) for x, y in design["die"]]
    if sorted(die) != sorted(l_shape):
        failures.append(f"outline: die {die} is not the L of the settings")
    if abs(width / height - 1.6) > 0.01:
        failures.append(f"outline: box ratio {width / height:.3f}, not 1.6")

    # Utilization of the L
    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin) - (width - notch_x) * (height - notch_y)
    cell_area = 0.0
    macros = {}
    missing = set()
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            missing.add(master)
            continue
        if place is None:
            failures.append(f"placement: {name} is not placed")
            continue
        w, h = sizes[master]
        if master in macro_cells:
            macros[name] = (master, place, w, h)
        cell_area += w * h
    if missing:
        failures.append(f"placement: no LEF size for {sorted(missing)[:5]}")
    utilization = 100.0 * cell_area / core_area
    print(f"utilization: {utilization:.1f}% of the L ({cell_area:.0f} of {core_area:.0f} um2, macros and taps included)")
    most = float(settings["placed_utilization"])
    if utilization > most:
        failures.append(f"utilization: {utilization:.1f}% over {most}%")

    # Starting utilization: synthesized cells and memories over the L
    start_area, start_count, unknown = read_netlist_area(args.netlist, sizes)
    target = float(settings["target_utilization"])
    start = 100.0 * start_area / core_area
    print(f"start: {start:.1f}% of the L ({start_count} instances, {start_area:.0f} um2), "
          f"target {target}% +- {START_TOLERANCE}")
    if unknown:
        failures.append(f"start: no LEF size for {sorted(unknown)[:5]} in {args.netlist}")
    if start_count == 0:
        failures.append(f"start: no instances read from {args.netlist}")
    if abs(start - target) > START_TOLERANCE:
        failures.append(f"start: {start:.1f}% of the L is not within {START_TOLERANCE} points of {target}%")

    # Macros: count, orientation, keep-outs and channels
    print(f"macros: {len(macros)}")
    if len(macros) != 16:
        failures.append(f"macros: {len(macros)} placed, 16 expected")
    boxes = {}
    for name, (master, (x, y, orient), w, h) in macros.items():
        turn = ORIENTATIONS.get(orient)
        if turn is None:
            failures.append(f"macros: {name} in {orient}, a quarter turn")
            continue
        left, bottom = x / dbu, y / dbu
        boxes[name] = (left, bottom, left + w, bottom + h, turn, master)
        if not in_l(left, bottom, left + w, bottom + h, l_shape_box):
            failures.append(f"macros: {name} leaves the L")
    for name, (left, bottom, right, top, turn, master) in boxes.items():
        for other, (o_left, o_bottom, o_right, o_top, o_turn, o_master) in boxes.items():
            if other == name or o_left < right or o_bottom >= top or o_top <= bottom:
                continue
            between = [b for b in boxes.values()
                       if b[0] >= right and b[2] <= o_left and b[1] < min(top, o_top) and b[3] > max(bottom, o_bottom)]
            if between:
                continue
            gap = o_left - right
            facing = turn in PIN_EAST or o_turn not in PIN_EAST
            if facing:
                need = bank_channel if master == o_master == "fakeram7_64x256" else macro_channel
            else:
                need = 2 * halo
            if gap < need - 0.05:
                failures.append(f"channels: {gap:.2f} um between {name} and {other}, {need} needed")

    # Keep-outs: no cell in a halo, in the notch or outside the core
    intruders = 0
    for name, (master, place) in design["components"].items():
        if master in macro_cells or place is None or master not in sizes:
            continue
        w, h = sizes[master]
        cx, cy = place[0] / dbu + w / 2, place[1] / dbu + h / 2
        if not in_l(cx, cy, cx, cy, l_shape_box):
            failures.append(f"keep-out: {name} outside the L")
            intruders += 1
        for left, bottom, right, top, _, _ in boxes.values():
            if left - halo < cx < right + halo and bottom - halo < cy < top + halo:
                intruders += 1
                if intruders <= 5:
                    failures.append(f"keep-out: {name} inside a macro halo")
    print(f"keep-outs: {intruders} cells inside halos or outside the L")

    # Pins
    south, north, west, east = {}, {}, [], []
    for name, (layer, box, place) in design["pins"].items():
        if name in ("VDD", "VSS"):
            if layer_number(layer) != 7:
                failures.append(f"pins: supply pin {name} on {layer}, not M7")
            continue
        if place is None:
            failures.append(f"pins: {name} is not placed")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        if abs(y) < 0.5 or abs(y - height) < 0.5:
            (south if abs(y) < 0.5 else north)[name] = (x, layer, box)
            expected = "M5"
            if x >= notch_x:
                failures.append(f"pins: {name} at x {x:.2f} lies east of the notch line")
        elif abs(x) < 0.5:
            west.append(name)
            expected = "M6"
        elif abs(x - width) < 0.5 and y < notch_y:
            east.append(name)
            expected = "M6"
        else:
            failures.append(f"pins: {name} at ({x:.2f}, {y:.2f}) is on no outer edge")
            continue
        if layer != expected:
            failures.append(f"pins: {name} on {layer}, {expected} expected")
    for name in west:
        if not (name.startswith("smp_") or name == "core_rst_n"):
            failures.append(f"pins: {name} on the west edge")
    for name in east:
        if not name.startswith("dec_"):
            failures.append(f"pins: {name} on the east edge")
    expected_west = sum(1 for n in design["pins"] if n.startswith("smp_") or n == "core_rst_n")
    expected_east = sum(1 for n in design["pins"] if n.startswith("dec_"))
    if len(west) != expected_west or len(east) != expected_east:
        failures.append(f"pins: {len(west)} west and {len(east)} east pins, {expected_west} and {expected_east} expected")
    partners = {"core_clk": "core_clk_out", "ring_clk": "ring_clk_out", "ring_rst_n": "ring_rst_n_out",
                "sync_in": "sync_out", "scan_en": "scan_en_out"}
    for name in south:
        partner = partners.get(name) or re.sub(r"^(ring|scan)_in", r"\1_out", name)
        if partner not in north:
            failures.append(f"pins: {name} has no north partner")
        elif north[partner] != south[name]:
            failures.append(f"pins: {name} and {partner} differ in x, layer or shape")
    if len(north) != len(south):
        failures.append(f"pins: {len(south)} south pins against {len(north)} north pins")
    print(f"pins: {len(south)} south, {len(north)} north, {len(west)} west, {len(east)} east")

    # Routing layers
    top_signal = layer_number(settings["signal_layers"].split("-")[-1])
    top_clock = layer_number(settings["clock_layers"].split("-")[-1])
    used = {layer_number(layer) for layer in design["net_layers"] | design["special_layers"]} - {None}
    pin_layers = {layer_number(layer) for layer, _, _ in design["pins"].values()} - {None}
    if max([top_signal, top_clock] + list(used) + list(pin_layers)) > 7:
        failures.append(f"layers: settings or wiring reach above M7 (signal M{top_signal}, clock M{top_clock}, wires {sorted(used)})")
    print(f"layers: signal up to M{top_signal}, clock up to M{top_clock}, wiring on {sorted(used)}")

    # Scan chains
    chains = {}
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, element, clock = line.split()
            chains.setdefault(int(chain), []).append((element, clock))
    wanted = int(settings["scan_chains"])
    prefix = settings["lockup_prefix"]
    if sorted(chains) != list(range(wanted)):
        failures.append(f"scan: chains {sorted(chains)}, {wanted} expected")
    lengths = [sum(1 for e, _ in elements if not e.startswith(prefix)) for elements in chains.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"scan: chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    for chain, elements in chains.items():
        if not elements[-1][0].startswith(prefix):
            failures.append(f"scan: chain {chain} does not end in a lockup latch")
        for (element, clock), (following, next_clock) in zip(elements, elements[1:]):
            if clock != next_clock and not element.startswith(prefix):
                failures.append(f"scan: chain {chain} changes clock after {element} without a lockup latch")
        for element, _ in elements:
            if element not in design["components"]:
                failures.append(f"scan: {element} of chain {chain} is not in the layout")
                break
        if not traces_to(design, f"scan_out[{chain}]", prefix):
            failures.append(f"scan: scan_out[{chain}] is not driven by a lockup latch")
        if not reaches_scan_input(design, f"scan_in[{chain}]"):
            failures.append(f"scan: scan_in[{chain}] reaches no scan input")
    print(f"scan: {len(chains)} chains of {min(lengths or [0])} to {max(lengths or [0])} flops")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
